# late arrival of a clock's rising edge at a pin, in ns
proc clock_arrival {pin {clock core_clk}} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\S+ \\S+ \\S+ $clock \\^ \\(clock prop\\)" [$path tag]]} {
      set time [expr {[$path arrival] * 1e9}]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
  }
  $paths finish
  return $latest
}

# clock gate or tap buffer (of either tree) at the head of a register's leaf
# tree
proc leaf_head {pin} {
  while 1 {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {$driver eq ""} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    if {[string match *lclkp* [get_property $cell ref_name]] || [string match clock_tap_* [get_full_name $cell]] || [string match clock_video_tap_* [get_full_name $cell]]} {
      return $cell
    }
    set pin [get_pins -of_objects $cell -filter "direction==input"]
  }
}

# The leaf trees under the clock gates and taps differ in depth and wire,
# so the early ones get delay cells at their head, up to the latest register
# less the skew allowed. Delay cells, not stronger drive, set the
# difference, because the latest leaves already run at the shortest
# practical latency. The video tree is balanced the same way: its taps
# within 250 um of the south edge hang on a buffer of their own, and in A0
# of run r11 the video reset synchronizer's clock came 0.61 ns ahead of the
# mean of the video clock's port registers at ss_100C_1v60 (limit 0.5 ns).
proc balance_leaf_trees {target_skew {clock core_clk}} {
  # delays at ss_100C_1v60 into a light load, in ns
  set delay_cells {
    sky130_fd_sc_hd__clkdlybuf4s50_1 0.80
    sky130_fd_sc_hd__clkdlybuf4s25_1 0.48
    sky130_fd_sc_hd__clkdlybuf4s15_1 0.33
    sky130_fd_sc_hd__clkbuf_2 0.19
  }
  sta::worst_slack_cmd max
  set heads {}
  set latest 0.0
  foreach pin [all_registers -clock_pins] {
    if {[string match *lclkp* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set time [clock_arrival $pin $clock]
    if {$time eq ""} continue
    set head [leaf_head $pin]
    if {$head eq ""} continue
    set name [get_full_name $head]
    if {![dict exists $heads $name]} {
      dict set heads $name [list $head $time $time]
    }
    lassign [dict get $heads $name] - early late
    dict set heads $name [list $head [expr {min($early, $time)}] [expr {max($late, $time)}]]
    set latest [expr {max($latest, $time)}]
  }
  set padded 0
  dict for {name entry} $heads {
    lassign $entry head early late
    set pad [expr {min($latest - $target_skew - $early, $latest - $late)}]
    if {$pad < 0.1} continue
    foreach pin [get_pins -of_objects $head -filter "direction==input"] {
      if {[get_property $pin lib_pin_name] in {CLK A}} {
        set head_pin $pin
      }
    }
    set box [[sta::sta_to_db_inst $head] getBBox]
    set location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
    foreach {cell delay} $delay_cells {
      while {$pad >= $delay} {
        insert_buffer -buffer_cell $cell -load_pins [list $head_pin] -location $location \
          -buffer_name clock_pad -net_name clock_pad_output
        set pad [expr {$pad - $delay}]
      }
    }
    incr padded
  }
  return [format "latest %.3f ns, %d of %d leaf trees padded" $latest $padded [dict size $heads]]
}
