# Route guides of the core clock tree's own nets on met3 and met4, sourced
# before detailed routing (decap.tcl).
#
# The tree's stage lengths assume met3 and met4 (physical design description,
# Clock trees), and the global router is given that range for clock nets
# (global_route.tcl), but it does not hold a net to it: in B0 of run r12 it
# guided the level-two net clock_level2_00_1_0_output over 856 um of met1,
# with met3 on the same rows at 20 to 50% of its capacity, and the three
# level-three inputs on that net read 0.595 ns at ss_100C_1v60 (limit 0.5).
# Each trunk and level net whose guides run a met1 or met2 wire over more
# than ten gcells (69 um) gets new guides: a met3 run along the driver's gcell row
# across all its pins, a met4 run along each pin's gcell column to that row,
# and the via stack from each pin's layer at the pin's gcell. Each run is
# three gcells wide, so that detailed routing has room beside full tracks.

source $::env(FLOW_SETUP_TCL)

namespace eval tree_guides {}

# gcell size in database units, from the grid's first two x lines
proc tree_guides::tile {} {
  set xs [[[remap::block] getGCellGrid] getGridX]
  return [expr {[lindex $xs 1] - [lindex $xs 0]}]
}

# length in gcells of the longest met1 or met2 wire guide of a net
proc tree_guides::low_run {net tile} {
  set longest 0
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {$layer ni {met1 met2} || [[$guide getViaLayer] getName] ne $layer} continue
    set box [$guide getBox]
    set run [expr {max([$box dx], [$box dy]) / $tile}]
    set longest [expr {max($longest, $run)}]
  }
  return $longest
}

# gcell column and row of an instance pin's centre, and the gcells that its
# shapes reach: x y x0 y0 x1 y1
proc tree_guides::pin_cell {iterm tile} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2 / $tile}] [expr {([$box yMin] + [$box yMax]) / 2 / $tile}] \
            [expr {[$box xMin] / $tile}] [expr {[$box yMin] / $tile}] [expr {[$box xMax] / $tile}] [expr {[$box yMax] / $tile}]]
}

proc tree_guides::guide {net layer via x0 y0 x1 y1 tile {term 0}} {
  set tech [[ord::get_db] getTech]
  set box [odb::Rect]
  $box init [expr {$x0 * $tile}] [expr {$y0 * $tile}] [expr {($x1 + 1) * $tile}] [expr {($y1 + 1) * $tile}]
  set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] $box 0]
  if {$term} {
    $guide setIsConnectedToTerm 1
  }
}

# new guides for one net: a met3 row through the driver's gcell, a met4
# column at each pin, a via stack at each pin
proc tree_guides::rebuild {net tile} {
  set driver ""
  set cells {}
  foreach iterm [$net getITerms] {
    set cell [tree_guides::pin_cell $iterm $tile]
    lassign $cell x y
    lappend cells $cell
    if {[$iterm isOutputSignal]} {
      set driver [list $x $y]
    }
  }
  if {$driver eq "" || [llength $cells] < 2} {
    error "tree guides: [$net getName] has no driver or no load"
  }
  lassign $driver - row
  set xs [lmap cell $cells {lindex $cell 0}]
  set west [tcl::mathfunc::min {*}$xs]
  set east [tcl::mathfunc::max {*}$xs]
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  tree_guides::guide $net met3 met3 $west [expr {$row - 1}] $east [expr {$row + 1}] $tile
  foreach cell $cells {
    lassign $cell x y x0 y0 x1 y1
    tree_guides::guide $net li1 met1 $x0 $y0 $x1 $y1 $tile 1
    tree_guides::guide $net met1 met2 $x0 $y0 $x1 $y1 $tile
    tree_guides::guide $net met2 met3 $x0 $y0 $x1 $y1 $tile
    tree_guides::guide $net met3 met4 $x0 $y0 $x1 $y1 $tile
    tree_guides::guide $net met3 met4 $x $row $x $row $tile
    if {$y != $row} {
      tree_guides::guide $net met4 met4 [expr {$x - 1}] [expr {min($y, $row)}] [expr {$x + 1}] [expr {max($y, $row)}] $tile
    }
  }
}

# pins of a net whose gcell no guide of the net covers, each with its
# gcell
proc tree_guides::unguided_pins {net tile} {
  set open {}
  foreach iterm [$net getITerms] {
    lassign [tree_guides::pin_cell $iterm $tile] x y
    set covered 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {$x >= [$box xMin] / $tile && $x < [$box xMax] / $tile && $y >= [$box yMin] / $tile && $y < [$box yMax] / $tile} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend open "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] ($x $y)"
    }
  }
  return $open
}

# The nets guided again here keep those guides through the rest of the
# routing stage. Each incremental global route of the post-route repair and
# the antenna rounds (eco.tcl, antennas_route.tcl), in the same session,
# writes guides of its own for them, whether it routed them again or not, and
# this gives them back. In B0 of run r16, with four nets guided again here,
# the repair's detailed route stopped on the incremental guides of two of
# them, neither of which the repair had routed again (DRT-0218, guide not
# connected to design); B0 of run r15, with one, did not.
proc tree_guides::restore {label} {
  if {![info exists ::tree_guides::rebuilt_nets]} {
    error "tree guides: the nets guided again before detailed routing are not known in this session"
  }
  set tile [tree_guides::tile]
  foreach name $::tree_guides::rebuilt_nets {
    set net [[remap::block] findNet $name]
    if {$net eq "NULL"} {
      error "tree guides: net $name is gone"
    }
    set open [tree_guides::unguided_pins $net $tile]
    puts "tree guides, $label: $name had [llength [$net getGuides]] guides, [llength $open] pins in no guide's gcell: $open"
    tree_guides::rebuild $net $tile
  }
  puts "tree guides, $label: [llength $::tree_guides::rebuilt_nets] trunk and level nets guided again on met3 and met4"
}

# The names of the nets guided again are kept for tree_guides::restore.
set tile [tree_guides::tile]
set rebuilt {}
set ::tree_guides::rebuilt_nets {}
foreach net [[remap::block] getNets] {
  if {![regexp {^clock_(trunk|level)[0-9_]*_output$} [$net getName]]} continue
  set run [tree_guides::low_run $net $tile]
  if {$run > 10} {
    tree_guides::rebuild $net $tile
    lappend rebuilt "[$net getName] ($run gcells)"
    lappend ::tree_guides::rebuilt_nets [$net getName]
  }
}
puts "tree guides: [llength $rebuilt] trunk and level nets guided again on met3 and met4: $rebuilt"
