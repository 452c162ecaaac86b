# Runs the post-route repair's placement of new delay cells at macro address
# and select pins (flow/macro_pin_delay_cells.tcl) on a placed database. The
# source is the floorplan check's fault database, with a delay cell 40 um
# from bank 5's addr1[0] pin between the pin and its register
# (tests/faults/far_delay_cell.tcl). Every other cell counts as old, as in
# the repair. The procedure sets the new cell at its register, and the cells
# are legalized as the repair does, with the old ones locked. The floorplan
# check must pass on the result, which the Makefile's
# check-floorplan-delay-cell target runs.
source flow/setup.tcl
source flow/macro_pin_delay_cells.tcl

read_db $::env(SOURCE_DB)
set cell [[remap::block] findInst fault_delay_cell]
if {$cell eq "NULL"} {
  error "no fault_delay_cell in $::env(SOURCE_DB)"
}
set masters {}
foreach inst [[remap::block] getInsts] {
  if {$inst ne $cell} {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
}
set before [$cell getLocation]
set moved [eco_place_macro_pin_delay_cells $masters]
if {$moved != 1} {
  error "the procedure moved $moved cells, not the one delay cell"
}
foreach inst [[remap::block] getInsts] {
  if {$inst ne $cell && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst [[remap::block] getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement
puts "delay cell moved from $before to [$cell getLocation] (database units)"
write_db $::env(TARGET_DB)
