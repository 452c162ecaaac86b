# Sourced by the post-route repair (eco.tcl), after flow/setup.tcl, and by
# the test of this procedure on the placed database
# (tests/macro_pin_delay_cell.tcl).

# A delay cell that the hold repair puts between a macro address or select
# pin and its register must stay within reach of the pin, as the register
# does (Remap engine architecture, Read pipeline: "each group gets its own
# register and driver within about 10 um"). The resizer places such a cell
# by its own estimate: in B0 of run r12 one stood 24.0 um from its pin. Only
# cells that are new since the masters were taken are moved. Returns their
# number.
proc eco_place_macro_pin_delay_cells {masters} {
  set count 0
  foreach macro [remap::macros] {
    foreach iterm [$macro getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      if {![regexp {^(addr|csb|web)} $pin_name]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      # new cells back from the pin to the first cell that is not new
      set cells {}
      set register ""
      while {$net ne "NULL" && [llength $cells] < 4} {
        set driver ""
        foreach other [$net getITerms] {
          if {[$other getIoType] eq "OUTPUT"} {
            set driver [$other getInst]
          }
        }
        if {$driver eq ""} break
        if {[dict exists $masters [$driver getName]]} {
          if {[remap::is_register $driver]} {
            set register $driver
          }
          break
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} break
        lappend cells $driver
        set net [$input getNet]
      }
      if {$register eq "" || $cells eq {}} continue
      set pending $cells
      foreach cell $cells {
        lassign [eco_delay_cell_spot $cell $register $net $iterm $pending] x y orient
        $cell setOrient $orient
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        set pending [lrange $pending 1 end]
        incr count
      }
    }
  }
  return $count
}

# The cell goes to the free run of sites, in the register's row or the row
# above or below and within the reach beyond either end of the register,
# where its output lies nearest the macro pin, and of such runs to the one
# nearest the register's output. That puts it beside the register on the
# pin's side, and the legalizer that follows need not move it. Where those
# rows leave the output less than 2 um inside the reach, rows up to three
# away are searched too. The cell takes its row's orientation, because the
# legalizer turns every cell back to it. Without a free run it starts at the
# register's place, and the legalizer finds it room. Cells that are still to
# be placed (pending) take no sites. Returns x, y and orientation.
proc eco_delay_cell_spot {cell register register_net macro_iterm pending} {
  set block [remap::block]
  foreach other [$register getITerms] {
    if {[$other getNet] eq $register_net} {
      set output [remap::pin_box $register [[$other getMTerm] getName]]
    }
  }
  set pin [remap::pin_box [$macro_iterm getInst] [[$macro_iterm getMTerm] getName]]
  foreach other [$cell getITerms] {
    if {[$other getIoType] eq "OUTPUT"} {
      set cell_output [[$other getMTerm] getName]
    }
  }
  set width [[$cell getMaster] getWidth]
  set reach [remap::dbu $remap::address_reach]
  set box [$register getBBox]
  set low [expr {[$box xMin] - $reach}]
  set high [expr {[$box xMax] + $reach}]
  set height [expr {[$box yMax] - [$box yMin]}]

  # cells in the seven rows
  set taken {}
  foreach inst [$block getInsts] {
    if {$inst in $pending || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set other [$inst getBBox]
    if {[$other xMax] <= $low || [$other xMin] >= $high} continue
    if {[$other yMax] <= [$box yMin] - 3 * $height || [$other yMin] >= [$box yMax] + 3 * $height} continue
    lappend taken [list [$other xMin] [$other yMin] [$other xMax] [$other yMax]]
  }

  set best [list {*}[$register getLocation] [$cell getOrient]]
  set best_distance ""
  foreach span {1 3} {
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {abs([$row_box yMin] - [$box yMin]) > $span * $height} continue
      set site [[$row getSite] getWidth]
      set first [expr {max([$row_box xMin], $low)}]
      set first [expr {[$row_box xMin] + ($first - [$row_box xMin] + $site - 1) / $site * $site}]
      set last [expr {min([$row_box xMax], $high) - $width}]
      for {set x $first} {$x <= $last} {incr x $site} {
        set free 1
        foreach other $taken {
          lassign $other x0 y0 x1 y1
          if {$x1 > $x && $x0 < $x + $width && $y1 > [$row_box yMin] && $y0 < [$row_box yMax]} {
            set free 0
            break
          }
        }
        if {!$free} continue
        $cell setOrient [$row getOrient]
        $cell setLocation $x [$row_box yMin]
        set distance [remap::box_gap [remap::pin_box $cell $cell_output] $pin]
        set wire [remap::box_gap $output [remap::pin_box $cell A]]
        if {$best_distance eq "" || $distance < $best_distance || ($distance == $best_distance && $wire < $best_wire)} {
          set best [list $x [$row_box yMin] [$row getOrient]]
          set best_distance $distance
          set best_wire $wire
        }
      }
    }
    if {$best_distance ne "" && $best_distance <= $reach - [remap::dbu 2.0]} break
  }
  return $best
}
