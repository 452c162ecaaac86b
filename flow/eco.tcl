# Post-route repair (ECO) on the routed database, sourced after detailed
# routing (antennas_route.tcl) and before the antenna rounds.
#
# The leaf trees are balanced again, and setup and hold are repaired
# against extracted wires, since the estimates of the earlier stages
# miss each long net's detours and neighbours by up to 0.4 ns. Only the new
# and resized cells move; the wires of every net whose pins changed or moved
# are removed and routed again, and the rest of the routing stays.

source $::env(FLOW_SETUP_TCL)
source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] macro_pin_delay_cells.tcl]

# Each corner's wires are extracted with the kit's rules for that corner:
# the slow corner with the maximum, the fast corner with the minimum. The
# flow's own pattern rules read 65 pins over the transition limit on run
# r9's routed database where the kit's maximum rules read 187 (runs, Sixth
# full pass).
proc eco_extract {} {
  define_process_corner -ext_model_index 0 X
  set spefs {}
  foreach {corner rules} [list slow $::env(REMAP_RCX_RULES_SLOW) fast $::env(REMAP_RCX_RULES_FAST)] {
    extract_parasitics -ext_model_file $rules
    set spef $::env(RESULTS_DIR)/5_2_route_eco_$corner.spef
    write_spef $spef
    lappend spefs $corner $spef
  }
  foreach {corner spef} $spefs {
    read_spef -corner $corner $spef
  }
}

# pins of every signal net, with each pin's cell, master and place
proc eco_net_pins {} {
  set pins {}
  foreach net [[remap::block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set entries {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entries "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}

proc eco_report {stage} {
  puts [format "eco %s: worst hold %.3f ns, worst setup %.3f ns, %d slew violations" \
    $stage [sta::worst_slack -min] [sta::worst_slack -max] [sta::max_slew_violation_count]]
}

# Signal nets over the transition limit, as a dictionary from each net's
# name to its pins over the limit. Clock nets are left out, and so are the
# held nets from macro pin registers unless asked for.
proc eco_slew_violations {{held 0}} {
  set file [file join $::env(RESULTS_DIR) eco_slew_violators.txt]
  report_check_types -max_slew -violators > $file
  set channel [open $file r]
  set lines [split [read $channel] \n]
  close $channel
  set nets {}
  foreach line $lines {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] != 1} continue
    } else {
      set pin [get_ports -quiet $name]
      if {[llength $pin] != 1} {
        error "eco: no single pin or port $name in the transition report"
      }
      # The timer gives no net of a port (STA-0100 on scan_out[0] in B0 of
      # run d16), so the port's net is found by its name, which it keeps.
      set net [get_nets -quiet [get_full_name $pin]]
      if {[llength $net] != 1} {
        error "eco: no net named after port $name"
      }
    }
    # the database keeps bus bits escaped (a\[0\]), so a net is found by
    # its object and not by the timer's name: by name, run r11 skipped
    # every net and driver named with a bus bit
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || [$db_net getSigType] eq "CLOCK" || (!$held && [$db_net isDoNotTouch])} continue
    dict lappend nets [get_full_name $net] $pin
  }
  return $nets
}

# Sizes up the drivers of the nets that miss the transition limit on the
# extracted wires, one drive strength a pass. A resized driver keeps its net
# and that net's extracted parasitics, so each pass is judged on the real
# wires. Delay cells, clock gates and tie cells are left alone. The registers
# at macro pins are sized too, since their held nets get no repeater: in B0
# of run r9 an sdfxtp_1 1 um from its bank's addr1[7] drove that pin and a
# scan tap 70 um away at 0.60 ns. Each keeps three spare sites on each side
# for this (Placement). Returns the number of cells resized.
proc eco_size_slew_drivers {passes} {
  set strengths {1 2 4 6 8 12 16}
  set dont_use [expr {[info exists ::env(DONT_USE_CELLS)] ? $::env(DONT_USE_CELLS) : ""}]
  set resized 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set drivers {}
    dict for {name pins} [eco_slew_violations 1] {
      foreach driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"] {
        set cell [get_cells -of_objects $driver]
        dict set drivers [get_full_name $cell] $cell
      }
    }
    set changed 0
    dict for {name cell} $drivers {
      set inst [sta::sta_to_db_inst $cell]
      if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
      set master [[$inst getMaster] getName]
      if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} $master -> family strength]} continue
      if {[regexp {__(dlygate|dlymetal|clkdlybuf|sdlclkp|dlclkp|diode|conb)} $family]} continue
      foreach candidate $strengths {
        if {$candidate <= $strength} continue
        set bigger ${family}_$candidate
        if {[[ord::get_db] findMaster $bigger] eq "NULL"} continue
        set barred 0
        foreach pattern $dont_use {
          if {[string match $pattern $bigger]} {
            set barred 1
          }
        }
        if {$barred} continue
        replace_cell $cell $bigger
        incr changed
        break
      }
    }
    puts "eco slew sizing: pass [expr {$pass + 1}], [dict size $drivers] drivers of nets over the limit, $changed resized"
    incr resized $changed
    if {$changed == 0} break
  }
  return $resized
}

# The nearest point off the macros and their 10 um margins, in microns,
# from a point halfway between a driver (x0 y0) and its loads (x1 y1) that
# may lie on one; "" if four steps find none. Where the driver and the loads
# stand on opposite sides of the macro, the wire runs round one of its other
# two sides, so the point moves only to those, where it halves that path: in
# B0 of run d18 a point on bank 5 between a driver north of it and loads
# south of it moved to the north side, beside the driver, in each round.
proc eco_off_macro {x y x0 y0 x1 y1} {
  for {set step 0} {$step < 4} {incr step} {
    set on ""
    foreach macro [remap::macros] {
      set box [$macro getBBox]
      set left [expr {[$box xMin] / 1000.0 - 10}]
      set right [expr {[$box xMax] / 1000.0 + 10}]
      set bottom [expr {[$box yMin] / 1000.0 - 10}]
      set top [expr {[$box yMax] / 1000.0 + 10}]
      if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
        set on [list $left $right $bottom $top $box]
        break
      }
    }
    if {$on eq ""} {
      return [list $x $y]
    }
    lassign $on left right bottom top box
    set sides [list [expr {$left - 1}] $y [expr {$right + 1}] $y $x [expr {$bottom - 1}] $x [expr {$top + 1}]]
    # the driver's and the loads' sides by the macro's own edges
    set west [expr {[$box xMin] / 1000.0}]
    set east [expr {[$box xMax] / 1000.0}]
    set south [expr {[$box yMin] / 1000.0}]
    set north [expr {[$box yMax] / 1000.0}]
    if {($y0 >= $north && $y1 <= $south) || ($y1 >= $north && $y0 <= $south)} {
      set sides [lrange $sides 0 3]
      puts "eco: the halfway point ($x, $y) lies on a macro between a driver and loads on its north and south sides"
    } elseif {($x0 <= $west && $x1 >= $east) || ($x1 <= $west && $x0 >= $east)} {
      set sides [lrange $sides 4 7]
      puts "eco: the halfway point ($x, $y) lies on a macro between a driver and loads on its west and east sides"
    }
    set best ""
    foreach {cx cy} $sides {
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $cx $cy]
      }
    }
    lassign $best - x y
  }
  return ""
}

# whether a timer object from the transition report is a port
proc eco_is_port {pin} {
  set name [get_full_name $pin]
  return [expr {[llength [get_pins -quiet $name]] == 0 && [llength [get_ports -quiet $name]] == 1}]
}

# centre of a pin's cell, or of a port's shape, in microns
proc eco_pin_place {pin} {
  if {[eco_is_port $pin]} {
    set bterm [[remap::block] findBTerm [get_full_name $pin]]
    if {$bterm eq "NULL"} {
      error "eco: no port [get_full_name $pin] in the database"
    }
    set box [$bterm getBBox]
  } else {
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# Where the strongest driver still misses the limit, the wire's own
# resistance sets the transition (in run r9, after sizing: 9 nets of 2 to 35
# loads behind buf_12 and buf_16). A repeater halfway from the driver to the
# loads over the limit takes those loads, so that each half of the wire
# carries a quarter of its delay. An output port over the limit counts as a
# load: in B0 of run d16 the buf_16 at scan_out[0] stood about 1,200 um of
# wire from its pin on the south edge and read 0.53 ns there. A halfway point on a macro moves to the
# nearest point off it. The new nets get their wires at the next detailed route;
# the stage judges the result on a new extraction. Returns the number of
# repeaters.
proc eco_repeat_slow_nets {} {
  set count 0
  dict for {name pins} [eco_slew_violations] {
    set driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set loads {}
    foreach pin $pins {
      set direction [get_property $pin direction]
      if {$direction eq "input" || ($direction eq "output" && [eco_is_port $pin])} {
        lappend loads $pin
      }
    }
    if {$loads eq {}} continue
    lassign [eco_pin_place $driver] x0 y0
    set x1 0.0
    set y1 0.0
    foreach pin $loads {
      lassign [eco_pin_place $pin] x y
      set x1 [expr {$x1 + $x / [llength $loads]}]
      set y1 [expr {$y1 + $y / [llength $loads]}]
    }
    set location [eco_off_macro [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $x0 $y0 $x1 $y1]
    if {$location eq ""} {
      puts "eco: no place off the macros for a repeater on $name"
      continue
    }
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $loads -location $location \
      -buffer_name slew_repeater -net_name slew_repeater_output
    incr count
  }
  return $count
}

# names and masters of every cell
proc eco_masters {} {
  set masters {}
  foreach inst [[remap::block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Places the cells that are new or resized since the masters were taken,
# leaving the others where they are, puts the macro pin registers back at
# their recorded places and orientations (a resized one may have been moved
# and turned to its row's orientation) with the other cells legalized around
# them, removes the wires of every net whose pins changed or moved since the
# pins were taken, ends the incremental global route, routes and extracts
# again. Returns the cells and nets counts.
proc eco_route_changes {masters before orients places} {
  # new cells start at their first connected standard cell
  set added 0
  set locked {}
  foreach inst [[remap::block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
      continue
    }
    if {[$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
    }
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
          set cell [$other getInst]
          if {$cell ne $inst && ![[$cell getMaster] isBlock] && [$cell getPlacementStatus] ni {NONE UNPLACED}} {
            $inst setLocation {*}[$cell getLocation]
            break
          }
        }
      }
      $inst setPlacementStatus PLACED
    }
    incr added
  }
  puts "eco: [eco_place_macro_pin_delay_cells $masters] new cells at macro address and select pins set at their registers"
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  # Only the cells locked here are freed again, so that the tap cells, locked
  # since the floorplan, stay where they are. Freed with the rest, they were
  # moved by the legalization around the macro pin registers: 6 of A0's in
  # run r16, 3 of them to another row, which left 9 cells up to 20.47 um from
  # a tap (sign-off allows 15).
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  lassign [remap::put_back_macro_pin_registers $orients $places] turned moved shifted
  puts "eco: $turned macro pin registers turned back, $moved moved back, $shifted cells legalized around them"
  # Decap placed before detailed routing may stand beside a tie cell, which
  # the padding check would count, so only overlaps and sites are checked.
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  check_placement

  set rerouted {}
  dict for {name entries} [eco_net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $entries} continue
    set wire [[[remap::block] findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend rerouted $name
  }
  global_connect
  global_route -end_incremental
  tree_guides::restore "eco"
  detailed_route {*}$::all_args
  eco_extract
  return [list $added [llength $rerouted]]
}

# Setup on the extracted wires, to 0.1 ns, by sizing only: the estimates
# before routing read the long enable nets of the cloned clock gates about
# 0.2 ns short. A resized driver keeps its net's extracted parasitics, while
# a new buffer's nets would have none, and the resizer then sizes by wire
# load models (EST-0027): a transition repair here (repair_design) put
# clkbuf_1 buffers on nets of 350 um and more, 3 ns at ss_100C_1v60 once
# routed (runs, Fifth full pass). The nets from the macro pin registers are
# held. No buffer is removed: the resizer keeps only a buffer between two
# ports, so a port buffer could go, and in B0 of runs d21 and d22 the
# detailed route after such a removal stopped with signal 11 in its pin
# access, where the same round without it routed (run d23).
proc eco_repair_setup {} {
  remap::hold_macro_pin_nets 1
  if {[catch {repair_timing -setup -setup_margin 0.1 -skip_buffering -skip_gate_cloning -skip_buffer_removal} message]} {
    puts "eco: setup repair stopped with an error: $message"
  }
}

# Transitions, then hold. Hold is repaired to a 0.05 ns margin with the
# nets from the macro pin registers held, and then to 0.02 ns with them
# free, so that a delay cell stands between a macro pin register and its pin
# only where the pin's hold is nearly missed. A delay cell there leaves the
# register at its pin. Padding a macro's leaf tree at the tree and after
# routing moves its clock later than its address registers' (B0 in run r9:
# -0.001 ns at addr1[2] of the list buffer's low macro on the fast corner's
# minimum wires). With one margin of 0.05 ns for every pin, B0 of run r11
# got delay cells at two pins whose hold without them was about 0.02 and
# 0.03 ns on sign-off's fast extraction, 13 um from the pin.
proc eco_repair_transitions_and_hold {} {
  remap::hold_macro_pin_nets 1
  puts "eco: [eco_size_slew_drivers 4] drivers sized up for transitions"
  puts "eco: [eco_repeat_slow_nets] repeaters on nets that the strongest driver leaves over the limit"
  eco_report "transitions repaired"
  repair_timing -hold -hold_margin 0.05
  remap::hold_macro_pin_nets 0
  repair_timing -hold -hold_margin 0.02
}

# A round of transition and hold repair on the routed database, with its
# changes routed and extracted. Returns the cells and nets counts.
proc eco_transition_round {} {
  set before [eco_net_pins]
  set masters [eco_masters]
  set orients [remap::macro_pin_register_orients]
  set places [remap::macro_pin_register_places]
  global_route -start_incremental
  eco_repair_setup
  eco_repair_transitions_and_hold
  return [eco_route_changes $masters $before $orients $places]
}

# The stage's constraints were written out with the port budgets fixed at an
# earlier stage's mean clock arrival, so the project's constraints are read
# again, ahead of the parasitics.
set ::clock_tree_built 1
sta::unset_path_exceptions -from [get_clocks core_clk]
sta::unset_path_exceptions -from [get_clocks video_clk]
source $::env(REMAP_FLOW_SDC)
set_propagated_clock [all_clocks]
eco_extract
eco_report "routed"

set before [eco_net_pins]
set masters [eco_masters]
set orients [remap::macro_pin_register_orients]
set places [remap::macro_pin_register_places]
global_route -start_incremental
puts "eco clock balance: [balance_leaf_trees 0.30]"
puts "eco clock balance, video clock: [balance_leaf_trees 0.30 video_clk]"
eco_repair_setup
eco_report "setup repaired"
eco_repair_transitions_and_hold
lassign [eco_route_changes $masters $before $orients $places] added rerouted
puts "eco: $added cells added or resized, $rerouted nets routed again"
eco_report "repaired"

# A second round judges the first round's repeaters on their extracted
# wires: in B0 of run r10 the first round left 53 pins over the limit, from
# 190. Clock pins over the limit are left to the tree and call no round.
# Setup under zero calls one too, since each round starts with the sizing
# repair of setup: in B0 of run r12 the hold repair and the rerouting of the
# first round took setup from +0.126 to -0.022 ns, and no round followed.
if {[dict size [eco_slew_violations 1]] > 0 || [sta::worst_slack -max] < 0.0} {
  lassign [eco_transition_round] added rerouted
  puts "eco: second round, $added cells added or resized, $rerouted nets routed again"
  eco_report "repaired again"
}
