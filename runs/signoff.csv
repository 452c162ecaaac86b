name,figure,value
remap,bench_block_cycles,513
remap,cell_area_um2,716091
remap,core_area_um2,7.18861e+06
remap,die_area_um2,7.30993e+06
remap,excepted_endpoints,4920
remap,exceptions,8
remap,hold_slack_ns,0.079237
remap,max_delays_ns,52
remap,period_ns,12
remap,power_mw,149.749
remap,setup_slack_ns,0.05446
remap,synth_cells,49531
remap,timed_endpoints,53303
remap,wire_length_um,3.28526e+06
