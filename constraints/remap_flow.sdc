set core_period 12.0
set video_period 13.47

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name video_clk -period $video_period [get_ports video_clk]

# scan_en and test_mode stay free here, so that the flow repairs the shift
# paths for hold and the reset bypass for recovery together with the
# functional paths

source constraints/remap_common.sdc

# Both resets assert asynchronously. With test_mode free, one core period
# bounds them into the synchronizer clears and, through the bypass, to every
# register, so the flow repairs both for recovery.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {core_rst_n video_rst_n}]
# release is timed by the synchronizers in func, and the pins hold at 1 in
# shift, so they need no hold check
set_false_path -hold -from [get_ports {core_rst_n video_rst_n}]

# scan_en and test_mode hold one value in each sign-off mode and change only
# between test phases. Left free here, they reach both clock domains, so one
# core period bounds them instead of a single clock. The bound counts from the
# pin: the port budget's reference to the clock tree would take its latency
# out of the period.
set_input_delay -clock core_clk 0.0 [get_ports {scan_en test_mode}]
set_max_delay -ignore_clock_latency $core_period -from [get_ports {scan_en test_mode}]
# they change only while no capture is under way, so hold is not checked
set_false_path -hold -from [get_ports {scan_en test_mode}]
