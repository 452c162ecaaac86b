namespace eval remap {
  # outline
  variable utilization 0.43
  variable b0_utilization 0.48
  variable b0_core_sites 7371
  variable margin_x 10.12
  variable margin_y 10.88
  variable b0_limit_x 3300.0

  # bank array
  variable bank_master sky130_sram_2kbyte_1rw1r_32x512_8
  variable bank_west 150.0
  variable bank_gap 80.0
  variable bank_inset 50.0

  # SRAM top edges sit on a multiple of 6.9 um, the global router's gcell
  # grid: an edge inside a gcell blocks that whole row, and every pin along
  # the edge then overflows by one
  variable macro_grid 6.9
  variable macro_grid_offset 0.0

  # list buffer
  variable list_master sky130_sram_1kbyte_1rw1r_32x256_8
  variable list_west 330.0
  # the nets between the decoder and the north banks pass between the two
  variable list_gap 120.0

  # keep-outs
  variable halo 2.0

  # pin groups next to the macros
  variable address_reach 10.0
  variable data_reach 50.0

  # pins
  variable pin_layers {met2 met3}
}

proc remap::block {} {
  return [ord::get_db_block]
}

proc remap::microns {value} {
  return [expr {double($value) / [[remap::block] getDbUnitsPerMicron]}]
}

proc remap::dbu {value} {
  return [expr {round($value * [[remap::block] getDbUnitsPerMicron])}]
}

proc remap::macros {} {
  set found {}
  foreach inst [[remap::block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# bank index to instance, from the master and the u_bank_<b> name
proc remap::banks {} {
  variable bank_master
  set found {}
  foreach inst [remap::macros] {
    if {[[$inst getMaster] getName] ne $bank_master} continue
    if {![regexp {u_bank_([0-9]+)[./]u_sram$} [$inst getName] -> index]} {
      error "bank macro [$inst getName] does not follow the u_bank_<b> naming"
    }
    dict set found $index $inst
  }
  if {[dict size $found] != 8} {
    error "expected 8 bank macros of $bank_master, found [dict size $found]"
  }
  return $found
}

# low and high list buffer macros
proc remap::list_macros {} {
  variable list_master
  set found {}
  foreach inst [remap::macros] {
    if {[[$inst getMaster] getName] ne $list_master} continue
    if {![regexp {u_list_buffer[./]u_sram_(low|high)$} [$inst getName] -> half]} {
      error "list buffer macro [$inst getName] does not follow the u_sram_low/u_sram_high naming"
    }
    dict set found $half $inst
  }
  if {[dict size $found] != 2} {
    error "expected 2 list buffer macros of $list_master, found [dict size $found]"
  }
  return $found
}

# core box in microns: x0 y0 x1 y1
proc remap::core {} {
  set box [[remap::block] getCoreArea]
  return [list [remap::microns [$box xMin]] [remap::microns [$box yMin]] \
            [remap::microns [$box xMax]] [remap::microns [$box yMax]]]
}

proc remap::die {} {
  set box [[remap::block] getDieArea]
  return [list [remap::microns [$box xMin]] [remap::microns [$box yMin]] \
            [remap::microns [$box xMax]] [remap::microns [$box yMax]]]
}

proc remap::is_register {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  return [expr {[$master isSequential] || [regexp {^sky130_fd_sc_hd__s?e?df} [$master getName]]}]
}

# box of a placed pin, in database units: x0 y0 x1 y1
proc remap::pin_box {inst pin_name} {
  set box [[$inst findITerm $pin_name] getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# shortest distance between two boxes, in their units
proc remap::box_gap {first second} {
  lassign $first ax0 ay0 ax1 ay1
  lassign $second bx0 by0 bx1 by1
  set dx [expr {max(0, max($ax0, $bx0) - min($ax1, $bx1))}]
  set dy [expr {max(0, max($ay0, $by0) - min($ay1, $by1))}]
  return [expr {hypot($dx, $dy)}]
}

# registers that drive or load a macro pin directly, with the macro pin
proc remap::pin_registers {inst pin_pattern} {
  set found {}
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![string match $pin_pattern $pin_name]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach other [$net getITerms] {
      set register [$other getInst]
      if {$register eq $inst || ![remap::is_register $register]} continue
      lappend found [list $pin_name $register]
    }
  }
  return $found
}

# Holds or releases the nets from registers to macro address and select pins,
# so that repair puts no buffer before the pins; antenna repair needs them free.
proc remap::hold_macro_pin_nets {hold} {
  set count 0
  foreach macro [remap::macros] {
    foreach pattern {addr* csb* web*} {
      foreach entry [remap::pin_registers $macro $pattern] {
        [[$macro findITerm [lindex $entry 0]] getNet] setDoNotTouch $hold
        incr count
      }
    }
  }
  return $count
}

# Locks or frees the places of the registers at macro address and select
# pins, so that legalization after repair does not move them away from their
# pins. Repair may still resize them: a register that cannot be touched
# stops repair_design when it buffers a net that the register loads
# (RSZ-3006).
proc remap::hold_macro_pin_registers {hold} {
  set count 0
  foreach macro [remap::macros] {
    foreach pattern {addr* csb* web*} {
      foreach entry [remap::pin_registers $macro $pattern] {
        [lindex $entry 1] setPlacementStatus [expr {$hold ? "LOCKED" : "PLACED"}]
        incr count
      }
    }
  }
  return $count
}

# Orientations of the registers at macro address and select pins, by name.
# flow/macro_registers.tcl turns many of them R180 so that their outputs face
# the pins; a legalization that moves any cell near them, such as the one in
# antenna repair, sets them back to the row's own orientation.
proc remap::macro_pin_register_orients {} {
  set orients {}
  foreach macro [remap::macros] {
    foreach pattern {addr* csb* web*} {
      foreach entry [remap::pin_registers $macro $pattern] {
        set register [lindex $entry 1]
        dict set orients [$register getName] [$register getOrient]
      }
    }
  }
  return $orients
}

# Puts each macro pin register back at its recorded place and orientation
# after a repair that added cells (antenna diodes), and legalizes the other
# cells around them: the registers are locked for that legalization, and the
# new cells, which the repair may have fixed on top of a register, are freed
# for it. Returns the registers turned, the registers moved back and the
# cells that the legalization moved.
proc remap::put_back_macro_pin_registers {orients places} {
  set turned 0
  set moved 0
  set registers {}
  dict for {name orient} $orients {
    set register [[remap::block] findInst $name]
    if {$register eq "NULL"} {
      error "macro pin register $name is gone"
    }
    set place [dict get $places $name]
    if {[$register getLocation] ne $place} {
      incr moved
    } elseif {[$register getOrient] ne $orient} {
      incr turned
    }
    $register setOrient $orient
    $register setLocation {*}$place
    $register setPlacementStatus LOCKED
    lappend registers $register
  }
  set before {}
  foreach inst [[remap::block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[$inst getPlacementStatus] in {FIRM FIXED} && [$inst getMaster] eq [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]} {
      $inst setPlacementStatus PLACED
    }
    dict set before [$inst getName] [$inst getLocation]
  }
  detailed_placement
  set shifted 0
  foreach inst [[remap::block] getInsts] {
    if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] ne [$inst getLocation]} {
      incr shifted
    }
  }
  foreach register $registers {
    $register setPlacementStatus PLACED
  }
  return [list $turned $moved $shifted]
}

proc remap::macro_pin_register_places {} {
  set places {}
  dict for {name orient} [remap::macro_pin_register_orients] {
    dict set places $name [[[remap::block] findInst $name] getLocation]
  }
  return $places
}

# left edge of bank column 0..3, in microns
proc remap::bank_column_x {column} {
  variable bank_west
  variable bank_gap
  variable bank_master
  set width [remap::microns [[[ord::get_db] findMaster $bank_master] getWidth]]
  return [expr {$bank_west + $column * ($width + $bank_gap)}]
}

# middle of the gap between bank columns 1 and 2
proc remap::center_gap_x {} {
  variable bank_gap
  return [expr {[remap::bank_column_x 2] - $bank_gap / 2.0}]
}

# east end of the bank array
proc remap::bank_east_x {} {
  variable bank_master
  return [expr {[remap::bank_column_x 3] + [remap::microns [[[ord::get_db] findMaster $bank_master] getWidth]]}]
}

# top-level ports whose names match a pattern, bus bits in order
proc remap::ports {pattern} {
  set names {}
  foreach bterm [[remap::block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
      lappend names $name
    }
  }
  return [lsort -dictionary $names]
}

# B0 core width: the sites of the delivered outline, the fewest at which the
# synthesized area of release 1.0 took at most b0_utilization of the core. A
# later netlist keeps them, so that the east edge and its pins stay where the
# neighbour expects them.
proc remap::b0_core_width {site_width} {
  variable b0_core_sites
  return [expr {$b0_core_sites * $site_width}]
}

# buffers that flow/scan_chains.tcl adds with the chains
proc remap::stitching_buffers {} {
  set found {}
  foreach inst [[remap::block] getInsts] {
    if {[regexp {^(scan_chain_[0-9]+_[0-9]+_tap|scan_enable(_[0-9]+)*_buffer|scan_out_buffer_[0-9]+)$} [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Holds or releases the nets around the stitching buffers: the placer's removal
# of buffers keeps a buffer whose nets are held, and its repair leaves them alone.
proc remap::hold_stitching_nets {hold} {
  set count 0
  foreach inst [remap::stitching_buffers] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
      $net setDoNotTouch $hold
      incr count
    }
  }
  return $count
}

# nearest x on the site grid of the core
proc remap::snap_site {x} {
  lassign [remap::core] core_x0
  set site_width [remap::microns [[[lindex [[remap::block] getRows] 0] getSite] getWidth]]
  return [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
}

# bottom edge nearest the given one that puts a macro's top edge on the macro grid
proc remap::grid_bottom {bottom height} {
  variable macro_grid
  variable macro_grid_offset
  set steps [expr {round(($bottom + $height - $macro_grid_offset) / $macro_grid)}]
  return [expr {round(($steps * $macro_grid + $macro_grid_offset - $height) * 1000) / 1000.0}]
}
