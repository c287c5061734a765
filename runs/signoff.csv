name,figure,value
osc_slice,bench_block_cycles,576
osc_slice,bench_window_end_ns,803136
osc_slice,bench_window_start_ns,761664
osc_slice,cell_area_um2,474456
osc_slice,core_area_um2,6.16813e+06
osc_slice,die_area_um2,6.27365e+06
osc_slice,excepted_endpoints,2654
osc_slice,exceptions,10
osc_slice,hold_slack_ns,0.041143
osc_slice,max_delays_ns,12
osc_slice,period_ns,12
osc_slice,power_mw,165.397
osc_slice,setup_slack_ns,0.040929
osc_slice,synth_cells,41040
osc_slice,timed_endpoints,20327
osc_slice,wire_length_um,2.53691e+06
