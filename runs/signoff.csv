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
