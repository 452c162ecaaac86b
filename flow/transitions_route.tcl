# Transitions after the antenna rounds, sourced at the end of
# antennas_route.tcl.
#
# The antenna rounds route their nets again, and a long net may come back
# with a longer detour: in run r10 the post-route repair left no pin over
# the transition limit on the kit's maximum rules, and after the antenna
# rounds five nets from placement buffers, each 560 to 820 um long with 20
# to 34 antenna diodes, read up to 0.569 ns on the same rules. One of them
# went from 0.432 to 0.568 ns at its far end (runs, Seventh full pass).
# Each round here extracts again, sizes the drivers of the nets over the
# limit and puts a repeater halfway on those that the strongest driver
# leaves over it, repairs hold, routes the changes, and then repairs the
# antennas that the new wires break (diodes, then buffers at gates, then
# diodes). A repeater halves the wire behind each gate, which also lowers
# its antenna ratio. At most two rounds; what is left is reported here and
# judged by sign-off. Setup under zero calls a round too, which starts with
# the sizing repair of setup (eco.tcl): in B0 of run r12 the rounds ended at
# -0.023 ns, since none of them repaired setup.
proc transition_rounds {limit} {
  for {set round 1} {$round <= $limit} {incr round} {
    eco_extract
    set nets [eco_slew_violations 1]
    eco_report "after the antenna rounds ($round)"
    if {[dict size $nets] == 0 && [sta::worst_slack -max] >= 0.0} {
      return [expr {$round - 1}]
    }
    if {[route_markers] != 0} {
      puts "transitions: [dict size $nets] nets over the limit are left, since the last detailed route left markers"
      return [expr {$round - 1}]
    }
    puts [format "transitions: round %d on %d nets and setup %.3f ns: %s" $round [dict size $nets] [sta::worst_slack -max] [lrange [dict keys $nets] 0 9]]
    lassign [eco_transition_round] added rerouted
    puts "transitions: round $round, $added cells added or resized, $rerouted nets routed again"
    eco_report "transitions round $round"
    puts "transitions: round $round, [antenna_rounds {diodes buffers diodes} "antennas after transitions round $round"] antenna rounds"
  }
  eco_extract
  set nets [eco_slew_violations 1]
  eco_report "after the transition rounds"
  if {[dict size $nets] > 0} {
    puts "transitions: [dict size $nets] nets are left over the limit: [lrange [dict keys $nets] 0 9]"
  }
  return $limit
}

puts "transitions: [transition_rounds 2] rounds after the antenna rounds"

# B0 only (REMAP_ROUTE_PORT_BUFFERS): an output port still driven by logic
# gets a buf_4 of its own at its pin, in a round of its own after every
# repair. B0's netlist comes without A0's port buffers, and the placer's
# port buffering passes over the nets that B0 holds around the stitching
# buffers: in B0 of run r17 the register that ends chain 8 drove out_data[1]
# and its scan-out buffer with no port buffer, which sign-off's electrical
# check failed. The same buffer added at global placement (runs d21 to d24)
# changed every later step, and the post-route repair then left B0's setup
# at -0.136 ns; here it changes only the port's own nets. A port driven by a
# buffer or a tie cell keeps it.
proc port_unbuffered {bterm} {
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1} {
    return 1
  }
  set master [[[lindex $iterms 0] getInst] getMaster]
  return [expr {![regexp {^sky130_fd_sc_hd__(buf_[0-9]+|conb_1)$} [$master getName]]}]
}

proc port_buffer_round {} {
  set ports {}
  foreach bterm [[remap::block] getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [$bterm getSigType] eq "SIGNAL" && [port_unbuffered $bterm]} {
      lappend ports $bterm
    }
  }
  if {[llength $ports] == 0} {
    return {}
  }
  set before [eco_net_pins]
  set masters [eco_masters]
  set orients [remap::macro_pin_register_orients]
  set places [remap::macro_pin_register_places]
  global_route -start_incremental
  lassign [remap::core] core_x0 core_y0 core_x1 core_y1
  set names {}
  foreach bterm $ports {
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2000.0, $core_x0 + 2.0), $core_x1 - 5.0)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2000.0, $core_y0 + 2.0), $core_y1 - 5.0)}]
    set port [get_ports -quiet [$bterm getName]]
    if {[llength $port] != 1} {
      error "transitions: no timing port for [$bterm getName]"
    }
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins $port -location [list $x $y] \
      -buffer_name port_buffer -net_name port_buffer_output
    if {[port_unbuffered $bterm]} {
      error "transitions: [$bterm getName] still has no buffer of its own"
    }
    lappend names [$bterm getName]
  }
  lassign [eco_route_changes $masters $before $orients $places] added rerouted
  puts "transitions: port buffers, $added cells added, $rerouted nets routed again"
  eco_report "port buffers"
  puts "transitions: port buffers, [antenna_rounds {diodes buffers diodes} "antennas after the port buffers"] antenna rounds"
  return $names
}

if {[info exists ::env(REMAP_ROUTE_PORT_BUFFERS)] && $::env(REMAP_ROUTE_PORT_BUFFERS)} {
  set names [port_buffer_round]
  puts "transitions: [llength $names] output ports buffered after the repairs: $names"
}

# Extraction orders each net's wires and drops the router's patches: in run
# r10 the routed database of A0 had 5,315 patch rectangles, and none once
# extract_parasitics had read it. A0 of run r11 ended on this check's
# extraction, and sign-off then read 1,807 met3 pieces under the minimum
# area and two met1 markers. A last detailed route puts the patches back.
detailed_route {*}$::all_args
set markers [route_markers]
puts "transitions: $markers markers after the last detailed route"
if {$markers != 0} {
  error "transitions: the last detailed route left $markers markers"
}
