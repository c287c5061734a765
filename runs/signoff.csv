name,figure,value
osc_slice,bench_block_cycles,512
osc_slice,bench_window_end_ns,999048
osc_slice,bench_window_start_ns,753288
osc_slice,cell_area_um2,985974
osc_slice,core_area_um2,7.06138e+06
osc_slice,die_area_um2,7.17426e+06
osc_slice,excepted_endpoints,3278
osc_slice,exceptions,10
osc_slice,hold_slack_ns,0.032408
osc_slice,max_delays_ns,12
osc_slice,period_ns,12
osc_slice,power_mw,180.318
osc_slice,setup_slack_ns,0.142021
osc_slice,synth_cells,66646
osc_slice,timed_endpoints,70316
osc_slice,wire_length_um,4.45628e+06
osc_slice_eco,bench_block_cycles,512
osc_slice_eco,bench_window_end_ns,999048
osc_slice_eco,bench_window_start_ns,753288
osc_slice_eco,cell_area_um2,986297
osc_slice_eco,core_area_um2,7.06138e+06
osc_slice_eco,die_area_um2,7.17426e+06
osc_slice_eco,eco_cells_changed,26
osc_slice_eco,excepted_endpoints,3288
osc_slice_eco,exceptions,10
osc_slice_eco,hold_slack_ns,0.032348
osc_slice_eco,max_delays_ns,12
osc_slice_eco,period_ns,12
osc_slice_eco,power_mw,180.33
osc_slice_eco,setup_slack_ns,0.080908
osc_slice_eco,synth_cells,66890
osc_slice_eco,timed_endpoints,70328
osc_slice_eco,wire_length_um,4.46181e+06
