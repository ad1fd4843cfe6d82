name,figure,value
pcbf_part,bench_beam_lanes,1
pcbf_part,bench_sweep_cycles,279647
pcbf_part,cell_area_um2,8077.92
pcbf_part,core_area_um2,26384
pcbf_part,die_area_um2,27806
pcbf_part,excepted_endpoints,0
pcbf_part,exceptions,2
pcbf_part,hold_slack_ns,0.009305
pcbf_part,period_ns,1
pcbf_part,power_mw,96.2857
pcbf_part,setup_slack_ns,0.008224
pcbf_part,synth_cells,51405
pcbf_part,timed_endpoints,25380
pcbf_part,wire_length_um,275345
pcbf_top,bench_beam_lanes,1
pcbf_top,bench_sweep_cycles,279647
pcbf_top,cell_area_um2,3498.44
pcbf_top,core_area_um2,182463
pcbf_top,die_area_um2,186257
pcbf_top,excepted_endpoints,0
pcbf_top,exceptions,2
pcbf_top,hold_slack_ns,0.009803
pcbf_top,period_ns,1
pcbf_top,power_mw,433.045
pcbf_top,setup_slack_ns,0.004635
pcbf_top,sweep_cycles_at_two_lanes,139824
pcbf_top,synth_cells,14256
pcbf_top,timed_endpoints,15708
pcbf_top,wire_length_um,249301
pcbf_top_eco,bench_beam_lanes,1
pcbf_top_eco,bench_sweep_cycles,279647
pcbf_top_eco,cell_area_um2,3531.51
pcbf_top_eco,core_area_um2,182463
pcbf_top_eco,die_area_um2,186257
pcbf_top_eco,excepted_endpoints,0
pcbf_top_eco,exceptions,2
pcbf_top_eco,hold_slack_ns,0.008943
pcbf_top_eco,period_ns,1
pcbf_top_eco,power_mw,432.136
pcbf_top_eco,setup_slack_ns,0.005311
pcbf_top_eco,sweep_cycles_at_two_lanes,139824
pcbf_top_eco,synth_cells,14240
pcbf_top_eco,timed_endpoints,15708
pcbf_top_eco,wire_length_um,256290
