set core_period 12.0
set video_period 13.47

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name video_clk -period $video_period [get_ports video_clk]

# functional mode: scan shift off and the reset synchronizers in use
set_case_analysis 0 [get_ports {scan_en test_mode}]

source constraints/remap_common.sdc

# resets
# Both resets assert asynchronously and are released through the reset
# synchronizers, so they carry no clock. One core period bounds them into the
# synchronizer clears.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {core_rst_n video_rst_n}]
# reset release is timed by the synchronizers, so the pins need no hold check
set_false_path -hold -from [get_ports {core_rst_n video_rst_n}]
