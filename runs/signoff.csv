name,figure,value
remap,bench_block_cycles,513
remap,cell_area_um2,742510
remap,core_area_um2,7.18861e+06
remap,die_area_um2,7.30993e+06
remap,excepted_endpoints,4926
remap,exceptions,8
remap,hold_slack_ns,0.072182
remap,max_delays_ns,52
remap,period_ns,12
remap,power_mw,159.697
remap,setup_slack_ns,0.096956
remap,synth_cells,49531
remap,timed_endpoints,55202
remap,wire_length_um,3.37511e+06
