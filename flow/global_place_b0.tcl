source $::env(FLOW_SETUP_TCL)

puts "b0: [remap::hold_stitching_nets 0] nets around stitching buffers released after global placement"

# The port buffering before global placement passes over a held net, and the
# register that ends a chain drives its scan-out buffer and, where it is an
# output register, a port: in B0 of run r17 the register of out_data[1]
# drove that port with no buffer between, which sign-off's electrical check
# failed. Each output port that is left so gets its own buffer here, at its
# pin, as the port buffering places one; a port driven by a tie cell keeps
# it, as in A0.
proc b0_port_unbuffered {bterm} {
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1} {
    return 1
  }
  set master [[[lindex $iterms 0] getInst] getMaster]
  return [expr {![regexp {^sky130_fd_sc_hd__(buf_[0-9]+|conb_1)$} [$master getName]]}]
}
lassign [remap::core] core_x0 core_y0 core_x1 core_y1
set port_buffers {}
foreach bterm [[remap::block] getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  if {![b0_port_unbuffered $bterm]} continue
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2000.0, $core_x0 + 2.0), $core_x1 - 5.0)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2000.0, $core_y0 + 2.0), $core_y1 - 5.0)}]
  set port [get_ports -quiet [$bterm getName]]
  if {[llength $port] != 1} {
    error "b0: no timing port for [$bterm getName]"
  }
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins $port -location [list $x $y] \
    -buffer_name port_buffer -net_name port_buffer_output
  if {[b0_port_unbuffered $bterm]} {
    error "b0: [$bterm getName] still has no buffer of its own"
  }
  lappend port_buffers [$bterm getName]
}
puts "b0: [llength $port_buffers] output ports buffered after global placement: $port_buffers"

# A register at a macro pin passes its scan data on through a tap buffer of
# its own (flow/scan_chains.tcl), which A0 places on the register when it
# stitches the chains. B0 reads the stitched netlist, and its global
# placement pulls each tap towards the next flop of its chain: in run r11,
# 28 of the 516 taps ended more than 20 um from their registers (A0: 2), up
# to 154 um, and the two longest address nets, from the registers at
# addr1[7] of banks 1 and 6, missed the 0.5 ns transition limit at
# ss_100C_1v60. Each tap starts its legalization on its register again.
set moved 0
foreach inst [[remap::block] getInsts] {
  if {![regexp {^scan_chain_[0-9]+_[0-9]+_tap$} [$inst getName]]} continue
  set net [[$inst findITerm A] getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![remap::is_register $driver]} {
    error "b0: scan tap [$inst getName] is not driven by a register"
  }
  $inst setLocation {*}[$driver getLocation]
  incr moved
}
puts "b0: $moved scan taps moved onto their registers"
