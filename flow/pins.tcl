source $::env(FLOW_SETUP_TCL)

lassign [remap::core] core_x0 core_y0 core_x1 core_y1
set band_y [expr {($core_y0 + $core_y1) / 2.0}]

# Places a row of pins along one die edge, centered on a point, on the layer's
# routing tracks: edge is west, east, north or south.
proc place_pin_row {names edge center pitch} {
  lassign [remap::die] die_x0 die_y0 die_x1 die_y1
  if {$edge in {west east}} {
    set layer met3
    set size {2.0 0.30}
    set track_offset 0.34
    set track_pitch 0.68
  } else {
    set layer met2
    set size {0.28 2.0}
    set track_offset 0.23
    set track_pitch 0.46
  }
  set first [expr {$center - $pitch * ([llength $names] - 1) / 2.0}]
  set index 0
  foreach name $names {
    set along [expr {$first + $index * $pitch}]
    set along [expr {$track_offset + round(($along - $track_offset) / $track_pitch) * $track_pitch}]
    switch $edge {
      west {set location [list $die_x0 $along]}
      east {set location [list $die_x1 $along]}
      south {set location [list $along $die_y0]}
      north {set location [list $along $die_y1]}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# west: axi read master, facing the axi reader
set axi_pins [concat [remap::ports m_axi_ar*] [remap::ports m_axi_r*]]
place_pin_row $axi_pins west $band_y 2.72

# north: command link over the centre gap of the north row
place_pin_row [remap::ports cmd_*] north [remap::center_gap_x] 1.84

# south: core clock, reset and test pins at the centre gap of the south row,
# with the clock in the middle where the core tree starts
set scan_inputs [remap::ports scan_in*]
set scan_outputs [remap::ports scan_out*]
set south_pins [concat $scan_inputs {scan_en core_rst_n core_clk test_mode} $scan_outputs]
place_pin_row $south_pins south [remap::center_gap_x] 2.76

# south: video clock and reset east of the last bank
set video_x [expr {([remap::bank_east_x] + $remap::b0_limit_x) / 2.0}]
place_pin_row {video_rst_n video_clk} south $video_x 2.76

# east: output stream
place_pin_row [remap::ports out_*] east $band_y 2.72

# every signal pin placed
foreach bterm [[remap::block] getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pin [$bterm getName] has no place in the pin plan"
  }
}
