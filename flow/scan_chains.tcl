source $::env(FLOW_SETUP_TCL)

# The pins are placed with the floorplan, so the flow skips the placement
# without pins, and cells have no location before global placement. The
# chains are stitched right after it, ahead of repair_design, which then
# buffers the long chain nets and scan_en like any other net.

proc is_scan_flop {inst} {
  return [regexp {^sky130_fd_sc_hd__s(e)?df} [[$inst getMaster] getName]]
}

# buffers and inverters: input pin, output pin and whether it inverts
proc pass_through {inst} {
  set master [$inst getMaster]
  set pattern {^sky130_fd_sc_hd__(buf|bufbuf|bufinv|clkbuf|clkdlybuf4s[0-9]+|clkinv|clkinvlp|dlygate4sd[0-9]|dlymetal6s[0-9]s|inv)_[0-9]+$}
  if {![regexp $pattern [$master getName] -> kind]} {
    return {}
  }
  set input {}
  set output {}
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

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# input port behind a clock pin, through buffers, inverters and clock gates,
# and the number of inversions on the way
proc clock_source {inst} {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm CLK_N]
  }
  set net [$pin getNet]
  set inversions 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set output [driver $net]
    if {$output eq ""} break
    set cell [$output getInst]
    if {[string match *dlclkp* [[$cell getMaster] getName]]} {
      set net [[$cell findITerm CLK] getNet]
      continue
    }
    set pass [pass_through $cell]
    if {![llength $pass]} {
      return [list [$cell getName] $inversions]
    }
    incr inversions [lindex $pass 2]
    set net [[$cell findITerm [lindex $pass 0]] getNet]
  }
  return [list none $inversions]
}

# net on the core side of a port's input buffer; a port without one, such
# as a scan input that the logic did not read before stitching, gets one at
# its pin
proc inner_net {port} {
  set bterm [[remap::block] findBTerm $port]
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set cell [[lindex $loads 0] getInst]
    set pass [pass_through $cell]
    if {[llength $pass] && ![lindex $pass 2]} {
      return [[$cell findITerm [lindex $pass 1]] getNet]
    }
  }
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
  set name [string map {[ _ ] {}} $port]
  set buffer [odb::dbInst_create [remap::block] $master ${name}_input_buffer]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  lassign [remap::core] x0 y0 x1 y1
  set x [expr {min(max([remap::microns [$box xMin]], $x0 + 5.0), $x1 - 10.0)}]
  set y [expr {min(max([remap::microns [$box yMin]], $y0 + 5.0), $y1 - 10.0)}]
  $buffer setLocation [remap::dbu $x] [remap::dbu $y]
  $buffer setPlacementStatus PLACED
  set inner [odb::dbNet_create [remap::block] ${name}_buffered]
  foreach load $loads {
    $load disconnect
    $load connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $inner
  return $inner
}

# tie cells and buffers that drive a net from a constant
proc remove_constant_driver {net} {
  set output [driver $net]
  if {$output eq ""} {
    return 0
  }
  set cell [$output getInst]
  set master [[$cell getMaster] getName]
  set pass [pass_through $cell]
  if {[string match sky130_fd_sc_hd__conb_* $master]} {
    $output disconnect
    foreach iterm [$cell getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        return 1
      }
    }
    odb::dbInst_destroy $cell
    return 1
  }
  if {[llength $pass]} {
    set input [[$cell findITerm [lindex $pass 0]] getNet]
    if {[llength [$input getITerms]] != 2 || [llength [$input getBTerms]]} {
      return 0
    }
    odb::dbInst_destroy $cell
    set removed [remove_constant_driver $input]
    if {![llength [$input getITerms]]} {
      odb::dbNet_destroy $input
    }
    return $removed
  }
  error "scan: [$net getName] is driven by [$cell getName] ($master), not by a tie cell"
}

proc drives_macro {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

# A register that drives a macro pin passes its scan data on through a buffer
# of its own next to it, so that the chain does not load the macro pin's net.
proc scan_tap {register net name master} {
  set buffer [odb::dbInst_create [remap::block] $master "${name}_tap"]
  set box [$register getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create [remap::block] $name]
  [$buffer findITerm X] connect $output
  return $output
}

# Fans a net out to pins {iterm x y} through four-way splits by location,
# with a buffer at the centre of each group, down to groups of at most 40 pins.
proc fan_out {points net name master} {
  if {[llength $points] <= 40} {
    foreach point $points {
      [lindex $point 0] connect $net
    }
    return 0
  }
  set buffers 0
  set halves {}
  set by_x [lsort -integer -index 1 $points]
  set middle [expr {[llength $by_x] / 2}]
  foreach half [list [lrange $by_x 0 [expr {$middle - 1}]] [lrange $by_x $middle end]] {
    set by_y [lsort -integer -index 2 $half]
    set middle_y [expr {[llength $by_y] / 2}]
    lappend halves [lrange $by_y 0 [expr {$middle_y - 1}]] [lrange $by_y $middle_y end]
  }
  set quarter 0
  foreach group $halves {
    set x 0
    set y 0
    foreach point $group {
      incr x [lindex $point 1]
      incr y [lindex $point 2]
    }
    set buffer [odb::dbInst_create [remap::block] $master "${name}_${quarter}_buffer"]
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set output [odb::dbNet_create [remap::block] "${name}_$quarter"]
    [$buffer findITerm X] connect $output
    incr buffers [expr {1 + [fan_out $group $output "${name}_$quarter" $master]}]
    incr quarter
  }
  return $buffers
}

# cell centre in database units
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders points {inst x y} in bands across one axis (index 1 for x, 2 for
# y), from start towards end, alternating along the other axis, starting
# upwards when up is 1.
proc serpentine {points axis start end bands up} {
  set along [expr {3 - $axis}]
  set width [expr {double($end - $start) / $bands}]
  if {$width == 0} {
    set width 1.0
  }
  set members {}
  foreach point $points {
    set band [expr {min($bands - 1, max(0, int(([lindex $point $axis] - $start) / $width)))}]
    dict lappend members $band $point
  }
  set order {}
  for {set band 0} {$band < $bands} {incr band} {
    if {![dict exists $members $band]} continue
    set sorted [lsort -integer -index $along [dict get $members $band]]
    if {!$up} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}$sorted
    set up [expr {!$up}]
  }
  return $order
}

proc path_length {points} {
  set length 0
  set previous [lindex $points 0]
  foreach point [lrange $points 1 end] {
    incr length [expr {abs([lindex $point 1] - [lindex $previous 1]) + abs([lindex $point 2] - [lindex $previous 2])}]
    set previous $point
  }
  return $length
}

# One chain through a region: a sweep under the south bank row from the end
# nearer the test pins, then a serpentine through the channel and a sweep over
# the north bank row, or a loop up the far half of the channel, over the
# north row and down the near half. Cells inside the bank rows can only be
# reached between the banks, so each row is crossed about twice per chain
# instead of once per band. The shape and band width that give the shortest
# chain from and back to the test pins are taken.
proc region_order {points pin south_top north_bottom array_x0 array_x1} {
  set south {}
  set north {}
  set channel {}
  set x0 [lindex [lsort -integer -index 1 $points] 0 1]
  set x1 [lindex [lsort -integer -index 1 $points] end 1]
  foreach point $points {
    lassign $point inst x y
    set under_banks [expr {$x >= $array_x0 && $x <= $array_x1}]
    if {$under_banks && $y < $south_top} {
      lappend south $point
    } elseif {$under_banks && $y > $north_bottom} {
      lappend north $point
    } else {
      lappend channel $point
    }
  }
  set pin_x [lindex $pin 1]
  if {abs($x0 - $pin_x) <= abs($x1 - $pin_x)} {
    set near $x0
    set far $x1
  } else {
    set near $x1
    set far $x0
  }
  set edge_bands [expr {max(1, round(abs($far - $near) / [remap::dbu 20.0]))}]
  set south_order [serpentine $south 1 $near $far $edge_bands 1]
  if {![llength $channel]} {
    set north_order [serpentine $north 1 $near $far $edge_bands 1]
    return [concat $south_order $north_order]
  }

  # channel start: where the south sweep ended, or near the pins
  set channel_start [expr {[llength $south_order] ? $far : $near}]
  set channel_end [expr {[llength $south_order] ? $near : $far}]
  set y_sorted [lsort -integer -index 2 $channel]
  set y0 [lindex $y_sorted 0 2]
  set y1 [lindex $y_sorted end 2]
  set middle [lindex [lsort -integer -index 1 $channel] [expr {[llength $channel] / 2}] 1]
  set candidates {}
  set best {}
  foreach microns {8 12 16 24 32 48 64 96 128 192} {
    set width [remap::dbu $microns]
    set bands [expr {max(1, round(abs($channel_end - $channel_start) / double($width)))}]
    set vertical [serpentine $channel 1 $channel_start $channel_end $bands 1]
    set bands [expr {max(1, round(($y1 - $y0) / double($width)))}]
    set first [expr {$channel_start < $channel_end}]
    set horizontal [serpentine $channel 2 $y0 $y1 $bands $first]
    foreach channel_order [list $vertical $horizontal] {
      set end_x [lindex $channel_order end 1]
      if {abs($end_x - $near) <= abs($end_x - $far)} {
        set north_order [serpentine $north 1 $near $far $edge_bands 1]
      } else {
        set north_order [serpentine $north 1 $far $near $edge_bands 1]
      }
      lappend candidates [concat $south_order $channel_order $north_order]
    }

    # a loop back to the pins: up the far half of the channel, along the
    # north row and down the near half
    set far_half {}
    set near_half {}
    foreach point $channel {
      if {abs([lindex $point 1] - $near) < abs($middle - $near)} {
        lappend near_half $point
      } else {
        lappend far_half $point
      }
    }
    set up_order [serpentine $far_half 2 $y0 $y1 $bands [expr {$far < $near}]]
    set north_order [serpentine $north 1 $far $near $edge_bands 1]
    set down_order [serpentine $near_half 2 $y1 $y0 $bands [expr {$near < $far}]]
    lappend candidates [concat $south_order $up_order $north_order $down_order]
  }
  foreach order $candidates {
    set length [path_length [concat [list $pin] $order [list $pin]]]
    if {![llength $best] || $length < [lindex $best 0]} {
      set best [list $length $order]
    }
  }
  return [lindex $best 1]
}

set block [remap::block]

# registers by kind and clock
set flops {}
set falling {}
set outside {}
set plain {}
set domains {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[string match *dlclkp* [$master getName]]} continue
  if {![remap::is_register $inst]} continue
  if {![is_scan_flop $inst]} {
    lappend plain [$inst getName]
    continue
  }
  lassign [clock_source $inst] source inversions
  if {$source ni {core_clk video_clk}} {
    lappend outside "[$inst getName] ($source)"
    continue
  }
  if {[$inst findITerm CLK_N] ne "NULL"} {
    incr inversions
  }
  if {$inversions % 2} {
    lappend falling $inst
  }
  lappend flops $inst
  dict lappend domains $source $inst
}
puts "scan: [llength $flops] scan flops, [llength [dict get $domains core_clk]] on core_clk and\
  [llength [dict get $domains video_clk]] on video_clk, [llength $falling] on the falling edge"
if {[llength $plain]} {
  error "scan: registers without a scan flop: [lrange $plain 0 9]"
}
if {[llength $outside]} {
  error "scan: scan flops clocked from neither core_clk nor video_clk: [lrange $outside 0 9]"
}

# first stages of the synchronizers: a flop of a sync_cell instance whose data
# does not come from another stage of the same instance
set first_stages {}
foreach inst $flops {
  if {![regexp {^(.*_sync)\.stage} [$inst getName] -> sync]} continue
  set data [[$inst findITerm D] getNet]
  set output [driver $data]
  set from_stage [expr {$output ne "" && [remap::is_register [$output getInst]] &&
                        [string match "$sync.stage*" [[$output getInst] getName]]}]
  if {!$from_stage} {
    dict set first_stages $inst 1
  }
}
puts "scan: [dict size $first_stages] synchronizer first stages"

# bank rows and test pins
set south_top 0
set north_bottom [remap::dbu [lindex [remap::die] 3]]
set array_x0 $north_bottom
set array_x1 0
lassign [remap::core] core_x0 core_y0 core_x1 core_y1
set middle [remap::dbu [expr {($core_y0 + $core_y1) / 2}]]
dict for {index bank} [remap::banks] {
  set box [$bank getBBox]
  set array_x0 [expr {min($array_x0, [$box xMin])}]
  set array_x1 [expr {max($array_x1, [$box xMax])}]
  if {[$box yMax] < $middle} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
}
set pin_x 0
foreach port [remap::ports scan_in*] {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2 / 9}]
}
set pin [list {} $pin_x [[[lindex [[$block findBTerm scan_in\[0\]] getBPins] 0] getBBox] yMin]]

# core chains: eight strips of equal count from west to east
set points {}
foreach inst [dict get $domains core_clk] {
  lappend points [list $inst {*}[centre $inst]]
}
set points [lsort -integer -index 1 $points]
set chains {}
set count [llength $points]
set start 0
for {set chain 0} {$chain < 8} {incr chain} {
  set end [expr {($chain + 1) * $count / 8}]
  set strip [lrange $points $start [expr {$end - 1}]]
  lappend chains [region_order $strip $pin $south_top $north_bottom $array_x0 $array_x1]
  set start $end
}

# video chain
set points {}
foreach inst [dict get $domains video_clk] {
  lappend points [list $inst {*}[centre $inst]]
}
lappend chains [region_order $points $pin $south_top $north_bottom $array_x0 $array_x1]

# Falling-edge flops go to the head of their chain, where they shift half a
# cycle ahead of the rising-edge ones without a lockup latch.
set ordered {}
foreach chain $chains {
  set head {}
  set tail {}
  foreach point $chain {
    if {[lindex $point 0] in $falling} {
      lappend head [lindex $point 0]
    } else {
      lappend tail [lindex $point 0]
    }
  }
  set chain [concat $head $tail]

  # no chain ends on a synchronizer's first stage
  set last [expr {[llength $chain] - 1}]
  while {$last > 0 && [dict exists $first_stages [lindex $chain $last]]} {
    incr last -1
  }
  if {$last < [llength $chain] - 1} {
    set chain [concat [lrange $chain 0 [expr {$last - 1}]] [lrange $chain [expr {$last + 1}] end] [list [lindex $chain $last]]]
  }
  lappend ordered $chain
}

# constants on scan_out from the RTL
set ties 0
foreach port [remap::ports scan_out*] {
  incr ties [remove_constant_driver [[$block findBTerm $port] getNet]]
}

# stitching: scan_in to SCD, Q to the next SCD, the last Q to a buffer at the
# scan_out pin, so that repair buffers the long net from a far chain's end as
# an inner net, which it does not do for a port's net
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set tap_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_1]
set scan_enable [inner_net scan_en]
set new_nets 0
set taps 0
set enable_pins {}
set chain 0
foreach chain_flops $ordered {
  set previous [inner_net "scan_in\[$chain\]"]
  foreach inst $chain_flops {
    foreach pin_name {SCD SCE} {
      set iterm [$inst findITerm $pin_name]
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        $iterm disconnect
        if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
          odb::dbNet_destroy $old
        } elseif {[llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]} {
          remove_constant_driver $old
          odb::dbNet_destroy $old
        }
      }
    }
    [$inst findITerm SCD] connect $previous
    lappend enable_pins [list [$inst findITerm SCE] {*}[centre $inst]]
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_[incr new_nets]"]
      $output connect $previous
    } elseif {[drives_macro $previous]} {
      set previous [scan_tap $inst $previous "scan_chain_${chain}_[incr new_nets]" $tap_master]
      incr taps
    }
  }
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  if {[driver $port_net] ne ""} {
    error "scan: scan_out\[$chain\] is still driven by [[[driver $port_net] getInst] getName]"
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  set pin_box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax] - [[$buffer getMaster] getWidth]) / 2}]
  set y [expr {max([$pin_box yMax], [[$block getCoreArea] yMin])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $port_net

  set first [lindex $chain_flops 0]
  set last [lindex $chain_flops end]
  lassign [clock_source $first] source
  lassign [centre $first] first_x first_y
  lassign [centre $last] last_x last_y
  puts [format "scan: chain %d on %s, %d flops, from %.0f %.0f um to %.0f %.0f um" \
    $chain $source [llength $chain_flops] [remap::microns $first_x] [remap::microns $first_y] \
    [remap::microns $last_x] [remap::microns $last_y]]
  incr chain
}

# A single scan_en net to every flop makes repair_design string its buffers
# in one line across the die, about 11 ns long, so the flops get a tree.
set enable_buffers [fan_out $enable_pins $scan_enable scan_enable [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]]
puts "scan: $ties tie cells removed from scan_out, [llength $enable_pins] SCE pins on a tree of $enable_buffers\
  buffers from [$scan_enable getName], $taps buffers after macro pin registers"

global_connect
