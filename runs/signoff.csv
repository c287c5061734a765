name,figure,value
osc_slice,bench_block_cycles,512
osc_slice,bench_window_end_ns,999048
osc_slice,bench_window_start_ns,753288
osc_slice,cell_area_um2,986258
osc_slice,core_area_um2,7.06026e+06
osc_slice,die_area_um2,7.17313e+06
osc_slice,excepted_endpoints,3480
osc_slice,exceptions,10
osc_slice,hold_slack_ns,0.039469
osc_slice,max_delays_ns,12
osc_slice,period_ns,12
osc_slice,power_mw,180.192
osc_slice,setup_slack_ns,0.107515
osc_slice,synth_cells,66693
osc_slice,timed_endpoints,70346
osc_slice,wire_length_um,4.50567e+06
osc_slice_eco,bench_block_cycles,512
osc_slice_eco,bench_window_end_ns,999048
osc_slice_eco,bench_window_start_ns,753288
osc_slice_eco,cell_area_um2,986590
osc_slice_eco,core_area_um2,7.06026e+06
osc_slice_eco,die_area_um2,7.17313e+06
osc_slice_eco,eco_cells_changed,27
osc_slice_eco,excepted_endpoints,3490
osc_slice_eco,exceptions,10
osc_slice_eco,hold_slack_ns,0.039612
osc_slice_eco,max_delays_ns,12
osc_slice_eco,period_ns,12
osc_slice_eco,power_mw,180.209
osc_slice_eco,setup_slack_ns,0.096826
osc_slice_eco,synth_cells,66817
osc_slice_eco,timed_endpoints,70358
osc_slice_eco,wire_length_um,4.50959e+06
