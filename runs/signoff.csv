name,figure,value
remap,bench_block_cycles,513
remap,cell_area_um2,741990
remap,core_area_um2,7.18861e+06
remap,die_area_um2,7.30993e+06
remap,excepted_endpoints,4930
remap,exceptions,8
remap,hold_slack_ns,0.075681
remap,max_delays_ns,52
remap,period_ns,12
remap,power_mw,159.441
remap,setup_slack_ns,0.071072
remap,synth_cells,49531
remap,timed_endpoints,55204
remap,wire_length_um,3.37418e+06
