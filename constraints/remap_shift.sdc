set core_period 40.0
set video_period 40.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name video_clk -period $video_period [get_ports video_clk]

# shift mode: clock gates forced on and the reset pins straight to the registers
set_case_analysis 1 [get_ports {scan_en test_mode}]

source constraints/remap_common.sdc
