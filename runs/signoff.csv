name,figure,value
osc_slice,bench_block_cycles,576
osc_slice,bench_window_end_ns,803136
osc_slice,bench_window_start_ns,761664
osc_slice,cell_area_um2,474254
osc_slice,core_area_um2,6.16813e+06
osc_slice,die_area_um2,6.27365e+06
osc_slice,excepted_endpoints,2720
osc_slice,exceptions,10
osc_slice,hold_slack_ns,0.065598
osc_slice,max_delays_ns,12
osc_slice,period_ns,12
osc_slice,power_mw,165.39
osc_slice,setup_slack_ns,0.197279
osc_slice,synth_cells,41040
osc_slice,timed_endpoints,20360
osc_slice,wire_length_um,2.54201e+06
