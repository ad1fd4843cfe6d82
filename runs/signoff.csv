name,figure,value
pcbf_part,bench_sweep_cycles,279647.0
pcbf_part,bench_min_sweep_cycles,279647.0
pcbf_part,bench_max_sweep_cycles,279647.0
pcbf_part,bench_beam_lanes,1.0
pcbf_part,bench_min_beam_lanes,1.0
pcbf_part,bench_max_beam_lanes,1.0
pcbf_part,rtl_simulation_s,28.776000000000007
pcbf_part,lines_percent,100.0
pcbf_part,branches_percent,100.0
pcbf_part,mutants_percent,96.66666666666667
pcbf_part,control_mutants_percent,90.0
pcbf_part,synth_cells,51240
pcbf_part,logic_cells,48319
pcbf_part,registers,5880
pcbf_part,crossings,0
pcbf_part,die_area_um2,27806.04288
pcbf_part,die_width_um,167.184
pcbf_part,die_height_um,166.32
pcbf_part,core_area_um2,26383.968
pcbf_part,core_width_um,162.864
pcbf_part,core_height_um,162.0
pcbf_part,placed_cells,63127
pcbf_part,cell_area_um2,7943.16942
pcbf_part,macro_area_um2,5852.0
pcbf_part,utilisation_pct,52.63896673919556
pcbf_part,wire_length_um,279532.554
pcbf_part,vias,571686
pcbf_part,wire_length_M1_um,0.0
pcbf_part,wire_length_M2_um,80240.364
pcbf_part,wire_length_M3_um,115556.241
pcbf_part,wire_length_M4_um,48614.693
pcbf_part,wire_length_M5_um,21392.152
pcbf_part,wire_length_M6_um,13729.104
pcbf_part,wire_length_M7_um,0.0
pcbf_part,wire_length_M8_um,0.0
pcbf_part,wire_length_M9_um,0.0
pcbf_part,wire_length_Pad_um,0.0
pcbf_part,router_violations,0
pcbf_part,power_mw,95.36250673048654
pcbf_part,internal_power_mw,47.333088685026304
pcbf_part,switching_power_mw,12.719900880381282
pcbf_part,leakage_power_mw,1.3095176217805997
pcbf_part,clock_power_mw,6.258184196481498
pcbf_part,sequential_power_mw,9.338210552982673
pcbf_part,combinational_power_mw,17.228213889422953
pcbf_part,macro_power_mw,62.53789809159936
pcbf_part,pad_power_mw,0.0
pcbf_part,workload_ns,283849.0
pcbf_part,workload_energy_nj,27068.552172941876
pcbf_part,ir_drop_pct,0.6981428571428536
pcbf_part,ir_drop_mv,4.886999999999975
pcbf_part,drc_violations,0
pcbf_part,drc_stock_markers,54287
pcbf_part,wire_capacitance_SS_pf,46.43787060358022
pcbf_part,wire_capacitance_TT_pf,46.43787060358022
pcbf_part,wire_capacitance_FF_pf,46.43787060358022
pcbf_part,setup_slack_func_SS_ns,0.013456
pcbf_part,hold_slack_func_SS_ns,0.00224
pcbf_part,setup_slack_func_TT_ns,0.170285
pcbf_part,hold_slack_func_TT_ns,0.012649
pcbf_part,setup_slack_func_FF_ns,0.218031
pcbf_part,hold_slack_func_FF_ns,0.004981
pcbf_part,setup_slack_shift_SS_ns,6.29239
pcbf_part,hold_slack_shift_SS_ns,0.00224
pcbf_part,setup_slack_shift_TT_ns,6.495976
pcbf_part,hold_slack_shift_TT_ns,0.012649
pcbf_part,setup_slack_shift_FF_ns,6.583922
pcbf_part,hold_slack_shift_FF_ns,0.004981
pcbf_part,period_ns,1.0
pcbf_part,period_clk_ns,1.0
pcbf_part,setup_slack_ns,0.013456
pcbf_part,hold_slack_ns,0.00224
pcbf_part,clock_arrival_clk_func_SS_ns,0.3315281403478854
pcbf_part,clock_arrival_clk_func_TT_ns,0.24018099027967257
pcbf_part,clock_arrival_clk_func_FF_ns,0.19441337465893588
pcbf_part,clock_arrival_clk_shift_SS_ns,0.3315281403478854
pcbf_part,clock_arrival_clk_shift_TT_ns,0.24018099027967257
pcbf_part,clock_arrival_clk_shift_FF_ns,0.19441337465893588
pcbf_part,clock_latency_ns,0.3315281403478854
pcbf_part,clock_skew_ns,0.11968299999999998
pcbf_part,port_skew_ns,0.08032585965211458
pcbf_part,clock_slew_ps,47.506
pcbf_part,timed_endpoints,25380
pcbf_part,exceptions,2
pcbf_part,excepted_endpoints,0
pcbf_part,all_levels_cells,48319
pcbf_top,bench_sweep_cycles,279647.0
pcbf_top,bench_min_sweep_cycles,279647.0
pcbf_top,bench_max_sweep_cycles,279647.0
pcbf_top,bench_beam_lanes,1.0
pcbf_top,bench_min_beam_lanes,1.0
pcbf_top,bench_max_beam_lanes,1.0
pcbf_top,rtl_simulation_s,25.831000000000003
pcbf_top,lines_percent,98.64864864864865
pcbf_top,branches_percent,97.56637168141593
pcbf_top,mutants_percent,93.33333333333333
pcbf_top,control_mutants_percent,90.0
pcbf_top,synth_cells,14140
pcbf_top,logic_cells,13192
pcbf_top,registers,3162
pcbf_top,crossings,0
pcbf_top,die_area_um2,186257.1672
pcbf_top,die_width_um,533.52
pcbf_top,die_height_um,349.11
pcbf_top,core_area_um2,182462.868
pcbf_top,core_width_um,529.2
pcbf_top,core_height_um,344.79
pcbf_top,placed_cells,23017
pcbf_top,cell_area_um2,3056.12838
pcbf_top,macro_area_um2,116842.09152
pcbf_top,utilisation_pct,65.87047027014833
pcbf_top,wire_length_um,245311.623
pcbf_top,vias,217784
pcbf_top,wire_length_M1_um,0.0
pcbf_top,wire_length_M2_um,66200.166
pcbf_top,wire_length_M3_um,88979.046
pcbf_top,wire_length_M4_um,38890.875
pcbf_top,wire_length_M5_um,20980.752
pcbf_top,wire_length_M6_um,22840.496
pcbf_top,wire_length_M7_um,7420.288
pcbf_top,wire_length_M8_um,0.0
pcbf_top,wire_length_M9_um,0.0
pcbf_top,wire_length_Pad_um,0.0
pcbf_top,router_violations,0
pcbf_top,power_mw,428.76540279289344
pcbf_top,internal_power_mw,15.64263963016535
pcbf_top,switching_power_mw,3.0907416483787498
pcbf_top,leakage_power_mw,0.5819949308423925
pcbf_top,clock_power_mw,2.565142401966203
pcbf_top,sequential_power_mw,2.750818942554023
pcbf_top,combinational_power_mw,2.640859352925532
pcbf_top,macro_power_mw,420.8085820954476
pcbf_top,pad_power_mw,0.0
pcbf_top,workload_ns,283849.0
pcbf_top,workload_energy_nj,121704.63081736001
pcbf_top,ir_drop_pct,2.253
pcbf_top,ir_drop_mv,15.771
pcbf_top,drc_violations,0
pcbf_top,drc_stock_markers,340932
pcbf_top,wire_capacitance_SS_pf,41.51697428295982
pcbf_top,wire_capacitance_TT_pf,41.51697428295982
pcbf_top,wire_capacitance_FF_pf,41.51697428295982
pcbf_top,setup_slack_func_SS_ns,-0.092659
pcbf_top,hold_slack_func_SS_ns,-0.022765
pcbf_top,setup_slack_func_TT_ns,0.049258
pcbf_top,hold_slack_func_TT_ns,0.005003
pcbf_top,setup_slack_func_FF_ns,0.081251
pcbf_top,hold_slack_func_FF_ns,-0.029425
pcbf_top,setup_slack_shift_SS_ns,6.352627
pcbf_top,hold_slack_shift_SS_ns,-0.022765
pcbf_top,setup_slack_shift_TT_ns,6.549258
pcbf_top,hold_slack_shift_TT_ns,0.005003
pcbf_top,setup_slack_shift_FF_ns,6.581251
pcbf_top,hold_slack_shift_FF_ns,-0.029425
pcbf_top,period_ns,1.0
pcbf_top,period_clk_ns,1.0
pcbf_top,period_s_axil_aclk_ns,2.0
pcbf_top,setup_slack_ns,-0.092659
pcbf_top,hold_slack_ns,-0.029425
pcbf_top,clock_arrival_clk_func_SS_ns,0.5082595691340782
pcbf_top,clock_arrival_axil_clk_func_SS_ns,0.47953594295302016
pcbf_top,clock_arrival_clk_func_TT_ns,0.3736413945530726
pcbf_top,clock_arrival_axil_clk_func_TT_ns,0.3344441845637584
pcbf_top,clock_arrival_clk_func_FF_ns,0.3068477063547486
pcbf_top,clock_arrival_axil_clk_func_FF_ns,0.25966558724832217
pcbf_top,clock_arrival_clk_shift_SS_ns,0.5082595691340782
pcbf_top,clock_arrival_axil_clk_shift_SS_ns,0.47953594295302016
pcbf_top,clock_arrival_clk_shift_TT_ns,0.3736413945530726
pcbf_top,clock_arrival_axil_clk_shift_TT_ns,0.3344441845637584
pcbf_top,clock_arrival_clk_shift_FF_ns,0.3068477063547486
pcbf_top,clock_arrival_axil_clk_shift_FF_ns,0.25966558724832217
pcbf_top,clock_latency_ns,0.5082595691340782
pcbf_top,clock_skew_ns,0.21407999999999994
pcbf_top,port_skew_ns,0.0717975691340782
pcbf_top,clock_slew_ps,48.580999999999996
pcbf_top,timed_endpoints,15720
pcbf_top,exceptions,2
pcbf_top,excepted_endpoints,0
pcbf_top,all_levels_cells,206468
pcbf_top,sweep_cycles_at_two_lanes,139823.5
