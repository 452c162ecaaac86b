source $::env(FLOW_SETUP_TCL)

# synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [[remap::block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[remap::microns [$master getWidth]] * [remap::microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# core twice as wide as tall, on whole rows and sites
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [remap::microns [$site getWidth]]
set row_height [remap::microns [$site getHeight]]
set core_area [expr {($cell_area + $macro_area) / $remap::utilization}]
set core_height [expr {ceil(sqrt($core_area / 2.0) / $row_height) * $row_height}]
set core_width [expr {ceil(2.0 * $core_height / $site_width) * $site_width}]

set core_x0 $remap::margin_x
set core_y0 $remap::margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_x0 $core_y0 $core_x1 $core_y1]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {$core_x1 + $remap::margin_x}] [expr {$core_y1 + $remap::margin_y}]]

puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um at %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts "outline: die $::env(DIE_AREA), core $::env(CORE_AREA)"
