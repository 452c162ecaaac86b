# usage: PINS_A0_DB=A0.odb PINS_B0_DB=B0.odb openroad -exit scripts/compare_pins.tcl
# West, north and south pins of B0 must equal A0's in layer and shape; east
# pins keep their layer, shape, heights and order on B0's east edge.
set failures 0
proc judge {ok message} {
  global failures
  if {$ok} {
    puts "PASS  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

foreach name {PINS_A0_DB PINS_B0_DB} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "FAIL  $name names no readable database"
    exit 1
  }
}

proc load_block {path} {
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    puts "FAIL  can't read $path: $message"
    exit 1
  }
  return [[$db getChip] getBlock]
}
set a0 [load_block $::env(PINS_A0_DB)]
set b0 [load_block $::env(PINS_B0_DB)]
set units [$a0 getDbUnitsPerMicron]

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# signal pins by name: each shape as layer and box, in database units
proc pin_shapes {block} {
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] {*}[box_list $box]]
      }
    }
    dict set pins [$bterm getName] [lsort $shapes]
  }
  return $pins
}
set a0_pins [pin_shapes $a0]
set b0_pins [pin_shapes $b0]

proc microns {value} {
  global units
  return [format %.3f [expr {double($value) / $units}]]
}

# outline: B0 keeps A0's west, south and north die edges
lassign [box_list [$a0 getDieArea]] a0_x0 a0_y0 a0_x1 a0_y1
lassign [box_list [$b0 getDieArea]] b0_x0 b0_y0 b0_x1 b0_y1
judge [expr {$a0_x0 == $b0_x0 && $a0_y0 == $b0_y0 && $a0_y1 == $b0_y1 && $b0_x1 < $a0_x1}] \
  "B0 die ([microns $b0_x0] [microns $b0_y0] [microns $b0_x1] [microns $b0_y1]) keeps A0's west, south and north edges and ends east at [microns $b0_x1] um, A0's at [microns $a0_x1] um"

set missing {}
foreach name [dict keys $a0_pins] {
  if {![dict exists $b0_pins $name]} {
    lappend missing $name
  }
}
foreach name [dict keys $b0_pins] {
  if {![dict exists $a0_pins $name]} {
    lappend missing $name
  }
}
judge [expr {![llength $missing]}] \
  "[dict size $a0_pins] signal pins in A0 and [dict size $b0_pins] in B0, by the same names[expr {[llength $missing] ? ": [lrange $missing 0 4] differ" : ""}]"

# edge of a pin in A0, from the die edge that its shapes touch
proc edge {shapes} {
  global a0_x0 a0_y0 a0_x1 a0_y1
  set edges {}
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    if {$x0 == $a0_x0} {lappend edges west}
    if {$x1 == $a0_x1} {lappend edges east}
    if {$y0 == $a0_y0} {lappend edges south}
    if {$y1 == $a0_y1} {lappend edges north}
  }
  set edges [lsort -unique $edges]
  return [expr {[llength $edges] == 1 ? $edges : "none"}]
}

# pin by pin
set counts {west 0 north 0 south 0 east 0}
set wrong {west 0 north 0 south 0 east 0}
set east_a0 {}
set east_b0 {}
set shift [expr {$b0_x1 - $a0_x1}]
dict for {name shapes} $a0_pins {
  if {![dict exists $b0_pins $name]} continue
  set side [edge $shapes]
  set found [dict get $b0_pins $name]
  if {$side eq "none"} {
    judge 0 "$name lies on no single die edge in A0"
    continue
  }
  dict incr counts $side
  set expected $shapes
  if {$side eq "east"} {
    set expected {}
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      lappend expected [list $layer [expr {$x0 + $shift}] $y0 [expr {$x1 + $shift}] $y1]
    }
    set expected [lsort $expected]
    lappend east_a0 [list $name [lindex $shapes 0 2]]
    lappend east_b0 [list $name [lindex $found 0 2]]
  }
  if {$found ne $expected} {
    judge 0 "$name on the $side edge: expected {$expected}, B0 has {$found}"
    dict incr wrong $side
  }
}
foreach side {west north south} {
  judge [expr {[dict get $counts $side] > 0 && [dict get $wrong $side] == 0}] \
    "[dict get $counts $side] $side pins in A0's exact layer, shape and position"
}
judge [expr {[dict get $counts east] > 0 && [dict get $wrong east] == 0}] \
  "[dict get $counts east] east pins in A0's layer, shape and height, on B0's east edge"

# east order, south to north
set order_a0 [lmap item [lsort -integer -index 1 $east_a0] {lindex $item 0}]
set order_b0 [lmap item [lsort -integer -index 1 $east_b0] {lindex $item 0}]
judge [expr {[llength $order_a0] > 0 && $order_a0 eq $order_b0}] "east pins in A0's order from south to north"

if {$failures} {
  puts "compare_pins: $failures failures"
  exit 1
}
puts "compare_pins: passed"
