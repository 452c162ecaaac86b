set_clock_uncertainty -setup 0.36 [get_clocks core_clk]
set_clock_uncertainty -setup 0.40 [get_clocks video_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk video_clk}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so their delays get twice the
# derate of the kit's cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# port drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# The SRAM views limit their address and mask pins to 0.04 ns, the edge of
# their characterization, which no sky130_fd_sc_hd driver meets at
# ss_100C_1v60. OpenSTA sets a transition limit only on the whole design, so
# this one holds those pins and every other net. A dfxtp_1 within 10 um of an
# address pin gives 0.16 ns there, so 0.5 ns leaves room for the slow corner
# and keeps ordinary nets to a third of the library's own limit.
set_max_transition 0.5 [current_design]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set video_outside [at_mean_arrival video_clk]

# west: axi read master
set axi_inputs [get_ports {m_axi_arready m_axi_rvalid m_axi_rdata[*] m_axi_rresp[*] m_axi_rlast}]
set axi_outputs [get_ports {m_axi_arvalid m_axi_araddr[*] m_axi_arlen[*] m_axi_rready}]
set_input_delay {*}$core_outside -max 4.8 $axi_inputs
set_input_delay {*}$core_outside -min 0.0 $axi_inputs
set_output_delay {*}$core_outside -max 4.8 $axi_outputs
set_output_delay {*}$core_outside -min 0.0 $axi_outputs

# north: command link
set command_inputs [get_ports {cmd_valid cmd_data[*]}]
set command_outputs [get_ports {cmd_ready cmd_done cmd_error}]
set_input_delay {*}$core_outside -max 6.6 $command_inputs
set_input_delay {*}$core_outside -min 0.0 $command_inputs
set_output_delay {*}$core_outside -max 6.6 $command_outputs
set_output_delay {*}$core_outside -min 0.0 $command_outputs

# east: output stream
set stream_inputs [get_ports out_ready]
set stream_outputs [get_ports {out_valid out_data[*] out_last out_first}]
set_input_delay {*}$video_outside -max 6.0 $stream_inputs
set_input_delay {*}$video_outside -min 0.0 $stream_inputs
set_output_delay {*}$video_outside -max 6.0 $stream_outputs
set_output_delay {*}$video_outside -min 0.0 $stream_outputs

# south: scan chains and test pins
# The tester's pins sit across the chip, so half of each clock period goes
# to the wiring outside the block.
set test_budget_core [expr {0.5 * $core_period}]
set test_budget_video [expr {0.5 * $video_period}]
set core_test_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_en test_mode}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max $test_budget_core $core_test_inputs
set_input_delay {*}$core_outside -min 0.0 $core_test_inputs
set_output_delay {*}$core_outside -max $test_budget_core $core_test_outputs
set_output_delay {*}$core_outside -min 0.0 $core_test_outputs
set_input_delay {*}$video_outside -max $test_budget_video [get_ports {scan_in[8]}]
set_input_delay {*}$video_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$video_outside -max $test_budget_video [get_ports {scan_out[8]}]
set_output_delay {*}$video_outside -min 0.0 [get_ports {scan_out[8]}]

# output fifo crossings into the video domain
set video_receivers [get_cells {u_output_fifo?u_core_ready_sync?* u_output_fifo?u_write_pointer_sync?* u_output_fifo?out_*}]
# The Gray write pointer and the ready flag change one bit at a time into
# their first synchronizer stage, and the storage words hold still while the
# video side reads them, so one core period bounds each path.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to $video_receivers
# the synchronizers and the pointer protocol stand in for hold on these paths
set_false_path -hold -from [get_clocks core_clk] -to $video_receivers

# output fifo crossings into the core domain
set core_receivers [get_cells {u_output_fifo?u_video_ready_sync?* u_output_fifo?u_read_pointer_sync?*}]
# The Gray read pointer and the ready flag reach their first synchronizer
# stage one bit at a time, so one core period bounds each path.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks video_clk] -to $core_receivers
# the synchronizers stand in for hold on these paths
set_false_path -hold -from [get_clocks video_clk] -to $core_receivers
