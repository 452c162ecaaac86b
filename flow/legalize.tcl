source $::env(FLOW_SETUP_TCL)

# conb_1 abutting o21ai_0 or and3_1 breaks npc.2, so tie cells keep a site
# clear on each side
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# A macro pin register that repair grew into a tap, another fixed register or
# past the end of its row is released, so that legalization moves it the
# least distance.
set block [remap::block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_sites {}
foreach row [$block getRows] {
  set box [$row getBBox]
  for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site_width} {
    dict set row_sites "[$box yMin],[expr {$x / $site_width}]" 1
  }
}
set fixed_sites {}
set registers {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED} || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site_width} {
    dict incr fixed_sites "[$box yMin],[expr {$x / $site_width}]"
  }
  if {[remap::is_register $inst]} {
    lappend registers $inst
  }
}
set released 0
foreach inst $registers {
  set box [$inst getBBox]
  for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site_width} {
    set site "[$box yMin],[expr {$x / $site_width}]"
    if {[dict get $fixed_sites $site] > 1 || ![dict exists $row_sites $site]} {
      $inst setPlacementStatus PLACED
      incr released
      break
    }
  }
}
puts "legalize: $released of [llength $registers] macro pin registers released after resizing"

# supplies of the buffers that placement and repair added
global_connect
