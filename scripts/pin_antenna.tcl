set pin_metal_layers {met1 met2 met3 met4}
set pin_cut_layers {mcon via via2 via3}

# gate and diffusion areas of the kit's cell pins, keyed master/pin
proc cell_antenna_areas {path} {
  set areas {gate {} diff {}}
  set channel [open $path r]
  while {[gets $channel line] >= 0} {
    if {[regexp {^MACRO (\S+)} $line -> master]} continue
    if {[regexp {^  PIN (\S+)} $line -> pin]} continue
    if {[regexp {ANTENNAGATEAREA\s+(\S+)\s*;} $line -> area]} {
      dict set areas gate $master/$pin $area
    }
    if {[regexp {ANTENNADIFFAREA\s+(\S+)\s*;} $line -> area]} {
      dict set areas diff $master/$pin $area
    }
  }
  close $channel
  if {![dict size [dict get $areas gate]] || ![dict size [dict get $areas diff]]} {
    error "no antenna areas in $path"
  }
  return $areas
}

# metal thickness of each routing layer of the tech LEF, um
proc layer_thickness {path} {
  set thickness {}
  set channel [open $path r]
  while {[gets $channel line] >= 0} {
    regexp {^LAYER (\S+)} $line -> layer
    if {[regexp {^\s+THICKNESS\s+(\S+)\s*;} $line -> value]} {
      dict set thickness $layer $value
    }
  }
  close $channel
  return $thickness
}

# area and outline length of the union of rectangles {x0 y0 x1 y1}, dbu
# The union is cut into rectangles that do not overlap. Its outline is their
# outlines less every edge that two of them share.
proc union_area {rects} {
  set union [odb::newSetFromRect {*}[lindex $rects 0]]
  foreach rect [lrange $rects 1 end] {
    set part [odb::newSetFromRect {*}$rect]
    set merged [odb::orSet $union $part]
    odb::destroySet $union
    odb::destroySet $part
    set union $merged
  }
  set pieces [lmap piece [odb::getRectangles $union] {
    list [$piece xMin] [$piece yMin] [$piece xMax] [$piece yMax]
  }]
  odb::destroySet $union

  set area 0
  set outline 0
  foreach piece $pieces {
    lassign $piece x0 y0 x1 y1
    incr area [expr {($x1 - $x0) * ($y1 - $y0)}]
    incr outline [expr {2 * ($x1 - $x0 + $y1 - $y0)}]
  }
  foreach first $pieces {
    lassign $first ax0 ay0 ax1 ay1
    foreach second $pieces {
      lassign $second bx0 by0 bx1 by1
      if {$ax1 == $bx0} {
        incr outline [expr {-2 * max(0, min($ay1, $by1) - max($ay0, $by0))}]
      }
      if {$ay1 == $by0} {
        incr outline [expr {-2 * max(0, min($ax1, $bx1) - max($ax0, $bx0))}]
      }
    }
  }
  return [list $area $outline]
}

# the one shape of a signal pin, which the pin file and the antenna figures assume
proc pin_shape {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    error "pin [$bterm getName] has [llength $boxes] shapes, exactly one is expected"
  }
  return [lindex $boxes 0]
}

# wire, via and pin shapes of one signal pin's net, as layer -> rectangles
proc pin_net_shapes {bterm} {
  set net [$bterm getNet]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "pin [$bterm getName]: net [$net getName] is not routed"
  }
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        dict lappend shapes [[$shape getTechLayer] getName] \
          [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
        if {[$via isViaRotated]} {
          error "pin [$bterm getName]: rotated via [$via getName] on net [$net getName]"
        }
      }
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        dict lappend shapes [[$box getTechLayer] getName] \
          [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    }
  }
  return $shapes
}

# Antenna figures of every signal pin, um2: the net's metal outside the pin
# shape and its side walls on met1 to met4, its cuts from mcon to via3, and
# the gate and diffusion areas of the cell pins on it.
# The pin shape is left out of the partial areas because the chip's check
# adds a pin's own geometry to them.
proc pin_antenna_areas {block cells thickness} {
  global pin_metal_layers pin_cut_layers
  set dbu [$block getDbUnitsPerMicron]
  set result {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set shapes [pin_net_shapes $bterm]
    set box [pin_shape $bterm]
    set pin_layer [[$box getTechLayer] getName]
    set pin_rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    dict lappend shapes $pin_layer $pin_rect

    foreach layer [dict keys $shapes] {
      if {$layer ni [concat li1 $pin_metal_layers $pin_cut_layers]} {
        error "pin $name: net [[$bterm getNet] getName] has shapes on $layer"
      }
    }

    set figures {}
    foreach layer $pin_metal_layers {
      set area 0
      set outline 0
      if {[dict exists $shapes $layer]} {
        lassign [union_area [dict get $shapes $layer]] area outline
      }
      if {$layer eq $pin_layer} {
        lassign [union_area [list $pin_rect]] own_area own_outline
        set area [expr {$area - $own_area}]
        set outline [expr {$outline - $own_outline}]
      }
      if {$outline < 0} {
        error "pin $name: the net's $layer outline is shorter than the pin's own"
      }
      dict set figures metal $layer [expr {double($area) / $dbu / $dbu}]
      dict set figures side $layer [expr {double($outline) / $dbu * [dict get $thickness $layer]}]
    }
    foreach layer $pin_cut_layers {
      set area 0
      if {[dict exists $shapes $layer]} {
        set area [lindex [union_area [dict get $shapes $layer]] 0]
      }
      dict set figures cut $layer [expr {double($area) / $dbu / $dbu}]
    }

    set gate 0.0
    set diff 0.0
    foreach iterm [[$bterm getNet] getITerms] {
      set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
      if {[dict exists $cells gate $key]} {
        set gate [expr {$gate + [dict get $cells gate $key]}]
      }
      if {[dict exists $cells diff $key]} {
        set diff [expr {$diff + [dict get $cells diff $key]}]
      }
    }
    dict set figures gate $gate
    dict set figures diff $diff
    dict set result $name $figures
  }
  return $result
}

# the PIN statements of one pin's figures, in the order of the LEF syntax
proc pin_antenna_lines {figures} {
  set lines {}
  foreach {key keyword} {metal ANTENNAPARTIALMETALAREA side ANTENNAPARTIALMETALSIDEAREA cut ANTENNAPARTIALCUTAREA} {
    dict for {layer value} [dict get $figures $key] {
      lappend lines [format "    %s %.4f LAYER %s ;" $keyword $value $layer]
    }
  }
  if {[dict get $figures diff] > 0.0} {
    lappend lines [format "    ANTENNADIFFAREA %.4f ;" [dict get $figures diff]]
  }
  if {[dict get $figures gate] > 0.0} {
    lappend lines [format "    ANTENNAGATEAREA %.4f ;" [dict get $figures gate]]
  }
  return $lines
}
