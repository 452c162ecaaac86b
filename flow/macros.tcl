source $::env(FLOW_SETUP_TCL)

lassign [remap::core] core_x0 core_y0 core_x1 core_y1

proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [remap::dbu $x] [remap::dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "macro %-40s %-3s at %9.3f %9.3f" [$inst getName] $orient $x $y]
}

# bank array
# The north row holds banks 0 to 3 (bank rows 0 and 1), mirrored so that its
# read ports face the central channel like those of the south row, which holds
# banks 4 to 7. Write pins face the core edges.
set bank_height [remap::microns [[[ord::get_db] findMaster $remap::bank_master] getHeight]]
set south_y [remap::grid_bottom [expr {$core_y0 + $remap::bank_inset}] $bank_height]
set north_y [remap::grid_bottom [expr {$core_y1 - $remap::bank_inset - $bank_height}] $bank_height]
dict for {index inst} [remap::banks] {
  set column [expr {$index % 4}]
  set x [remap::snap_site [remap::bank_column_x $column]]
  if {$index < 4} {
    place_fixed $inst $x $north_y MX
  } else {
    place_fixed $inst $x $south_y R0
  }
}

# list buffer
# Both macros sit side by side in the west of the channel, write ports toward
# the axi reader and list walker at the west edge, read ports toward the
# prefetcher east of them.
set list_master [[ord::get_db] findMaster $remap::list_master]
set list_width [remap::microns [$list_master getWidth]]
set list_height [remap::microns [$list_master getHeight]]
set channel_middle [expr {($south_y + $bank_height + $north_y) / 2.0}]
set list_y [remap::grid_bottom [expr {$channel_middle - $list_height / 2.0}] $list_height]
set list_x $remap::list_west
foreach half {low high} {
  set inst [dict get [remap::list_macros] $half]
  place_fixed $inst [remap::snap_site $list_x] $list_y R0
  set list_x [expr {$list_x + $list_width + $remap::list_gap}]
}

# every macro placed
foreach inst [remap::macros] {
  if {[$inst getPlacementStatus] ne "FIRM"} {
    error "macro [$inst getName] is not in the macro plan"
  }
}
