# usage: FLOW_RESULTS=DIR openroad -exit scripts/check_floorplan.tcl
# CHECK_DB names another placed database than DIR/3_place.odb.
source flow/setup.tcl

set failures 0
proc check {ok message} {
  global failures
  if {$ok} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

proc box_microns {box} {
  return [list [remap::microns [$box xMin]] [remap::microns [$box yMin]] \
            [remap::microns [$box xMax]] [remap::microns [$box yMax]]]
}

set placed_db $::env(FLOW_RESULTS)/3_place.odb
if {[info exists ::env(CHECK_DB)]} {
  set placed_db $::env(CHECK_DB)
}
read_db $placed_db
set block [remap::block]

# flow settings
set config [read [open flow/config.mk]]
foreach {name expected} {MIN_ROUTING_LAYER met1 MAX_ROUTING_LAYER met4 IO_PLACER_H met3 IO_PLACER_V met2} {
  set found [regexp -line "^export $name = (\\S+)" $config -> value]
  check [expr {$found && $value eq $expected}] "flow setting $name is $expected"
}

# outline
lassign [remap::core] core_x0 core_y0 core_x1 core_y1
lassign [remap::die] die_x0 die_y0 die_x1 die_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $::env(FLOW_RESULTS)/1_synth.odb
set synth_area 0.0
set units [[[$synth_db getChip] getBlock] getDbUnitsPerMicron]
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set synth_area [expr {$synth_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}

# B0 outline: the same height and the delivered width
set site_width [remap::microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set b0_core_width [remap::b0_core_width $site_width]
set b0_core_x1 [expr {$core_x0 + $b0_core_width}]
set b0_die_x1 [expr {min($b0_core_x1 + $remap::margin_x, $remap::b0_limit_x)}]
puts [format "note  B0 core %.2f um wide (%d sites), ending at x = %.2f um, west, north and south pins stay within x = %.1f um" \
  $b0_core_width [expr {round($b0_core_width / $site_width)}] $b0_core_x1 $b0_die_x1]
check [expr {$remap::b0_limit_x < $b0_core_x1}] \
  [format "pin limit x = %.1f um inside the B0 core" $remap::b0_limit_x]

# CHECK_OUTLINE=b0 holds a B0 database to its own outline
set utilization [expr {$synth_area / ($core_width * $core_height)}]
if {[info exists ::env(CHECK_OUTLINE)] && $::env(CHECK_OUTLINE) eq "b0"} {
  check [expr {abs($utilization - $remap::b0_utilization) < 0.005}] \
    [format "utilization %.2f%% (synthesized cells and macros over the core), target %.0f%%" \
      [expr {100 * $utilization}] [expr {100 * $remap::b0_utilization}]]
  check [expr {abs($core_width - $b0_core_width) < 0.001}] \
    [format "core %.2f x %.2f um, the B0 width" $core_width $core_height]
} else {
  check [expr {abs($utilization - $remap::utilization) < 0.005}] \
    [format "utilization %.2f%% (synthesized cells and macros over the core), target %.0f%%" \
      [expr {100 * $utilization}] [expr {100 * $remap::utilization}]]
  check [expr {abs($core_width / $core_height - 2.0) < 0.01}] \
    [format "core %.2f x %.2f um, twice as wide as tall" $core_width $core_height]
}

# macro rows and orientation
set bank_height [remap::microns [[[$block findInst [[dict get [remap::banks] 0] getName]] getMaster] getHeight]]
set previous_x1 {}
dict for {index inst} [remap::banks] {
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  set name [$inst getName]
  set north [expr {$index < 4}]
  set orient [$inst getOrient]
  check [expr {$orient eq ($north ? "MX" : "R0")}] \
    "bank $index in the [expr {$north ? "north" : "south"} ] row, oriented $orient, read port to the channel"
  set inset [expr {$north ? $core_y1 - $y1 : $y0 - $core_y0}]
  check [expr {abs($inset - $remap::bank_inset) <= $remap::macro_grid / 2}] \
    [format "bank %d inset %.2f um from the core edge" $index $inset]
  set column [expr {$index % 4}]
  set planned_x [remap::bank_column_x $column]
  check [expr {abs($x0 - $planned_x) < 0.5}] [format "bank %d at x = %.2f um, column %d" $index $x0 $column]
  set offset [expr {fmod($y1 - $remap::macro_grid_offset, $remap::macro_grid)}]
  check [expr {$offset < 0.01 || $offset > $remap::macro_grid - 0.01}] \
    [format "bank %d top edge %.3f um on the %.1f um grid plus %.1f" $index $y1 $remap::macro_grid $remap::macro_grid_offset]
  check [expr {$x1 <= $b0_core_x1}] [format "bank %d ends at x = %.1f um, inside the B0 core" $index $x1]
}
set list_y {}
dict for {half inst} [remap::list_macros] {
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  lappend list_y $y0
  set bank_south_top [expr {$core_y0 + $remap::bank_inset + $bank_height}]
  set bank_north_bottom [expr {$core_y1 - $remap::bank_inset - $bank_height}]
  check [expr {[$inst getOrient] eq "R0" && $y0 > $bank_south_top && $y1 < $bank_north_bottom && $x1 < [remap::center_gap_x]}] \
    [format "list buffer %s in the west of the channel at %.1f %.1f, R0" $half $x0 $y0]
  check [expr {$x1 <= $b0_core_x1}] [format "list buffer %s inside the B0 core" $half]
}
check [expr {[lindex $list_y 0] == [lindex $list_y 1]}] "list buffer macros side by side"

# keep-outs: no standard cell and no row within the halo of a macro
set halo_dbu [remap::dbu $remap::halo]
set intrusions 0
foreach macro [remap::macros] {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo_dbu}]
  set y0 [expr {[$box yMin] - $halo_dbu}]
  set x1 [expr {[$box xMax] + $halo_dbu}]
  set y1 [expr {[$box yMax] + $halo_dbu}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x1 && $x0 < [$row_box xMax] && [$row_box yMin] < $y1 && $y0 < [$row_box yMax]} {
      incr intrusions
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    if {[$cell xMin] < $x1 && $x0 < [$cell xMax] && [$cell yMin] < $y1 && $y0 < [$cell yMax]} {
      incr intrusions
    }
  }
}
check [expr {$intrusions == 0}] "no row or cell within the ${remap::halo} um keep-out of a macro ($intrusions found)"

# pins by edge
set band_y [expr {($core_y0 + $core_y1) / 2.0}]
set gap_x0 [expr {[remap::center_gap_x] - $remap::bank_gap / 2.0}]
set gap_x1 [expr {[remap::center_gap_x] + $remap::bank_gap / 2.0}]
set plan [list \
  {m_axi_*} west [expr {$band_y - 250}] [expr {$band_y + 250}] \
  {cmd_*} north $gap_x0 $gap_x1 \
  {core_clk core_rst_n scan_en test_mode scan_in* scan_out*} south $gap_x0 $gap_x1 \
  {video_clk video_rst_n} south [remap::bank_east_x] $remap::b0_limit_x \
  {out_*} east [expr {$band_y - 250}] [expr {$band_y + 250}]]
set planned {}
foreach {patterns edge low high} $plan {
  set misplaced {}
  set count 0
  foreach pattern $patterns {
    foreach name [remap::ports $pattern] {
      incr count
      dict set planned $name 1
      set bterm [$block findBTerm $name]
      set pin [lindex [$bterm getBPins] 0]
      set box [$pin getBBox]
      lassign [box_microns $box] x0 y0 x1 y1
      set layer [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
      switch $edge {
        west {set ok [expr {$x0 == $die_x0 && $y0 >= $low && $y1 <= $high}]}
        east {set ok [expr {$x1 == $die_x1 && $y0 >= $low && $y1 <= $high}]}
        north {set ok [expr {$y1 == $die_y1 && $x0 >= $low && $x1 <= $high}]}
        south {set ok [expr {$y0 == $die_y0 && $x0 >= $low && $x1 <= $high}]}
      }
      if {$layer ni $remap::pin_layers} {
        set ok 0
      }
      if {$edge ne "east" && $x1 > $b0_die_x1} {
        set ok 0
      }
      if {!$ok} {
        lappend misplaced [format "%s (%s, %.1f %.1f)" $name $layer $x0 $y0]
      }
    }
  }
  check [expr {$count > 0 && ![llength $misplaced]}] \
    "$count pins $patterns on the $edge edge in their band, on [join $remap::pin_layers /][expr {[llength $misplaced] ? ": [join [lrange $misplaced 0 4] {, }]" : ""}]"
}
set unplanned {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {![dict exists $planned [$bterm getName]]} {
    lappend unplanned [$bterm getName]
  }
}
check [expr {![llength $unplanned]}] "every signal pin in the pin plan [lrange $unplanned 0 4]"

# macro pin registers, by the shortest distance between the two pins
# (address and select within reach, data within reach)
proc register_distances {patterns} {
  set distances {}
  foreach macro [remap::macros] {
    foreach pattern $patterns {
      foreach pair [remap::pin_registers $macro $pattern] {
        lassign $pair pin_name register
        set net [[$macro findITerm $pin_name] getNet]
        foreach iterm [$register getITerms] {
          if {[$iterm getNet] eq $net} {
            set register_box [remap::pin_box $register [[$iterm getMTerm] getName]]
          }
        }
        set gap [remap::box_gap $register_box [remap::pin_box $macro $pin_name]]
        lappend distances [list [remap::microns $gap] \
                             "[$register getName] to [$macro getName]/$pin_name"]
      }
    }
  }
  return [lsort -real -decreasing -index 0 $distances]
}

# A macro address or select pin is driven by its register, or by one delay
# cell that the hold repair put between the register and the pin (Remap
# engine architecture, Read pipeline: "each group gets its own register and
# driver within about 10 um"). Returns {register cell}, cell "" for a register
# on the pin's own net, or "" for any other driver.
proc pin_driver_chain {net} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    return ""
  }
  if {[remap::is_register $driver]} {
    return [list $driver ""]
  }
  set pattern {^sky130_fd_sc_hd__(dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+|buf)_[0-9]+$}
  if {![regexp $pattern [[$driver getMaster] getName]]} {
    return ""
  }
  # the cell serves macro pins only, and its input comes straight from a register
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && ![[[$iterm getInst] getMaster] isBlock]} {
      return ""
    }
  }
  set input [[$driver findITerm A] getNet]
  if {$input eq "NULL"} {
    return ""
  }
  foreach iterm [$input getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [remap::is_register [$iterm getInst]]} {
      return [list [$iterm getInst] $driver]
    }
  }
  return ""
}

# macro pins whose nets match the patterns, as {macro iterm pin_name}
proc macro_input_pins {patterns} {
  set found {}
  foreach macro [remap::macros] {
    foreach iterm [$macro getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      if {[$iterm getIoType] ne "INPUT"} continue
      foreach pattern $patterns {
        if {[string match $pattern $pin_name]} {
          lappend found [list $macro $iterm $pin_name]
          break
        }
      }
    }
  }
  return $found
}

proc undriven_pins {patterns} {
  set found {}
  foreach entry [macro_input_pins $patterns] {
    lassign $entry macro iterm pin_name
    set net [$iterm getNet]
    set driven 0
    if {$net ne "NULL"} {
      if {[pin_driver_chain $net] ne ""} {
        set driven 1
      }
      foreach other [$net getITerms] {
        if {[$other getIoType] eq "OUTPUT" && \
              [string match sky130_fd_sc_hd__conb* [[[$other getInst] getMaster] getName]]} {
          set driven 1
        }
      }
    }
    if {!$driven} {
      lappend found "[$macro getName]/$pin_name"
    }
  }
  return $found
}

# pins driven through a delay cell, with the farther of the register and the
# cell from the pin, as register_distances gives them
proc delayed_pin_distances {patterns} {
  set distances {}
  foreach entry [macro_input_pins $patterns] {
    lassign $entry macro iterm pin_name
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set chain [pin_driver_chain $net]
    if {[llength $chain] != 2 || [lindex $chain 1] eq ""} continue
    lassign $chain register cell
    set pin [remap::pin_box $macro $pin_name]
    set input [[$cell findITerm A] getNet]
    foreach other [$register getITerms] {
      if {[$other getNet] eq $input} {
        set register_box [remap::pin_box $register [[$other getMTerm] getName]]
      }
    }
    set register_gap [remap::box_gap $register_box $pin]
    set cell_gap [remap::box_gap [remap::pin_box $cell X] $pin]
    lappend distances [list [remap::microns [expr {max($register_gap, $cell_gap)}]] \
                         "[$register getName] through [$cell getName] to [$macro getName]/$pin_name"]
  }
  return $distances
}

set address_pins {addr* csb* web*}
set undriven [undriven_pins $address_pins]
check [expr {![llength $undriven]}] \
  "every macro address and select pin driven from a register, straight or through one delay cell, or tied [lrange $undriven 0 3]"
set delayed [delayed_pin_distances $address_pins]
puts "note  [llength $delayed] macro address and select pins driven through a delay cell[expr {[llength $delayed] ? ": [join [lrange [lsort -index 1 $delayed] 0 3] {, }]" : ""}]"
set distances [lsort -real -decreasing -index 0 [concat [register_distances $address_pins] $delayed]]
set farthest [lindex $distances 0]
set over {}
foreach item $distances {
  if {[lindex $item 0] > $remap::address_reach} {
    lappend over [format "%s %.1f um" [lindex $item 1] [lindex $item 0]]
  }
}
check [expr {[llength $distances] > 0 && ![llength $over]}] \
  [format "%d address and select registers within %.0f um of their macro pins, farthest %.1f um%s" \
    [llength $distances] $remap::address_reach [lindex $farthest 0] \
    [expr {[llength $over] ? ": [join [lrange $over 0 3] {, }]" : ""}]]

set distances [register_distances {dout1*}]
set farthest [lindex $distances 0]
set over {}
foreach item $distances {
  if {[lindex $item 0] > $remap::data_reach} {
    lappend over [format "%s %.1f um" [lindex $item 1] [lindex $item 0]]
  }
}
set capture_macros [llength [remap::macros]]
check [expr {[llength $distances] >= 32 * $capture_macros && ![llength $over]}] \
  [format "%d read data capture registers within %.0f um of the %d macros' data pins, farthest %.1f um%s" \
    [llength $distances] $remap::data_reach $capture_macros [lindex $farthest 0] \
    [expr {[llength $over] ? ": [join [lrange $over 0 3] {, }]" : ""}]]

# scan
set registers 0
set plain {}
set gates 0
set free_gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sky130_fd_sc_hd__*dlclkp* $master]} {
    incr gates
    set test_enable [$inst findITerm SCE]
    if {$test_enable eq "NULL" || [$test_enable getNet] eq "NULL"} {
      lappend free_gates [$inst getName]
    }
    continue
  }
  if {![remap::is_register $inst]} continue
  incr registers
  if {![regexp {^sky130_fd_sc_hd__s[e]?df} $master]} {
    lappend plain "[$inst getName] ($master)"
  }
}
check [expr {$registers > 0 && ![llength $plain]}] \
  "[expr {$registers - [llength $plain]}] of $registers registers are scan flops [lrange $plain 0 3]"
check [expr {$gates > 0 && ![llength $free_gates]}] \
  "$gates clock gates with a test enable on a net [lrange $free_gates 0 3]"

# scan chains, traced from scan_in through SCD and Q to scan_out
proc pass_through {inst} {
  set master [$inst getMaster]
  set pattern {^sky130_fd_sc_hd__(buf|bufbuf|bufinv|clkbuf|clkdlybuf4s[0-9]+|clkinv|clkinvlp|dlygate4sd[0-9]|dlymetal6s[0-9]s|inv)_[0-9]+$}
  if {![regexp $pattern [$master getName] -> kind]} {
    return {}
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    if {[$mterm getIoType] eq "INPUT"} {
      set input [$mterm getName]
    } else {
      set output [$mterm getName]
    }
  }
  return [list $input $output [string match *inv* $kind]]
}

# pins and output ports that a net reaches through buffers and inverters,
# each with the number of inversions on the way
proc reached_pins {net} {
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inversions
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pass [pass_through $inst]
      if {![llength $pass]} {
        lappend found [list pin $iterm $inversions]
        continue
      }
      set next [[$inst findITerm [lindex $pass 1]] getNet]
      if {$next ne "NULL"} {
        lappend queue [list $next [expr {$inversions + [lindex $pass 2]}]]
      }
    }
  }
  return $found
}

# cell that drives a net, behind buffers and inverters
proc source_cell {net} {
  while {$net ne "NULL"} {
    set cell {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set cell [$iterm getInst]
      }
    }
    if {$cell eq ""} {
      return {}
    }
    set pass [pass_through $cell]
    if {![llength $pass]} {
      return $cell
    }
    set net [[$cell findITerm [lindex $pass 0]] getNet]
  }
  return {}
}

# clock port of a register, through the tree and the clock gates
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set cell {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set cell [$iterm getInst]
      }
    }
    if {$cell eq ""} {
      return none
    }
    if {[string match *dlclkp* [[$cell getMaster] getName]]} {
      set net [[$cell findITerm CLK] getNet]
      continue
    }
    set pass [pass_through $cell]
    if {![llength $pass]} {
      return none
    }
    set net [[$cell findITerm [lindex $pass 0]] getNet]
  }
  return none
}

set scan_flops {}
set clock_gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sky130_fd_sc_hd__s(e)?df} $master]} {
    dict set scan_flops $inst 0
  } elseif {[string match sky130_fd_sc_hd__*dlclkp* $master]} {
    lappend clock_gates $inst
  }
}

# first stages of the synchronizers: data from outside their own sync_cell
set first_stages {}
dict for {inst count} $scan_flops {
  if {![regexp {^(.*_sync)\.stage} [$inst getName] -> sync]} continue
  set cell [source_cell [[$inst findITerm D] getNet]]
  if {$cell eq "" || ![dict exists $scan_flops $cell] || ![string match "$sync.stage*" [$cell getName]]} {
    dict set first_stages $inst 1
  }
}

set lengths {}
for {set chain 0} {$chain < 9} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set members {}
  set problem {}
  while {1} {
    set inputs {}
    set ports {}
    set inverted 0
    foreach item [reached_pins $net] {
      lassign $item kind object inversions
      if {$kind eq "port" && [string match scan_out* $object]} {
        lappend ports $object
        set inverted [expr {$inversions % 2}]
      } elseif {$kind eq "pin" && [[$object getMTerm] getName] eq "SCD" && [dict exists $scan_flops [$object getInst]]} {
        lappend inputs [$object getInst]
        set inverted [expr {$inversions % 2}]
      }
    }
    set from [expr {[llength $members] ? [[lindex $members end] getName] : "scan_in\[$chain\]"}]
    if {$inverted} {
      set problem "inverted after $from"
      break
    }
    if {[llength $inputs] == 0 && $ports eq [list "scan_out\[$chain\]"]} break
    if {[llength $inputs] != 1 || [llength $ports]} {
      set problem "broken after $from, which reaches [llength $inputs] scan inputs and ports {$ports}"
      break
    }
    set inst [lindex $inputs 0]
    if {[llength $members] > [dict size $scan_flops]} {
      set problem "loops at [$inst getName]"
      break
    }
    lappend members $inst
    dict incr scan_flops $inst
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      set problem "broken at [$inst getName], whose Q is open"
      break
    }
  }
  set domains [lsort -unique [lmap inst $members {clock_port $inst}]]
  set expected [expr {$chain < 8 ? "core_clk" : "video_clk"}]
  set last [lindex $members end]
  set ends_on_first_stage [expr {$last ne "" && [dict exists $first_stages $last]}]
  check [expr {$problem eq "" && [llength $members] > 0}] \
    "chain $chain traced from scan_in\[$chain\] to scan_out\[$chain\] through [llength $members] flops $problem"
  check [expr {$domains eq [list $expected]}] "chain $chain clocked by $expected alone ([join $domains {, }])"
  check [expr {!$ends_on_first_stage}] \
    "chain $chain does not end on a synchronizer's first stage[expr {$ends_on_first_stage ? ": [$last getName]" : ""}]"
  lappend lengths [llength $members]
}
set core_lengths [lsort -integer [lrange $lengths 0 7]]
check [expr {[lindex $core_lengths end] - [lindex $core_lengths 0] <= 1}] \
  "core chains differ in length by at most one ([join [lrange $lengths 0 7] {, }]), video chain [lindex $lengths 8]"
set missing {}
set repeated {}
dict for {inst count} $scan_flops {
  if {$count == 0} {
    lappend missing [$inst getName]
  } elseif {$count > 1} {
    lappend repeated [$inst getName]
  }
}
check [expr {![llength $missing] && ![llength $repeated]}] \
  "each of [dict size $scan_flops] scan flops in exactly one chain ([llength $missing] in none, [llength $repeated] in several) [lrange [concat $missing $repeated] 0 3]"

# scan enable of every scan flop and clock gate from scan_en, through buffers only
set enabled {}
foreach item [reached_pins [[$block findBTerm scan_en] getNet]] {
  lassign $item kind object inversions
  if {$kind eq "pin" && [[$object getMTerm] getName] eq "SCE" && $inversions % 2 == 0} {
    dict set enabled [$object getInst] 1
  }
}
set flops_off {}
dict for {inst count} $scan_flops {
  if {![dict exists $enabled $inst]} {
    lappend flops_off [$inst getName]
  }
}
set gates_off {}
foreach inst $clock_gates {
  if {![dict exists $enabled $inst]} {
    lappend gates_off [$inst getName]
  }
}
check [expr {![llength $flops_off]}] \
  "scan_en reaches SCE of [expr {[dict size $scan_flops] - [llength $flops_off]}] of [dict size $scan_flops] scan flops [lrange $flops_off 0 3]"
check [expr {[llength $clock_gates] && ![llength $gates_off]}] \
  "scan_en reaches SCE of [expr {[llength $clock_gates] - [llength $gates_off]}] of [llength $clock_gates] clock gates [lrange $gates_off 0 3]"

if {$failures} {
  puts "check_floorplan: $failures failures in $placed_db"
  exit 1
}
puts "check_floorplan: passed for $placed_db"
