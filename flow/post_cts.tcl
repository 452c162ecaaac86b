source $::env(FLOW_SETUP_TCL)

source [file join [file dirname [info script]] clock_balance.tcl]

# the core clock tree joins its port
foreach name $::clock_pin_buffers {
  [[[ord::get_db_block] findInst $name] findITerm A] connect [[ord::get_db_block] findNet core_clk]
}

# Propagation drops the parasitics estimated before it, so they are
# estimated again.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "clock balance: [balance_leaf_trees 0.30]"
estimate_parasitics -placement
puts "clock balance: [balance_leaf_trees 0.30]"
estimate_parasitics -placement
puts "clock balance, video clock: [balance_leaf_trees 0.30 video_clk]"

# The port budgets count from the mean clock arrival, which exists only now
# that the tree is built, so the constraints are read again before repair.
set ::clock_tree_built 1
sta::unset_path_exceptions -from [get_clocks core_clk]
sta::unset_path_exceptions -from [get_clocks video_clk]
source $::env(REMAP_FLOW_SDC)
estimate_parasitics -placement

# The registers that drive macro address and select pins stand at the pins
# (macro_registers.tcl), and repair after the tree and after global routing
# would put a buffer between them and the pin, so these nets are held until
# antenna repair. The registers themselves stay free: the resizer stops
# (RSZ-3006) when it buffers a scan enable net that reaches an untouchable
# register.
puts "post_cts: [remap::hold_macro_pin_nets 1] nets from registers to macro address and select pins held"
puts "post_cts: [remap::hold_macro_pin_registers 1] registers at macro address and select pins locked in place"

# The cloned clock gates share their enable and scan enable nets, which now
# reach across the array, so those nets are buffered before timing repair.
# Repair keeps part of the slew limit (REMAP_CTS_SLEW_MARGIN, in percent) and
# a tenth of the capacitance limit in hand for the routed wires and the
# antenna diodes: in run a0-6 a slew margin of 20% left 42 signal pins and 53
# diodes over the limit on the extracted wires, and 40% stops repair_design
# with a crash.
set ::env(SLEW_MARGIN) $::env(REMAP_CTS_SLEW_MARGIN)
set ::env(CAP_MARGIN) 10
repair_design_helper
repair_timing_helper
# A second pass repairs setup to 0.2 ns: the enables of the cloned clock
# gates fan out across the array and their slack fell by about 0.2 ns from
# this stage to the extracted wires (runs, Fourth full pass). A margin in the
# first pass keeps repair from removing the buffer chains that the slew
# repair strings along these enable nets, and leaves them over 1 ns short.
set ::env(SETUP_SLACK_MARGIN) 0.2
repair_timing_helper
unset ::env(SETUP_SLACK_MARGIN)

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
remap::hold_macro_pin_registers 0
check_placement -verbose
