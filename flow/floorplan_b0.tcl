source $::env(FLOW_SETUP_TCL)

# A0's synthesized area, by the measure of flow/floorplan.tcl
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $::env(REMAP_A0_RESULTS)/1_synth.odb
set synth_block [[$synth_db getChip] getBlock]
set units [$synth_block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$synth_block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# A0's core, whose west edge, height and margins B0 keeps
set a0_db [odb::dbDatabase_create]
odb::read_db $a0_db $::env(REMAP_A0_RESULTS)/2_1_floorplan.odb
set a0_core [[[$a0_db getChip] getBlock] getCoreArea]
set core_x0 [expr {double([$a0_core xMin]) / $units}]
set core_y0 [expr {double([$a0_core yMin]) / $units}]
set core_y1 [expr {double([$a0_core yMax]) / $units}]
set a0_core_width [expr {double([$a0_core xMax] - [$a0_core xMin]) / $units}]
set core_height [expr {$core_y1 - $core_y0}]

# east edge
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [remap::microns [$site getWidth]]
set core_width [remap::b0_core_width $site_width]
set core_x1 [expr {$core_x0 + $core_width}]
if {$core_x1 + $remap::margin_x <= $remap::b0_limit_x} {
  error "b0 outline: the die ends at x = [expr {$core_x1 + $remap::margin_x}] um, inside the pin limit of $remap::b0_limit_x um"
}
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_x0 $core_y0 $core_x1 $core_y1]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {$core_x1 + $remap::margin_x}] [expr {$core_y1 + $remap::margin_y}]]

puts [format "outline: cells %.0f um2, macros %.0f um2 at synthesis, core %.2f x %.2f um (%d sites) at %.2f%%, a strip of %.2f um" \
  $cell_area $macro_area $core_width $core_height [expr {round($core_width / $site_width)}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] [expr {$a0_core_width - $core_width}]]
puts "outline: die $::env(DIE_AREA), core $::env(CORE_AREA)"

# The netlist arrives with A0's chains. The placer removes every buffer before
# it starts, so the nets around the stitching buffers are held until global
# placement has put them in place. Held instances would stop its repair.
puts "b0: [remap::hold_stitching_nets 1] nets around stitching buffers held until global placement"
