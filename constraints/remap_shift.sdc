set core_period 40.0
set video_period 40.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name video_clk -period $video_period [get_ports video_clk]

# shift mode: clock gates forced on
set_case_analysis 1 [get_ports {scan_en test_mode}]

# The reset pins bypass the reset synchronizers in this mode and reach every
# register directly, so the tester holds them at 1 (specification, Test mode).
# A release here would take registers out of reset at different clock edges.
set_case_analysis 1 [get_ports {core_rst_n video_rst_n}]

source constraints/remap_common.sdc
