source $::env(FLOW_SETUP_TCL)

# conb_1 abutting o21ai_0 or and3_1 breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ORFS sources this hook inside a procedure
global block clock_master channel_y0 channel_y1 gap_xs bank_row_east clock_inverter clock_stage_length arm_limit

set block [remap::block]
set clock_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]

proc clock_buffer {name x y input {master ""}} {
  global block clock_master
  if {$master eq ""} {
    set master $clock_master
  }
  set inst [odb::dbInst_create $block $master $name]
  set x [expr {$x - [remap::microns [$master getWidth]] / 2.0}]
  set y [expr {$y - [remap::microns [$master getHeight]] / 2.0}]
  $inst setLocation [remap::dbu $x] [remap::dbu $y]
  $inst setPlacementStatus PLACED
  if {$input ne ""} {
    [$inst findITerm A] connect $input
  }
  set output [odb::dbNet_create $block ${name}_output]
  $output setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  return $output
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list $iterm [remap::microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [remap::microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 1]}]
    set y [expr {$y + [lindex $point 2]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# macro outlines in um, {x0 y0 x1 y1} each
set ::clock_macro_boxes {}
foreach inst [remap::macros] {
  set box [$inst getBBox]
  lappend ::clock_macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {remap::microns $value}]
}

# whether a box reaches more than 2 um into a macro both ways, so that a
# group in it would lie on two sides of the macro
proc crosses_macro {x0 y0 x1 y1} {
  foreach box $::clock_macro_boxes {
    lassign $box mx0 my0 mx1 my1
    if {min($x1, $mx1) - max($x0, $mx0) > 2.0 && min($y1, $my1) - max($y0, $my0) > 2.0} {
      return 1
    }
  }
  return 0
}

# box of points ({object x y} lists): x0 y0 x1 y1
proc points_box {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# Load of a leaf group on its driver, in pF: the half perimeter of the
# group's box plus 12 um a register of wire at 2.15e-4 pF/um (met1 and met2
# with their neighbours), and 0.0018 pF a register clock pin.
proc leaf_load {points} {
  lassign [points_box $points] x0 y0 x1 y1
  return [expr {2.15e-4 * ($x1 - $x0 + $y1 - $y0 + 12.0 * [llength $points]) + 0.0018 * [llength $points]}]
}

# Splits points ({object x y} lists) in two across the longer side of their
# box, at the median, until each part holds at most size points within a box
# of at most extent um of half perimeter that crosses no macro, and, where a
# load limit is given, loads its driver with at most that many pF.
proc bisect {points size extent {load_limit 0.0}} {
  lassign [points_box $points] x0 y0 x1 y1
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  if {[llength $points] == 1 || ([llength $points] <= $size && $width + $height <= $extent
                                 && ($load_limit == 0.0 || [leaf_load $points] <= $load_limit)
                                 && ![crosses_macro $x0 $y0 $x1 $y1])} {
    return [list $points]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 $half-1] $size $extent $load_limit] \
            [bisect [lrange $sorted $half end] $size $extent $load_limit]]
}

# Registers form groups of at most 14 within 150 um, which a tap (clkbuf_16)
# drives without a tree of its own (up to about 0.09 pF, 0.12 ns of output
# transition at tt_025C_1v80). A clock gate (sdlclkp_4) has about three times
# a tap's output resistance, so its groups are also held to 0.040 pF, which
# keeps its output transition near 0.13 ns at tt_025C_1v80 and its
# registers' clock pins within the 150 ps that the specification sets there.
# Each macro clock pin is a group of its own, so that its gate stands at the
# pin.
set ::gate_load_limit 0.040
proc load_groups {points {size 14} {extent 150.0} {load_limit 0.0}} {
  set registers {}
  set groups {}
  foreach point $points {
    if {[[[[lindex $point 0] getInst] getMaster] isBlock]} {
      lappend groups [list $point]
    } else {
      lappend registers $point
    }
  }
  return [concat $groups [bisect $registers $size $extent $load_limit]]
}

# core clock sinks, with the registers behind each clock gate
set clock_net [$block findNet core_clk]
set free_sinks {}
set gates {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
    set gated_net [[$inst findITerm GCLK] getNet]
    set points {}
    foreach load [$gated_net getITerms] {
      if {[$load getInst] ne $inst} {
        lappend points [pin_point $load]
      }
    }
    lappend gates [list $inst $gated_net $points]
  } else {
    lappend free_sinks [pin_point $iterm]
  }
}

# The tree ends in loads: a clock gate for each group of gated registers and
# a tap buffer for each group of free ones, at the middle of the group, where
# the tree builder starts its leaf tree. A gate whose registers form several
# groups is cloned once for each further group.
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set loads {}
set clones 0
foreach gate $gates {
  lassign $gate inst gated_net points
  set first 1
  foreach group [load_groups $points 14 150.0 $::gate_load_limit] {
    if {$first} {
      set gate_inst $inst
      set net $gated_net
      set first 0
    } else {
      set gate_inst [odb::dbInst_create $block [$inst getMaster] [$inst getName]_$clones]
      foreach pin {GATE SCE} {
        [$gate_inst findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [$gated_net getName]_$clones]
      $net setSigType CLOCK
      [$gate_inst findITerm GCLK] connect $net
      foreach point $group {
        [lindex $point 0] disconnect
        [lindex $point 0] connect $net
      }
      incr clones
    }
    [$gate_inst findITerm CLK] disconnect
    $gate_inst swapMaster $gate_master
    lassign [centroid $group] x y
    $gate_inst setLocation [remap::dbu $x] [remap::dbu $y]
    $gate_inst setPlacementStatus PLACED
    lappend loads [list [$gate_inst findITerm CLK] $x $y $net]
  }
}

foreach point $free_sinks {
  [lindex $point 0] disconnect
}
set tap_count 0
foreach group [load_groups $free_sinks] {
  lassign [centroid $group] x y
  set tap [odb::dbInst_create $block $clock_master clock_tap_$tap_count]
  set net [odb::dbNet_create $block clock_tap_${tap_count}_output]
  $net setSigType CLOCK
  [$tap findITerm X] connect $net
  $tap setLocation [remap::dbu $x] [remap::dbu $y]
  $tap setPlacementStatus PLACED
  foreach point $group {
    [lindex $point 0] connect $net
  }
  lappend loads [list [$tap findITerm A] $x $y $net]
  incr tap_count
}

# channel between the bank rows, and the list buffer inside it
set channel_y0 0.0
set channel_y1 1e9
dict for {index bank} [remap::banks] {
  set box [$bank getBBox]
  if {[$bank getOrient] eq "R0"} {
    set channel_y0 [expr {max($channel_y0, [remap::microns [$box yMax]])}]
  } else {
    set channel_y1 [expr {min($channel_y1, [remap::microns [$box yMin]])}]
  }
}
set list_y0 1e9
set list_y1 0.0
dict for {half macro} [remap::list_macros] {
  set box [$macro getBBox]
  set list_y0 [expr {min($list_y0, [remap::microns [$box yMin]])}]
  set list_y1 [expr {max($list_y1, [remap::microns [$box yMax]])}]
}
lassign [remap::core] core_x0 core_y0 core_x1 core_y1

# middles of the gaps between the banks of a row, with the west strip
set gap_xs {}
set bank_edges {}
dict for {index bank} [remap::banks] {
  if {[$bank getOrient] eq "R0"} {
    set box [$bank getBBox]
    lappend bank_edges [list [remap::microns [$box xMin]] [remap::microns [$box xMax]]]
  }
}
set east $core_x0
foreach edges [lsort -real -index 0 $bank_edges] {
  lassign $edges west next_east
  lappend gap_xs [expr {($east + $west) / 2.0}]
  set east $next_east
}
set bank_row_east $east

# corners of the way from a point on the channel to a load: along the
# channel, then through the gap nearest the load, then along the bank row
proc path_corners {from_x from_y x y} {
  global channel_y0 channel_y1 gap_xs bank_row_east
  set entry_x $x
  if {($y < $channel_y0 || $y > $channel_y1) && $x <= $bank_row_east} {
    set best ""
    foreach gap_x $gap_xs {
      set length [expr {abs($gap_x - $from_x) + abs($x - $gap_x)}]
      if {$best eq "" || $length < $best - 1.0 || ($length < $best + 1.0 && abs($x - $gap_x) < abs($x - $entry_x))} {
        set best $length
        set entry_x $gap_x
      }
    }
  }
  return [list [list $from_x $from_y] [list $entry_x $from_y] [list $entry_x $y] [list $x $y]]
}

proc path_length {corners} {
  set total 0.0
  foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    set total [expr {$total + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  return $total
}

proc path_point {corners along} {
  foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$along <= $length} {
      set fraction [expr {$length > 0 ? $along / $length : 0.0}]
      return [list [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]]
    }
    set along [expr {$along - $length}]
  }
  return [lindex $corners end]
}

# Every stage of the tree is a clkinv_16 that drives at most 950 um of met3
# (0.29 pF with two clkinv_16 inputs), which keeps its output transition
# near 0.3 ns at ss_100C_1v60 (physical design description, Clock trees). A
# branch along a path gets one inverter at its start and one after each
# further 950 um. It returns the net at the path's end and the number of
# inverters on the way.
set clock_inverter [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_16]
set clock_stage_length 950.0
proc branch {name corners input {driven 0} {least 1}} {
  global clock_inverter clock_stage_length
  set length [path_length $corners]
  set stages [expr {max($least, int(ceil($length / $clock_stage_length - 1e-6)))}]
  set net $input
  for {set stage $driven} {$stage < $stages} {incr stage} {
    set net [clock_buffer ${name}_$stage {*}[path_point $corners [expr {$length * $stage / $stages}]] $net $clock_inverter]
  }
  return [list $net [expr {$stages - $driven}]]
}

proc drive_group {net group} {
  foreach load $group {
    [lindex $load 0] connect $net
  }
}

# trunk: the pin buffer drives north through the centre gap of the south
# row to the channel's middle, then along the channel to the core's middle,
# in two stages, so that the inverters down to the arms are even in number.
# The pin buffer joins the port only after the tree builder (post_cts.tcl):
# the flow's step before it clones every inverter that a clock reaches, once
# for each load.
set pin_box [[$block findBTerm core_clk] getBBox]
set pin_x [remap::microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set root_x [expr {($core_x0 + $core_x1) / 2.0}]
set root_y [expr {($channel_y0 + $channel_y1) / 2.0}]
set pin_net [clock_buffer clock_pin $pin_x [expr {$core_y0 + 3.0}] ""]
set ::clock_pin_buffers {clock_pin}
lassign [branch clock_trunk [list [list $pin_x [expr {$core_y0 + 3.0}]] [list $pin_x $root_y] [list $root_x $root_y]] $pin_net 1 2] \
  root_net trunk_inverters

# H-tree: from the root one level north and one south to the middle of the
# channel's bands above and below the list buffer, then two levels east and
# west along each band, to eight nodes that each serve a quarter of the
# core's width in one half of its height. Every path from the root to a
# node has the same length and the same number of inverters.
set band_offset [expr {min($root_y - ($channel_y0 + $list_y0) / 2.0, ($list_y1 + $channel_y1) / 2.0 - $root_y)}]
set quarter [expr {($core_x1 - $core_x0) / 4.0}]
set nodes {}
foreach north {0 1} {
  set band_y [expr {$root_y + ($north ? $band_offset : -$band_offset)}]
  foreach east {0 1} {
    set x2 [expr {$root_x + ($east ? $quarter : -$quarter)}]
    foreach outer {0 1} {
      set x3 [expr {$x2 + (($east == $outer) ? $quarter / 2.0 : -$quarter / 2.0)}]
      lappend nodes [dict create name $north$east$outer x $x3 y $band_y north $north quadrant $north$east]
    }
  }
}

# each load to the node of its half with the shortest way to it
set node_loads {}
foreach load $loads {
  lassign $load - x y
  set best ""
  foreach node $nodes {
    if {[dict get $node north] != ($y >= $root_y)} continue
    set length [path_length [path_corners [dict get $node x] [dict get $node y] $x $y]]
    if {$best eq "" || $length < $best} {
      set best $length
      set name [dict get $node name]
    }
  }
  dict lappend node_loads $name $load
}

# wire and input load of an arm, in pF: the bounding box of the node and
# its loads, 25 um of wire to each load, and each load's input
proc arm_load {x y points} {
  set xs [concat $x [lmap point $points {lindex $point 1}]]
  set ys [concat $y [lmap point $points {lindex $point 2}]]
  set length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 25.0 * [llength $points]}]
  return [expr {2.15e-4 * $length + 0.005 * [llength $points]}]
}

# Splits a node's loads in two across the longer side of their box until
# each part is within an arm's reach: 0.28 pF of wire and inputs, crossing
# no macro.
set arm_limit 0.28
proc arm_groups {x y points} {
  global arm_limit
  lassign [points_box $points] x0 y0 x1 y1
  if {[llength $points] == 1 || ([arm_load $x $y $points] <= $arm_limit && ![crosses_macro $x0 $y0 $x1 $y1])} {
    return [list $points]
  }
  set sorted [lsort -real -index [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [arm_groups $x $y [lrange $sorted 0 $half-1]] [arm_groups $x $y [lrange $sorted $half end]]]
}

# Below each node, an arm buffer (clkbuf_16, a fifth of an inverter's
# input load) at the node drives each group of loads up to 1,100 um away
# (0.24 pF of wire). A further group gets two inverters in its arm, at the
# node and half way, which is faster than two buffers. The last level of the
# H-tree drives at most 0.19 pF of arm inputs on each wire, so a node with
# more gets parallel wires from the level above, and a level-two wire drives
# at most three of those.
set arm_reach 1100.0
set node_groups {}
set node_drivers {}
set quadrant_drivers {}
foreach node $nodes {
  set name [dict get $node name]
  set groups {}
  set input_load 0.0
  if {[dict exists $node_loads $name]} {
    foreach group [arm_groups [dict get $node x] [dict get $node y] [dict get $node_loads $name]] {
      set length [path_length [path_corners [dict get $node x] [dict get $node y] {*}[centroid $group]]]
      lappend groups [list $group $length]
      set input_load [expr {$input_load + ($length > $arm_reach ? 0.041 : 0.008)}]
    }
  }
  dict set node_groups $name $groups
  dict set node_drivers $name [expr {max(1, int(ceil($input_load / 0.19)))}]
  dict incr quadrant_drivers [dict get $node quadrant] [dict get $node_drivers $name]
}

lassign [branch clock_level1_0 [list [list $root_x $root_y] [list $root_x [expr {$root_y - $band_offset}]]] $root_net] south_net level1_inverters
lassign [branch clock_level1_1 [list [list $root_x $root_y] [list $root_x [expr {$root_y + $band_offset}]]] $root_net] north_net
set level2_nets {}
dict for {quadrant count} $quadrant_drivers {
  lassign [split $quadrant ""] north east
  set band_y [expr {$root_y + ($north ? $band_offset : -$band_offset)}]
  set x2 [expr {$root_x + ($east ? $quarter : -$quarter)}]
  set nets {}
  for {set index 0} {$index < int(ceil($count / 3.0))} {incr index} {
    lassign [branch clock_level2_${quadrant}_$index [list [list $root_x $band_y] [list $x2 $band_y]] \
      [expr {$north ? $north_net : $south_net}]] net level2_inverters
    lappend nets $net
  }
  dict set level2_nets $quadrant $nets
}

set arm_count 0
set repeater_count 0
set node_arms {}
set level2_index {}
foreach node $nodes {
  set name [dict get $node name]
  set quadrant [dict get $node quadrant]
  set x [dict get $node x]
  set y [dict get $node y]
  set parent_x [expr {$root_x + ([string index $quadrant 1] ? $quarter : -$quarter)}]
  set parent_nets [dict get $level2_nets $quadrant]
  set drivers [dict get $node_drivers $name]
  dict set node_arms $name "[llength [dict get $node_groups $name]]/$drivers"
  set node_nets {}
  for {set index 0} {$index < $drivers} {incr index} {
    dict incr level2_index $quadrant
    set parent_net [lindex $parent_nets [expr {[dict get $level2_index $quadrant] % [llength $parent_nets]}]]
    lassign [branch clock_level3_${name}_$index [list [list $parent_x $y] [list $x $y]] $parent_net] node_net level3_inverters
    lappend node_nets $node_net
  }
  if {($trunk_inverters + $level1_inverters + $level2_inverters + $level3_inverters) % 2} {
    error "clock tree: node $name sees the inverted clock"
  }
  set index 0
  foreach entry [dict get $node_groups $name] {
    lassign $entry group length
    set input [lindex $node_nets [expr {$index % $drivers}]]
    if {$length <= $arm_reach} {
      set arm_net [clock_buffer clock_arm_$arm_count $x $y $input]
    } else {
      set corners [path_corners $x $y {*}[centroid $group]]
      set arm_net [clock_buffer clock_arm_$arm_count $x $y $input $clock_inverter]
      set arm_net [clock_buffer clock_arm_${arm_count}_1 {*}[path_point $corners [expr {$length / 2.0}]] $arm_net $clock_inverter]
      incr repeater_count
    }
    drive_group $arm_net $group
    incr arm_count
    incr index
  }
}

# video tree: the pin buffer drives a buffer for the groups of free
# registers within 250 um of the south edge (the reset synchronizer, up to
# 500 um west of the pin in B0), and north to a repeater, which feeds a tap
# for each farther group and the two clock gates of the output FIFO's read
# side beside them. With the southern group on the repeater as well, the
# repeater's net spanned 1,394 um in B0 of run r9 and read 0.62 ns at
# ss_100C_1v60 on the kit's maximum rules.
set cts_nets {}
set video_net [$block findNet video_clk]
set video_gates {}
set video_free {}
foreach iterm [$video_net getITerms] {
  if {[string match *sdlclkp* [[[$iterm getInst] getMaster] getName]]} {
    lappend video_gates [pin_point $iterm]
    lappend cts_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
  } else {
    lappend video_free [pin_point $iterm]
  }
  $iterm disconnect
}
set pin_box [[$block findBTerm video_clk] getBBox]
set video_x [remap::microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set video_y [expr {$core_y0 + 3.0}]
set video_groups [load_groups $video_free 64 500.0]
set far_points {}
set near_points {}
foreach group $video_groups {
  lassign [centroid $group] x y
  if {$y - $video_y > 250.0} {
    set far_points [concat $far_points $group]
  } else {
    set near_points [concat $near_points $group]
  }
}
set video_pin [clock_buffer clock_video_pin $video_x $video_y $video_net]
set video_repeater ""
if {$far_points ne {}} {
  lassign [centroid $far_points] x y
  set video_repeater [clock_buffer clock_video_repeater $video_x [expr {($core_y0 + $y) / 2.0}] $video_pin]
}
set video_near ""
# The clock gates stand beside the farther groups, so the repeater drives them
# as it drives the taps, at the same depth.
if {$video_repeater ne ""} {
  drive_group $video_repeater $video_gates
} else {
  drive_group [clock_buffer clock_video_gates {*}[centroid $video_gates] $video_pin] $video_gates
}
set video_taps 0
foreach group $video_groups {
  set name clock_video_tap_$video_taps
  set tap [odb::dbInst_create $block $clock_master $name]
  set net [odb::dbNet_create $block ${name}_output]
  $net setSigType CLOCK
  lassign [centroid $group] x y
  if {$y - $video_y > 250.0} {
    [$tap findITerm A] connect $video_repeater
  } else {
    if {$video_near eq ""} {
      lassign [centroid $near_points] near_x near_y
      set video_near [clock_buffer clock_video_near $near_x [expr {$near_y + 10.0}] $video_pin]
    }
    [$tap findITerm A] connect $video_near
  }
  [$tap findITerm X] connect $net
  lassign [centroid $group] x y
  $tap setLocation [remap::dbu $x] [remap::dbu $y]
  $tap setPlacementStatus PLACED
  drive_group $net $group
  lappend cts_nets [$net getName]
  incr video_taps
}

global_connect

# leaf trees of the video clock only: every core clock gate and tap drives
# its registers directly
set ::env(CTS_ARGS) [list -clk_nets [join $cts_nets] \
  -buf_list {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -sink_clustering_enable -sink_clustering_size 40 -sink_clustering_max_diameter 150 \
  -apply_ndr none]

puts "clock tree: [llength $gates] gates and $clones clones, $tap_count taps, $trunk_inverters trunk inverters,\
  $arm_count arms, $repeater_count arm repeaters"
puts "clock tree: arms at each node: $node_arms"
