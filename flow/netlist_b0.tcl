# B0 starts from A0's netlist as it stands after chain stitching, with the
# cells and sizes that A0's global placement chose undone: B0's own placement
# makes them again for its outline.
source flow/setup.tcl

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach view [glob build/views/*.lib] {
  read_liberty $view
}
read_db $::env(FLOW_RESULTS)/3_3_place_gp.odb
set block [remap::block]

# netlist before global placement
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOW_RESULTS)/2_floorplan.odb
set floorplan_block [[$floorplan_db getChip] getBlock]

# sizes from before placement
set restored 0
foreach inst [$block getInsts] {
  set before [$floorplan_block findInst [$inst getName]]
  if {$before eq "NULL"} continue
  set master_name [[$before getMaster] getName]
  if {$master_name eq [[$inst getMaster] getName]} continue
  if {![$inst swapMaster [[ord::get_db] findMaster $master_name]]} {
    error "b0 netlist: [$inst getName] can't return to $master_name"
  }
  incr restored
}

# Port buffers and the buffers of timing-driven placement go, the stitching's
# stay. remove_buffers with an empty list would strip every buffer, the
# stitching's too.
set kept [remap::stitching_buffers]
set removed {}
foreach inst [$block getInsts] {
  if {[regexp {^sky130_fd_sc_hd__(clk)?buf_[0-9]+$} [[$inst getMaster] getName]] && $inst ni $kept} {
    lappend removed [$inst getName]
  }
}
if {![llength $removed] || ![llength $kept]} {
  error "b0 netlist: [llength $removed] buffers to remove and [llength $kept] stitching buffers"
}
remove_buffers {*}$removed

# tap cells come again with B0's rows
set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    odb::dbInst_destroy $inst
    incr taps
  }
}

# every cell is now A0's from before placement, in its size then, or a stitching buffer
set other {}
set added 0
foreach inst [$block getInsts] {
  set before [$floorplan_block findInst [$inst getName]]
  if {$before eq "NULL"} {
    incr added
    if {$inst ni $kept} {
      lappend other [$inst getName]
    }
  } elseif {[[$before getMaster] getName] ne [[$inst getMaster] getName]} {
    lappend other [$inst getName]
  }
}
if {[llength $other] || $added != [llength $kept]} {
  error "b0 netlist: cells that are neither A0's before placement nor stitching buffers: [lrange $other 0 9]"
}

write_verilog $::env(B0_NETLIST)
puts "b0 netlist: [llength [$block getInsts]] cells, [llength $kept] stitching buffers kept,\
  [llength $removed] buffers removed, $restored cells returned to their size before placement, $taps tap cells removed"
