name,figure,value
osc_slice,all_levels_cells,66508
osc_slice,bench_block_cycles,512
osc_slice,bench_max_block_cycles,4514
osc_slice,bench_max_window_end_ns,999048
osc_slice,bench_max_window_start_ns,753288
osc_slice,bench_min_block_cycles,512
osc_slice,bench_min_window_end_ns,41256
osc_slice,bench_min_window_start_ns,0
osc_slice,bench_window_end_ns,999048
osc_slice,bench_window_start_ns,753288
osc_slice,branches_percent,98.0892
osc_slice,cell_area_um2,989966
osc_slice,clock_arrival_clk_func_ff_n40C_1v95_ns,1.33528
osc_slice,clock_arrival_clk_func_ss_100C_1v60_ns,3.44669
osc_slice,clock_arrival_clk_func_tt_025C_1v80_ns,1.96467
osc_slice,clock_arrival_clk_reg_func_ff_n40C_1v95_ns,0.543743
osc_slice,clock_arrival_clk_reg_func_ss_100C_1v60_ns,1.42607
osc_slice,clock_arrival_clk_reg_func_tt_025C_1v80_ns,0.79424
osc_slice,clock_arrival_clk_reg_shift_ff_n40C_1v95_ns,0.543743
osc_slice,clock_arrival_clk_reg_shift_ss_100C_1v60_ns,1.42607
osc_slice,clock_arrival_clk_reg_shift_tt_025C_1v80_ns,0.79424
osc_slice,clock_arrival_clk_shift_ff_n40C_1v95_ns,1.33528
osc_slice,clock_arrival_clk_shift_ss_100C_1v60_ns,3.44669
osc_slice,clock_arrival_clk_shift_tt_025C_1v80_ns,1.96467
osc_slice,clock_latency_ns,3.44669
osc_slice,clock_power_mw,18.7204
osc_slice,clock_skew_ns,0.68955
osc_slice,clock_slew_ps,138.954
osc_slice,combinational_power_mw,48.2986
osc_slice,control_mutants_percent,100
osc_slice,core_area_um2,7.06138e+06
osc_slice,core_height_um,2426.24
osc_slice,core_width_um,2910.42
osc_slice,crossings,2104
osc_slice,die_area_um2,7.17426e+06
osc_slice,die_height_um,2448
osc_slice,die_width_um,2930.66
osc_slice,drc_violations,0
osc_slice,excepted_endpoints,3278
osc_slice,exceptions,10
osc_slice,hold_slack_func_ff_n40C_1v95_ns,0.035198
osc_slice,hold_slack_func_ss_100C_1v60_ns,0.346739
osc_slice,hold_slack_func_tt_025C_1v80_ns,0.116393
osc_slice,hold_slack_ns,0.035198
osc_slice,hold_slack_shift_ff_n40C_1v95_ns,0.035198
osc_slice,hold_slack_shift_ss_100C_1v60_ns,0.346739
osc_slice,hold_slack_shift_tt_025C_1v80_ns,0.116393
osc_slice,internal_power_mw,76.2269
osc_slice,ir_drop_mv,9.863
osc_slice,ir_drop_pct,0.616437
osc_slice,leakage_power_mw,0.769448
osc_slice,lines_percent,99.0385
osc_slice,logic_cells,66508
osc_slice,macro_area_um2,2.47008e+06
osc_slice,macro_power_mw,100.968
osc_slice,max_delays_ns,12
osc_slice,mutants_percent,96.6667
osc_slice,pad_power_mw,0
osc_slice,period_clk_ns,12
osc_slice,period_clk_reg_ns,50
osc_slice,period_ns,12
osc_slice,placed_cells,93499
osc_slice,port_skew_ns,0.314286
osc_slice,power_mw,182.058
osc_slice,registers,16909
osc_slice,router_violations,0
osc_slice,rtl_simulation_s,21.16
osc_slice,sequential_power_mw,14.0709
osc_slice,setup_slack_func_ff_n40C_1v95_ns,2.85637
osc_slice,setup_slack_func_ss_100C_1v60_ns,0.099921
osc_slice,setup_slack_func_tt_025C_1v80_ns,2.4621
osc_slice,setup_slack_ns,0.099921
osc_slice,setup_slack_shift_ff_n40C_1v95_ns,4.53907
osc_slice,setup_slack_shift_ss_100C_1v60_ns,0.443017
osc_slice,setup_slack_shift_tt_025C_1v80_ns,3.27996
osc_slice,switching_power_mw,45.0616
osc_slice,synth_cells,66646
osc_slice,timed_endpoints,70316
osc_slice,utilisation_pct,50.0337
osc_slice,vias,696849
osc_slice,wire_capacitance_ff_n40C_1v95_pf,704.608
osc_slice,wire_capacitance_ss_100C_1v60_pf,867.119
osc_slice,wire_capacitance_tt_025C_1v80_pf,790.047
osc_slice,wire_length_li1_um,0
osc_slice,wire_length_met1_um,1.60591e+06
osc_slice,wire_length_met2_um,1.75628e+06
osc_slice,wire_length_met3_um,715883
osc_slice,wire_length_met4_um,376818
osc_slice,wire_length_met5_um,0
osc_slice,wire_length_um,4.45489e+06
osc_slice,workload_energy_nj,44742.6
osc_slice,workload_ns,245760
