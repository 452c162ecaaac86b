source $::env(FLOW_SETUP_TCL)

puts "b0: [remap::hold_stitching_nets 0] nets around stitching buffers released after global placement"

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
