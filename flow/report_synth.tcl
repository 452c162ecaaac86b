read_db $::env(FLOW_RESULTS)/1_synth.odb

set cells 0
set macros 0
set registers 0
set clock_gates 0
set cell_area 0.0
set units [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  switch -glob [$master getName] {
    sky130_fd_sc_hd__sdlclkp* {incr clock_gates}
    sky130_fd_sc_hd__df* -
    sky130_fd_sc_hd__sdf* -
    sky130_fd_sc_hd__edf* {incr registers}
  }
}
puts "synthesis: $cells standard cells ($registers registers, $clock_gates clock gates), $macros macros"
puts [format "synthesis: standard-cell area %.0f um2" $cell_area]
