name,figure,value
pcbf_part,bench_beam_lanes,1
pcbf_part,bench_sweep_cycles,279647
pcbf_part,cell_area_um2,8074.74
pcbf_part,core_area_um2,26384
pcbf_part,die_area_um2,27806
pcbf_part,excepted_endpoints,0
pcbf_part,exceptions,2
pcbf_part,hold_slack_ns,0.003811
pcbf_part,period_ns,1
pcbf_part,power_mw,96.0389
pcbf_part,setup_slack_ns,0.006274
pcbf_part,synth_cells,51405
pcbf_part,timed_endpoints,25380
pcbf_part,wire_length_um,275584
pcbf_top,all_levels_cells,206468
pcbf_top,bench_beam_lanes,1
pcbf_top,bench_max_beam_lanes,1
pcbf_top,bench_max_sweep_cycles,279647
pcbf_top,bench_min_beam_lanes,1
pcbf_top,bench_min_sweep_cycles,279647
pcbf_top,bench_sweep_cycles,279647
pcbf_top,branches_percent,97.5664
pcbf_top,cell_area_um2,3056.13
pcbf_top,clock_arrival_axil_clk_func_FF_ns,0.259666
pcbf_top,clock_arrival_axil_clk_func_SS_ns,0.479536
pcbf_top,clock_arrival_axil_clk_func_TT_ns,0.334444
pcbf_top,clock_arrival_axil_clk_shift_FF_ns,0.259666
pcbf_top,clock_arrival_axil_clk_shift_SS_ns,0.479536
pcbf_top,clock_arrival_axil_clk_shift_TT_ns,0.334444
pcbf_top,clock_arrival_clk_func_FF_ns,0.306848
pcbf_top,clock_arrival_clk_func_SS_ns,0.50826
pcbf_top,clock_arrival_clk_func_TT_ns,0.373641
pcbf_top,clock_arrival_clk_shift_FF_ns,0.306848
pcbf_top,clock_arrival_clk_shift_SS_ns,0.50826
pcbf_top,clock_arrival_clk_shift_TT_ns,0.373641
pcbf_top,clock_latency_ns,0.50826
pcbf_top,clock_power_mw,2.56514
pcbf_top,clock_skew_ns,0.21408
pcbf_top,clock_slew_ps,48.581
pcbf_top,combinational_power_mw,2.64086
pcbf_top,control_mutants_percent,90
pcbf_top,core_area_um2,182463
pcbf_top,core_height_um,344.79
pcbf_top,core_width_um,529.2
pcbf_top,crossings,0
pcbf_top,die_area_um2,186257
pcbf_top,die_height_um,349.11
pcbf_top,die_width_um,533.52
pcbf_top,drc_stock_markers,340932
pcbf_top,drc_violations,0
pcbf_top,excepted_endpoints,0
pcbf_top,exceptions,2
pcbf_top,hold_slack_func_FF_ns,-0.029425
pcbf_top,hold_slack_func_SS_ns,-0.022765
pcbf_top,hold_slack_func_TT_ns,0.005003
pcbf_top,hold_slack_ns,-0.029425
pcbf_top,hold_slack_shift_FF_ns,-0.029425
pcbf_top,hold_slack_shift_SS_ns,-0.022765
pcbf_top,hold_slack_shift_TT_ns,0.005003
pcbf_top,internal_power_mw,15.6426
pcbf_top,ir_drop_mv,15.771
pcbf_top,ir_drop_pct,2.253
pcbf_top,leakage_power_mw,0.581995
pcbf_top,lines_percent,98.6486
pcbf_top,logic_cells,13192
pcbf_top,macro_area_um2,116842
pcbf_top,macro_power_mw,420.809
pcbf_top,mutants_percent,93.3333
pcbf_top,pad_power_mw,0
pcbf_top,period_clk_ns,1
pcbf_top,period_ns,1
pcbf_top,period_s_axil_aclk_ns,2
pcbf_top,placed_cells,23017
pcbf_top,port_skew_ns,0.0717976
pcbf_top,power_mw,428.765
pcbf_top,registers,3162
pcbf_top,router_violations,0
pcbf_top,rtl_simulation_s,25.831
pcbf_top,sequential_power_mw,2.75082
pcbf_top,setup_slack_func_FF_ns,0.081251
pcbf_top,setup_slack_func_SS_ns,-0.092659
pcbf_top,setup_slack_func_TT_ns,0.049258
pcbf_top,setup_slack_ns,-0.092659
pcbf_top,setup_slack_shift_FF_ns,6.58125
pcbf_top,setup_slack_shift_SS_ns,6.35263
pcbf_top,setup_slack_shift_TT_ns,6.54926
pcbf_top,sweep_cycles_at_two_lanes,139824
pcbf_top,switching_power_mw,3.09074
pcbf_top,synth_cells,14140
pcbf_top,timed_endpoints,15720
pcbf_top,utilisation_pct,65.8705
pcbf_top,vias,217784
pcbf_top,wire_capacitance_FF_pf,41.517
pcbf_top,wire_capacitance_SS_pf,41.517
pcbf_top,wire_capacitance_TT_pf,41.517
pcbf_top,wire_length_M1_um,0
pcbf_top,wire_length_M2_um,66200.2
pcbf_top,wire_length_M3_um,88979
pcbf_top,wire_length_M4_um,38890.9
pcbf_top,wire_length_M5_um,20980.8
pcbf_top,wire_length_M6_um,22840.5
pcbf_top,wire_length_M7_um,7420.29
pcbf_top,wire_length_M8_um,0
pcbf_top,wire_length_M9_um,0
pcbf_top,wire_length_Pad_um,0
pcbf_top,wire_length_um,245312
pcbf_top,workload_energy_nj,121705
pcbf_top,workload_ns,283849
