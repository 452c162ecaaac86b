# Runs the post-route repair's placement of new delay cells at macro address
# and select pins (flow/macro_pin_delay_cells.tcl, or the script named by
# DELAY_CELL_SCRIPT) on a placed database. The source is the floorplan
# check's fault database, with a delay cell 40 um from bank 5's addr1[0] pin
# between the pin and its register (tests/faults/far_delay_cell.tcl). Every
# other cell counts as old, as in the repair, and the cells are legalized as
# the repair does, with the old ones locked. The cell must end beside its
# register with a clear margin of the reach left, and the floorplan check
# must pass on the result, which the Makefile's check-floorplan-delay-cell
# target runs.
source flow/setup.tcl
set script flow/macro_pin_delay_cells.tcl
if {[info exists ::env(DELAY_CELL_SCRIPT)]} {
  set script $::env(DELAY_CELL_SCRIPT)
}
source $script

read_db $::env(SOURCE_DB)
set block [remap::block]
set cell [$block findInst fault_delay_cell]
if {$cell eq "NULL"} {
  error "no fault_delay_cell in $::env(SOURCE_DB)"
}
set masters {}
foreach inst [$block getInsts] {
  if {$inst ne $cell} {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
}
set input [[$cell findITerm A] getNet]
foreach iterm [$input getITerms] {
  if {[$iterm getIoType] eq "OUTPUT"} {
    set register [$iterm getInst]
    set register_pin [[$iterm getMTerm] getName]
  }
}
set register_place [$register getLocation]
set before [$cell getLocation]
set moved [eco_place_macro_pin_delay_cells $masters]
if {$moved != 1} {
  error "the procedure moved $moved cells, not the one delay cell"
}
set spot [$cell getLocation]

# legalize
foreach inst [$block getInsts] {
  if {$inst ne $cell && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement
puts "delay cell moved from $before to $spot by the procedure and to [$cell getLocation] by the legalizer (database units)"

# figures
set macro [$block findInst u_tile_cache.u_bank_5.u_sram]
set pin_distance [remap::microns [remap::box_gap [remap::pin_box $cell X] [remap::pin_box $macro {addr1[0]}]]]
set wire_distance [remap::microns [remap::box_gap [remap::pin_box $register $register_pin] [remap::pin_box $cell A]]]
set cell_box [$cell getBBox]
set register_box [$register getBBox]
set register_gap [remap::microns [remap::box_gap \
  [list [$cell_box xMin] [$cell_box yMin] [$cell_box xMax] [$cell_box yMax]] \
  [list [$register_box xMin] [$register_box yMin] [$register_box xMax] [$register_box yMax]]]]
set rows [expr {abs([$cell_box yMin] - [$register_box yMin]) / ([$register_box yMax] - [$register_box yMin])}]
puts [format "delay cell output %.2f um from the macro pin (reach %.1f um), %.2f um from its register's outline and %.2f um from its output pin, %d rows apart" \
  $pin_distance $remap::address_reach $register_gap $wire_distance $rows]

# The cell must leave 2 um of the reach, so that a later legalization, such
# as the one that puts the pin registers back after repair, can shift it by
# a few sites and keep it in reach. It must stand in the register's row or
# the next one, within 5 um of the register.
set failures {}
if {[$register getLocation] ne $register_place} {
  lappend failures "the register moved from $register_place to [$register getLocation]"
}
if {$pin_distance > $remap::address_reach - 2.0} {
  lappend failures [format "the cell is %.2f um from the macro pin, over %.1f um" $pin_distance [expr {$remap::address_reach - 2.0}]]
}
if {$rows > 1} {
  lappend failures "the cell is $rows rows from its register"
}
if {$register_gap > 5.0} {
  lappend failures [format "the cell is %.2f um from its register, over 5.0 um" $register_gap]
}
if {[llength $failures]} {
  puts "FAIL  delay cell beside its register: [join $failures {, }]"
  exit 1
}
puts "pass  delay cell beside its register"
write_db $::env(TARGET_DB)
