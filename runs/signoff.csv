name,figure,value
remap,bench_block_cycles,513
remap,cell_area_um2,739601
remap,core_area_um2,7.18861e+06
remap,die_area_um2,7.30993e+06
remap,excepted_endpoints,324
remap,exceptions,9
remap,hold_slack_ns,0.086966
remap,max_delays_ns,52
remap,period_ns,12
remap,power_mw,159.298
remap,setup_slack_ns,0.124817
remap,synth_cells,49101
remap,timed_endpoints,52873
remap,wire_length_um,3.36294e+06
remap_b0,bench_block_cycles,513
remap_b0,cell_area_um2,734740
remap_b0,core_area_um2,6.42815e+06
remap_b0,die_area_um2,6.54074e+06
remap_b0,excepted_endpoints,324
remap_b0,exceptions,9
remap_b0,hold_slack_ns,0.063617
remap_b0,max_delays_ns,52
remap_b0,period_ns,12
remap_b0,power_mw,159.286
remap_b0,setup_slack_ns,0.256073
remap_b0,synth_cells,49101
remap_b0,timed_endpoints,52907
remap_b0,wire_length_um,3.49431e+06
remap_b0_eco,bench_block_cycles,513
remap_b0_eco,cell_area_um2,734740
remap_b0_eco,core_area_um2,6.42815e+06
remap_b0_eco,die_area_um2,6.54074e+06
remap_b0_eco,excepted_endpoints,324
remap_b0_eco,exceptions,9
remap_b0_eco,hold_slack_ns,0.063617
remap_b0_eco,max_delays_ns,52
remap_b0_eco,period_ns,12
remap_b0_eco,power_mw,159.45
remap_b0_eco,setup_slack_ns,0.256073
remap_b0_eco,synth_cells,49290
remap_b0_eco,timed_endpoints,52907
remap_b0_eco,wire_length_um,3.49434e+06
