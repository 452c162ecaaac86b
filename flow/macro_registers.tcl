source $::env(FLOW_SETUP_TCL)

# Places the registers that drive or capture a macro pin directly next to that
# pin, before global placement, and fixes them there: address and select
# registers within reach of their pin group, data registers within reach of
# their data pins. Each keeps up to three spare sites on both sides, which its
# neighbour may share, so that repair can resize it in place.

# ORFS sources this file inside a procedure, so the tables that the
# procedures below share are declared global
global segments occupied reserved site_width row_height pin_offsets
set block [remap::block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# row segments by y and occupied sites by row
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set occupied {}
set reserved {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site_width} {
    dict set occupied [$box yMin] [expr {$x / $site_width}] 1
  }
}

# pin box inside a cell in each orientation
proc pin_offset {master pin_name orient} {
  upvar #0 pin_offsets pin_offsets
  set key [list [$master getName] $pin_name $orient]
  if {![info exists pin_offsets($key)]} {
    set pin_offsets($key) [cell_pin_offset $master $pin_name $orient]
  }
  return $pin_offsets($key)
}

proc cell_pin_offset {master pin_name orient} {
  set box [[$master findMTerm $pin_name] getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set width [$master getWidth]
  set height [$master getHeight]
  if {$orient in {MY R180}} {
    lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
  }
  if {$orient in {MX R180}} {
    lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
  }
  return [list $x0 $y0 $x1 $y1]
}

# Sets the register, fixed, at the free row position whose pin lies nearest to
# the farthest of the target pin boxes, and returns that distance in microns.
# Where three spare sites keep it out of reach, it takes fewer.
proc place_register {register register_pin targets reach} {
  foreach spare {3 1 0} {
    set found [find_position $register $register_pin $targets $spare]
    if {[remap::microns [lindex $found 0]] <= $reach} break
  }
  lassign $found distance x y orient
  $register setOrient $orient
  $register setLocation $x $y
  $register setPlacementStatus FIRM
  set sites [expr {[[$register getMaster] getWidth] / $::site_width}]
  for {set site 0} {$site < $sites} {incr site} {
    dict set ::occupied $y [expr {$x / $::site_width + $site}] 1
  }
  for {set site -$spare} {$site < $sites + $spare} {incr site} {
    dict set ::reserved $y [expr {$x / $::site_width + $site}] 1
  }
  return [remap::microns $distance]
}

# best free row position for a register with spare sites on both sides:
# distance, x, y and orientation
proc find_position {register register_pin targets spare} {
  upvar #0 segments segments occupied occupied reserved reserved site_width site_width row_height row_height
  set master [$register getMaster]
  set sites [expr {[$master getWidth] / $site_width}]
  set target_x 0
  set target_y 0
  foreach target $targets {
    lassign $target x0 y0 x1 y1
    set target_x [expr {$target_x + ($x0 + $x1) / 2 / [llength $targets]}]
    set target_y [expr {$target_y + ($y0 + $y1) / 2 / [llength $targets]}]
  }
  set best {}
  foreach y [dict keys $segments] {
    if {abs($y + $row_height / 2 - $target_y) > 8 * $row_height} continue
    foreach segment [dict get $segments $y] {
      lassign $segment x_min x_max row_orient
      set orients [expr {$row_orient eq "R0" ? {R0 MY} : {MX R180}}]
      set first [expr {max($x_min + $spare * $site_width, $target_x - 40 * $site_width)}]
      set last [expr {min($x_max - [$master getWidth] - $spare * $site_width, $target_x + 40 * $site_width)}]
      set first [expr {$x_min + (($first - $x_min + $site_width - 1) / $site_width) * $site_width}]
      for {set x $first} {$x <= $last} {incr x $site_width} {
        set free 1
        for {set site -$spare} {$site < $sites + $spare} {incr site} {
          set index [expr {$x / $site_width + $site}]
          set inside [expr {$site >= 0 && $site < $sites}]
          if {[dict exists $occupied $y $index] || ($inside && [dict exists $reserved $y $index])} {
            set free 0
            break
          }
        }
        if {!$free} continue
        foreach orient $orients {
          lassign [pin_offset $master $register_pin $orient] pin_x0 pin_y0 pin_x1 pin_y1
          set pin_box [list [expr {$x + $pin_x0}] [expr {$y + $pin_y0}] [expr {$x + $pin_x1}] [expr {$y + $pin_y1}]]
          set distance 0
          foreach target $targets {
            set distance [expr {max($distance, [remap::box_gap $pin_box $target])}]
          }
          if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $x $y $orient]
          }
        }
      }
    }
  }
  if {![llength $best]} {
    error "no free row position near [$register getName]"
  }
  return $best
}

# register pin that meets the macro pin's net
proc register_pin {register net} {
  foreach iterm [$register getITerms] {
    if {[$iterm getNet] eq $net} {
      return [[$iterm getMTerm] getName]
    }
  }
}

# address and select pins first, since their reach is the shorter
set groups [list \
  {addr* csb* web* wmask*} $remap::address_reach \
  {din* dout*} $remap::data_reach]
set worst {}
set owners {}
foreach {patterns reach} $groups {
  set placed 0
  set longest 0.0
  foreach macro [remap::macros] {
    # macro pins of each register, since one register may drive several
    set register_pins {}
    foreach pattern $patterns {
      foreach pair [remap::pin_registers $macro $pattern] {
        lassign $pair pin_name register
        if {[dict exists $owners $register] && [dict get $owners $register] ne $macro} {
          puts "macro registers: [$register getName] also drives [$macro getName]/$pin_name, so it can sit next to one macro only"
        }
        if {[$register getPlacementStatus] eq "FIRM"} continue
        dict set owners $register $macro
        dict lappend register_pins $register $pin_name
      }
    }
    dict for {register pin_names} $register_pins {
      set targets {}
      foreach pin_name $pin_names {
        lappend targets [remap::pin_box $macro $pin_name]
      }
      set net [[$macro findITerm [lindex $pin_names 0]] getNet]
      set distance [place_register $register [register_pin $register $net] $targets $reach]
      set longest [expr {max($longest, $distance)}]
      incr placed
      if {$distance > $reach} {
        lappend worst [format "%s to %s/%s: %.1f um" [$register getName] [$macro getName] $pin_names $distance]
      }
    }
  }
  puts [format "macro registers: %d registers at pins %s, farthest %.1f um (reach %.0f um)" \
    $placed $patterns $longest $reach]
}
if {[llength $worst]} {
  error "macro registers out of reach:\n[join $worst \n]"
}
