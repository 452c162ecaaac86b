source $::env(FLOW_SETUP_TCL)

# scan flops in place of plain ones, before the grid and placement; the chains
# are stitched after global placement, by location
proc count_scan_flops {} {
  set registers 0
  set scan_flops 0
  foreach inst [[remap::block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![remap::is_register $inst] || [string match *dlclkp* $master]} continue
    incr registers
    if {[regexp {^sky130_fd_sc_hd__s(e)?df} $master]} {
      incr scan_flops
    }
  }
  return [list $registers $scan_flops]
}

lassign [count_scan_flops] registers scan_before
scan_replace
lassign [count_scan_flops] registers scan_after
puts "scan: $scan_after scan flops of $registers registers, $scan_before before"
