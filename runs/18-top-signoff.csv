run,commit,design,check,item,mode,corner,status,text
top-signoff-1,aaaf14b,pcbf_top,lock,files,,,pass,0 of 2 locked files are missing or changed
top-signoff-1,aaaf14b,pcbf_top,lock,limits,,,pass,0 locked limits files of this name are not included
top-signoff-1,aaaf14b,pcbf_top,design,keys,,,pass,0 keys missing from the design's JSON
top-signoff-1,aaaf14b,pcbf_top,design,files,,,pass,0 named files do not exist
top-signoff-1,aaaf14b,pcbf_top,design,platform,,,pass,"platform is asap7, the kit asap7 (a second kit takes its own designs/NAME.json)"
top-signoff-1,aaaf14b,pcbf_top,design,macros,,,pass,"0 macros of the RTL are missing from ""macros"""
top-signoff-1,aaaf14b,pcbf_top,design,ports,,,pass,0 ports are neither scalars nor packed vectors
top-signoff-1,aaaf14b,pcbf_top,design,clocks,,,pass,"0 clocks lack a port that is an input of the top, period_ns or target_ns"
top-signoff-1,aaaf14b,pcbf_top,design,resets,,,pass,"0 resets lack a port that is an input of the top, or active (""low"" or ""high"")"
top-signoff-1,aaaf14b,pcbf_top,design,rtl/system_tasks,,,pass,0 system tasks outside assertions
top-signoff-1,aaaf14b,pcbf_top,design,rtl/tool_switches,,,pass,"0 places where one tool reads other code than another, assertions aside"
top-signoff-1,aaaf14b,pcbf_top,design,bench/runs,,,pass,11 runs (at most 12)
top-signoff-1,aaaf14b,pcbf_top,design,bench/parameters,,,pass,0 overrides of the design's parameters
top-signoff-1,aaaf14b,pcbf_top,design,bench/inside,,,pass,0 places where the bench reaches inside the design
top-signoff-1,aaaf14b,pcbf_top,design,bench/dpi,,,pass,0 calls out of SystemVerilog
top-signoff-1,aaaf14b,pcbf_top,design,bench/writes,,,pass,0 places where the bench writes a file
top-signoff-1,aaaf14b,pcbf_top,bench,run/test=workload,,,pass,BENCH PASS
top-signoff-1,aaaf14b,pcbf_top,bench,run/test=bursts,,,pass,BENCH PASS
top-signoff-1,aaaf14b,pcbf_top,bench,run/test=tables,,,pass,BENCH PASS
top-signoff-1,aaaf14b,pcbf_top,bench,run/test=grid,,,pass,BENCH PASS
top-signoff-1,aaaf14b,pcbf_top,bench,run/test=resets,,,pass,BENCH PASS
top-signoff-1,aaaf14b,pcbf_top,bench,run/test=last_block,,,pass,BENCH PASS
top-signoff-1,aaaf14b,pcbf_top,bench,run/test=core_reset,,,pass,BENCH PASS
top-signoff-1,aaaf14b,pcbf_top,bench,run/test=cut,,,pass,BENCH PASS
top-signoff-1,aaaf14b,pcbf_top,bench,run/test=gaps,,,pass,BENCH PASS
top-signoff-1,aaaf14b,pcbf_top,bench,run/test=order,,,pass,BENCH PASS
top-signoff-1,aaaf14b,pcbf_top,bench,run/test=registers,,,pass,BENCH PASS
top-signoff-1,aaaf14b,pcbf_top,bench,dut,,,pass,"pcbf_top must stand once, as dut; found: pcbf_tb.dut"
top-signoff-1,aaaf14b,pcbf_top,bench,clock/clk,,,pass,period_ns is 1.0; the runs applied 1.0 ns
top-signoff-1,aaaf14b,pcbf_top,bench,clock/s_axil_aclk,,,pass,period_ns is 2.0; the runs applied 2.0 ns
top-signoff-1,aaaf14b,pcbf_top,bench,reset,,,pass,"rst_n is low for 0.0211 to 25.5% of a run; some run must apply it, for under half its time"
top-signoff-1,aaaf14b,pcbf_top,coverage,pragmas,,,pass,"0 places switch coverage off, where [[coverage.exclude]] would give the reason"
top-signoff-1,aaaf14b,pcbf_top,coverage,lines,,,pass,"98.649 % (at least 90), 1168 of 1184 covered; not rtl/top/pcbf_axil_slave.sv:198, rtl/top/pcbf_axil_slave.sv:199, rtl/top/pcbf_axil_slave.sv:220, rtl/top/pcbf_axil_slave.sv:221 and 12 more; see /var/cache/pcbf_build/signoff/pcbf_top/coverage/uncovered.txt"
top-signoff-1,aaaf14b,pcbf_top,coverage,branches,,,pass,"97.566 % (at least 90), 441 of 452 covered; not rtl/top/pcbf_axil_slave.sv:195 (else), rtl/top/pcbf_axil_slave.sv:217 (else), rtl/top/pcbf_axil_slave.sv:243 (case), rtl/top/pcbf_axil_slave.sv:244 (else) and 7 more; see /var/cache/pcbf_build/signoff/pcbf_top/coverage/uncovered.txt"
top-signoff-1,aaaf14b,pcbf_top,mutants,all,,,pass,"93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside); see /var/cache/pcbf_build/signoff/pcbf_top/mutants/mutants.csv"
top-signoff-1,aaaf14b,pcbf_top,mutants,control,,,pass,"90 % (at least 70), 18 of 20 caught (2 others proved equivalent); see /var/cache/pcbf_build/signoff/pcbf_top/mutants/mutants.csv"
top-signoff-1,aaaf14b,pcbf_top,gatesim,synth/test=workload,,,pass,"passes from seed1, seed2, seed3, ones"
top-signoff-1,aaaf14b,pcbf_top,gatesim,synth/test=bursts,,,pass,"passes from seed1, seed2, seed3, ones"
top-signoff-1,aaaf14b,pcbf_top,gatesim,synth/test=tables,,,pass,"passes from seed1, seed2, seed3, ones"
top-signoff-1,aaaf14b,pcbf_top,gatesim,synth/test=grid,,,pass,"passes from seed1, seed2, seed3, ones"
top-signoff-1,aaaf14b,pcbf_top,gatesim,synth/test=resets,,,pass,"passes from seed1, seed2, seed3, ones"
top-signoff-1,aaaf14b,pcbf_top,gatesim,synth/test=last_block,,,pass,"passes from seed1, seed2, seed3, ones"
top-signoff-1,aaaf14b,pcbf_top,gatesim,synth/test=core_reset,,,pass,"passes from seed1, seed2, seed3, ones"
top-signoff-1,aaaf14b,pcbf_top,gatesim,synth/test=cut,,,pass,"passes from seed1, seed2, seed3, ones"
top-signoff-1,aaaf14b,pcbf_top,gatesim,synth/test=gaps,,,pass,"passes from seed1, seed2, seed3, ones"
top-signoff-1,aaaf14b,pcbf_top,gatesim,synth/test=order,,,pass,"passes from seed1, seed2, seed3, ones"
top-signoff-1,aaaf14b,pcbf_top,gatesim,synth/test=registers,,,pass,"passes from seed1, seed2, seed3, ones"
top-signoff-1,aaaf14b,pcbf_top,gatesim,final/test=workload,,,pass,"passes from seed1, seed2, seed3, ones"
top-signoff-1,aaaf14b,pcbf_top,gatesim,final/test=bursts,,,pass,"passes from seed1, seed2, seed3, ones"
top-signoff-1,aaaf14b,pcbf_top,gatesim,final/test=tables,,,pass,"passes from seed1, seed2, seed3, ones"
top-signoff-1,aaaf14b,pcbf_top,gatesim,final/test=grid,,,pass,"passes from seed1, seed2, seed3, ones"
top-signoff-1,aaaf14b,pcbf_top,gatesim,final/test=resets,,,pass,"passes from seed1, seed2, seed3, ones"
top-signoff-1,aaaf14b,pcbf_top,gatesim,final/test=last_block,,,pass,"passes from seed1, seed2, seed3, ones"
top-signoff-1,aaaf14b,pcbf_top,gatesim,final/test=core_reset,,,pass,"passes from seed1, seed2, seed3, ones"
top-signoff-1,aaaf14b,pcbf_top,gatesim,final/test=cut,,,pass,"passes from seed1, seed2, seed3, ones"
top-signoff-1,aaaf14b,pcbf_top,gatesim,final/test=gaps,,,pass,"passes from seed1, seed2, seed3, ones"
top-signoff-1,aaaf14b,pcbf_top,gatesim,final/test=order,,,pass,"passes from seed1, seed2, seed3, ones"
top-signoff-1,aaaf14b,pcbf_top,gatesim,final/test=registers,,,pass,"passes from seed1, seed2, seed3, ones"
top-signoff-1,aaaf14b,pcbf_top,size,mapped,,,pass,0 cell types with no Liberty and no [[macro]] entry
top-signoff-1,aaaf14b,pcbf_top,size,cells,,,pass,"13192 cells (at most 42000), buffers and ties aside; 28000 planned"
top-signoff-1,aaaf14b,pcbf_top,equiv,ports,,,pass,the same port bits as the synthesised netlist
top-signoff-1,aaaf14b,pcbf_top,equiv,outputs,,,pass,110 of 110 outputs proved equal to the synthesised netlist
top-signoff-1,aaaf14b,pcbf_top,equiv,registers,,,pass,3162 of 3162 registers' next states proved equal to the synthesised netlist
top-signoff-1,aaaf14b,pcbf_top,equiv,clocks,,,pass,3162 of 3162 registers' clocks and edges proved equal to the synthesised netlist
top-signoff-1,aaaf14b,pcbf_top,equiv,resets,,,pass,3162 of 3162 registers' resets and sets proved equal to the synthesised netlist
top-signoff-1,aaaf14b,pcbf_top,equiv,macros,,,pass,1380 of 1380 macro inputs proved equal to the synthesised netlist
top-signoff-1,aaaf14b,pcbf_top,rtl,ports,,,pass,the same port bits as the RTL
top-signoff-1,aaaf14b,pcbf_top,rtl,outputs,,,fail,"5 of 110 outputs differ from the RTL: s_axil_arready, s_axil_awready, s_axil_wready, s_axil_bresp[1], s_axil_rresp[1]"
top-signoff-1,aaaf14b,pcbf_top,rtl,registers,,,fail,"235 of 3001 registers' next states differ from the RTL: u_working_copy.beam_count[0], u_working_copy.beam_count[1], u_working_copy.beam_count[2], u_working_copy.beam_count[3], u_working_copy.beam_count[4] and 230 more"
top-signoff-1,aaaf14b,pcbf_top,rtl,clocks,,,pass,3000 of 3000 registers' clocks and edges proved equal to the RTL
top-signoff-1,aaaf14b,pcbf_top,rtl,resets,,,pass,3000 of 3000 registers' resets and sets proved equal to the RTL
top-signoff-1,aaaf14b,pcbf_top,rtl,macros,,,pass,1380 of 1380 macro inputs proved equal to the RTL
top-signoff-1,aaaf14b,pcbf_top,structure,latch,,,pass,0 unlisted latches
top-signoff-1,aaaf14b,pcbf_top,structure,loop,,,pass,0 unlisted combinational loops
top-signoff-1,aaaf14b,pcbf_top,structure,constant_output,,,fail,"2 constant outputs not listed under [[allow]] what = ""constant_output"": s_axil_bresp[0], s_axil_rresp[0]"
top-signoff-1,aaaf14b,pcbf_top,structure,unread_input,,,fail,"4 unread inputs not listed under [[allow]] what = ""unread_input"": s_axil_araddr[0], s_axil_araddr[1], s_axil_awaddr[0], s_axil_awaddr[1]"
top-signoff-1,aaaf14b,pcbf_top,structure,undriven,,,pass,0 unlisted undriven nets and pins
top-signoff-1,aaaf14b,pcbf_top,structure,drivers,,,pass,0 unlisted nets with drivers that can fight
top-signoff-1,aaaf14b,pcbf_top,crossings,clocked/func,func,,pass,0 registers whose clock pin can switch and takes no clock of the SDC
top-signoff-1,aaaf14b,pcbf_top,crossings,unlisted/func,func,,pass,0 crossings with no [[crossing]] entry
top-signoff-1,aaaf14b,pcbf_top,frozen,,,,n/a,
top-signoff-1,aaaf14b,pcbf_top,placement,placed,,,pass,0 instances are not placed
top-signoff-1,aaaf14b,pcbf_top,placement,inside,,,pass,0 cells lie outside the die
top-signoff-1,aaaf14b,pcbf_top,placement,legal,,,pass,check_placement: clean
top-signoff-1,aaaf14b,pcbf_top,placement,taps,,,pass,"12.42 um (at most 30), from u_axil_slave/_673_ at (412.722, 3.51) to a tap; 0 cells are too far"
top-signoff-1,aaaf14b,pcbf_top,macros,inside,,,pass,0 macros are not placed inside the die
top-signoff-1,aaaf14b,pcbf_top,macros,on_grid,,,pass,0 macros lie off the manufacturing grid of 0.001 um
top-signoff-1,aaaf14b,pcbf_top,macros,overlap,,,pass,0 overlaps
top-signoff-1,aaaf14b,pcbf_top,macros,supply/pcbf_part,,,pass,0 faults
top-signoff-1,aaaf14b,pcbf_top,macros,lef/pcbf_part,,,pass,0 differences from the LEF that the layout was made with
top-signoff-1,aaaf14b,pcbf_top,macros,liberty/pcbf_part,,,pass,0 differences from the LEF
top-signoff-1,aaaf14b,pcbf_top,macros,model/pcbf_part,,,pass,0 differences from the LEF
top-signoff-1,aaaf14b,pcbf_top,macros,supply/fakeram_256x128,,,pass,0 faults
top-signoff-1,aaaf14b,pcbf_top,macros,lef/fakeram_256x128,,,pass,0 differences from the LEF that the layout was made with
top-signoff-1,aaaf14b,pcbf_top,macros,liberty/fakeram_256x128,,,pass,0 differences from the LEF
top-signoff-1,aaaf14b,pcbf_top,macros,model/fakeram_256x128,,,pass,0 differences from the LEF
top-signoff-1,aaaf14b,pcbf_top,grid,nets,,,pass,0 kinds of supply net are missing
top-signoff-1,aaaf14b,pcbf_top,grid,pins,,,pass,0 supply pins are on no net of their kind (global_connect ties cells that were added late)
top-signoff-1,aaaf14b,pcbf_top,grid,ports,,,pass,0 ports have power and ground crossed
top-signoff-1,aaaf14b,pcbf_top,grid,fed/VDD,,,pass,has a way in
top-signoff-1,aaaf14b,pcbf_top,grid,connected/VDD,,,pass,0 pins and shapes are cut off
top-signoff-1,aaaf14b,pcbf_top,grid,fed/VSS,,,pass,has a way in
top-signoff-1,aaaf14b,pcbf_top,grid,connected/VSS,,,pass,0 pins and shapes are cut off
top-signoff-1,aaaf14b,pcbf_top,routing,inside,,,pass,0 signal nets have a wire or pin wholly outside the die
top-signoff-1,aaaf14b,pcbf_top,routing,opens,,,pass,0 of 23971 signal nets open
top-signoff-1,aaaf14b,pcbf_top,routing,rules,,,pass,0 violations
top-signoff-1,aaaf14b,pcbf_top,routing,shorts,,,pass,0 shorts
top-signoff-1,aaaf14b,pcbf_top,routing,top_layer,,,pass,0 nets above M7
top-signoff-1,aaaf14b,pcbf_top,routing,top_supply_layer,,,pass,0 nets above M9
top-signoff-1,aaaf14b,pcbf_top,antenna,,,,n/a,
top-signoff-1,aaaf14b,pcbf_top,power,annotated,,,pass,"100 % (at least 95), of 72702 pins"
top-signoff-1,aaaf14b,pcbf_top,power,total,,,pass,"428.8 mW on the run test=workload, mode func, corner TT"
top-signoff-1,aaaf14b,pcbf_top,power,period/clk,,,pass,"the workload test=workload runs clk at 1 ns, and the mode func signs it off at 1 ns"
top-signoff-1,aaaf14b,pcbf_top,power,period/s_axil_aclk,,,pass,"the workload test=workload runs s_axil_aclk at 2 ns, and the mode func signs it off at 2 ns"
top-signoff-1,aaaf14b,pcbf_top,ir,drop/VDD,,,fail,"2.0287 % (at most 2), 14.2 mV at u_part1 (264.864, 84.867)"
top-signoff-1,aaaf14b,pcbf_top,ir,drop/VSS,,,fail,"2.253 % (at most 2), 15.8 mV at u_part0 (85.752, 84.483)"
top-signoff-1,aaaf14b,pcbf_top,drc,gds/wires,,,pass,"0 wires, vias or pins of the database are missing from the GDS"
top-signoff-1,aaaf14b,pcbf_top,drc,gds/cells,,,pass,0 cells differ between the GDS and the database
top-signoff-1,aaaf14b,pcbf_top,drc,deck,,,pass,ran 258 rules; markers in /var/cache/pcbf_build/signoff/pcbf_top/drc/violations.txt
top-signoff-1,aaaf14b,pcbf_top,lvs,gds/wires,,,pass,"0 wires, vias or pins of the database are missing from the GDS"
top-signoff-1,aaaf14b,pcbf_top,lvs,gds/cells,,,pass,0 cells differ between the GDS and the database
top-signoff-1,aaaf14b,pcbf_top,lvs,wells,,,pass,0 n-wells reach no tap (fill every row)
top-signoff-1,aaaf14b,pcbf_top,lvs,devices,,,pass,0 shapes on device layers are drawn over the cells
top-signoff-1,aaaf14b,pcbf_top,lvs,ports,,,pass,0 of 349 ports lack their label on their pin
top-signoff-1,aaaf14b,pcbf_top,lvs,shorts,,,pass,0 shorts
top-signoff-1,aaaf14b,pcbf_top,lvs,opens,,,pass,0 of 23973 nets open
top-signoff-1,aaaf14b,pcbf_top,corners,typical,,typical,pass,a typical corner is needed for power and clock slew
top-signoff-1,aaaf14b,pcbf_top,corners,used,,,pass,0 corners are in no mode
top-signoff-1,aaaf14b,pcbf_top,corners,files/SS,,SS,pass,0 files don't suit a slow corner with max RC (*.spef_extractor rules never do)
top-signoff-1,aaaf14b,pcbf_top,corners,files/TT,,TT,pass,0 files don't suit a typical corner with nom RC (*.spef_extractor rules never do)
top-signoff-1,aaaf14b,pcbf_top,corners,files/FF,,FF,pass,0 files don't suit a fast corner with min RC (*.spef_extractor rules never do)
top-signoff-1,aaaf14b,pcbf_top,corners,span/func,func,,pass,1 slow corners with max RC and 1 fast ones with min RC (one of each at least)
top-signoff-1,aaaf14b,pcbf_top,corners,cells/func,func,,pass,cells take 1.87 times as long at slow as at fast (over 1)
top-signoff-1,aaaf14b,pcbf_top,corners,wires/func,func,,pass,wire capacitance is 41.52 pF at slow and 41.52 pF at fast
top-signoff-1,aaaf14b,pcbf_top,corners,span/shift,shift,,pass,1 slow corners with max RC and 1 fast ones with min RC (one of each at least)
top-signoff-1,aaaf14b,pcbf_top,corners,cells/shift,shift,,pass,cells take 1.87 times as long at slow as at fast (over 1)
top-signoff-1,aaaf14b,pcbf_top,corners,wires/shift,shift,,pass,wire capacitance is 41.52 pF at slow and 41.52 pF at fast
top-signoff-1,aaaf14b,pcbf_top,parasitics,SS,,SS,pass,0 of 23967 loaded nets have no or partial parasitics (unrouted or open?)
top-signoff-1,aaaf14b,pcbf_top,parasitics,TT,,TT,pass,0 of 23967 loaded nets have no or partial parasitics (unrouted or open?)
top-signoff-1,aaaf14b,pcbf_top,parasitics,FF,,FF,pass,0 of 23967 loaded nets have no or partial parasitics (unrouted or open?)
top-signoff-1,aaaf14b,pcbf_top,slack,setup/func/SS,func,SS,fail,"-0.092659 ns (at least 0), u_axil_slave/table_request$_SDFFE_PN0P_/QN to u_cfg_bridge/hub_wr_addr[2]$_SDFFE_PP0P_/D; 66 of 7740 endpoints miss, by 2.982 ns in all"
top-signoff-1,aaaf14b,pcbf_top,slack,output_setup/func/SS,func,SS,fail,"-0.012211 ns (at least 0), u_out_stream/g_entry[1].stored[3]$_DFF_P_/QN to scan_out[8]; 1 of 120 endpoints miss, by 0.01221 ns in all"
top-signoff-1,aaaf14b,pcbf_top,slack,hold/func/SS,func,SS,fail,"-0.022765 ns (at least 0), s_axil_rready to u_axil_slave/s_axil_rvalid$_SDFFE_PN0P_/D; 47 of 7740 endpoints miss, by 0.5089 ns in all"
top-signoff-1,aaaf14b,pcbf_top,slack,output_hold/func/SS,func,SS,pass,"0.1038 ns (at least 0), u_out_stream/m_axis_tdata[20]$_DFFE_PP_/QN to m_axis_tdata[20]"
top-signoff-1,aaaf14b,pcbf_top,slack,pulse_width/func/SS,func,SS,pass,"0.39117 ns (at least 0), u_combine/item_sum[14]$_DFFE_PP_/CLK"
top-signoff-1,aaaf14b,pcbf_top,slack,min_period/func/SS,func,SS,pass,"0.843 ns (at least 0), u_corner_turn/g_sram[0].u_sram/u_ram/clk"
top-signoff-1,aaaf14b,pcbf_top,slack,setup/func/TT,func,TT,pass,"0.049258 ns (at least 0), rst_n to u_axil_slave/local_reset_n$_DFF_P_/D"
top-signoff-1,aaaf14b,pcbf_top,slack,output_setup/func/TT,func,TT,pass,"0.11184 ns (at least 0), u_out_stream/g_entry[1].stored[3]$_DFF_P_/QN to scan_out[8]"
top-signoff-1,aaaf14b,pcbf_top,slack,hold/func/TT,func,TT,pass,"0.005003 ns (at least 0), s_axil_rready to u_axil_slave/s_axil_rvalid$_SDFFE_PN0P_/D"
top-signoff-1,aaaf14b,pcbf_top,slack,output_hold/func/TT,func,TT,pass,"0.069648 ns (at least 0), u_out_stream/m_axis_tdata[20]$_DFFE_PP_/QN to m_axis_tdata[20]"
top-signoff-1,aaaf14b,pcbf_top,slack,pulse_width/func/TT,func,TT,pass,"0.42322 ns (at least 0), u_combine/item_sum[28]$_DFFE_PP_/CLK"
top-signoff-1,aaaf14b,pcbf_top,slack,min_period/func/TT,func,TT,pass,"0.843 ns (at least 0), u_corner_turn/g_sram[0].u_sram/u_ram/clk"
top-signoff-1,aaaf14b,pcbf_top,slack,setup/func/FF,func,FF,pass,"0.081251 ns (at least 0), rst_n to u_axil_slave/local_reset_n$_DFF_P_/D"
top-signoff-1,aaaf14b,pcbf_top,slack,output_setup/func/FF,func,FF,pass,"0.16886 ns (at least 0), u_out_stream/g_entry[1].stored[3]$_DFF_P_/QN to scan_out[8]"
top-signoff-1,aaaf14b,pcbf_top,slack,hold/func/FF,func,FF,fail,"-0.029425 ns (at least 0), u_working_copy/beam_count[6]$_DFFE_PP_/QN to u_combine/item_sum[13]$_DFFE_PP_/SI; 35 of 7740 endpoints miss, by 0.5823 ns in all"
top-signoff-1,aaaf14b,pcbf_top,slack,output_hold/func/FF,func,FF,pass,"0.04918 ns (at least 0), u_out_stream/m_axis_tdata[20]$_DFFE_PP_/QN to m_axis_tdata[20]"
top-signoff-1,aaaf14b,pcbf_top,slack,pulse_width/func/FF,func,FF,pass,"0.43751 ns (at least 0), u_combine/item_sum[14]$_DFFE_PP_/CLK"
top-signoff-1,aaaf14b,pcbf_top,slack,min_period/func/FF,func,FF,pass,"0.843 ns (at least 0), u_corner_turn/g_sram[0].u_sram/u_ram/clk"
top-signoff-1,aaaf14b,pcbf_top,slack,setup/shift/SS,shift,SS,pass,"6.3526 ns (at least 0), s_axil_wvalid to u_regs/committed_beam_count[8]$_SDFFE_PN1P_/D"
top-signoff-1,aaaf14b,pcbf_top,slack,output_setup/shift/SS,shift,SS,pass,"6.4878 ns (at least 0), u_out_stream/g_entry[1].stored[3]$_DFF_P_/QN to scan_out[8]"
top-signoff-1,aaaf14b,pcbf_top,slack,hold/shift/SS,shift,SS,fail,"-0.022765 ns (at least 0), s_axil_rready to u_axil_slave/s_axil_rvalid$_SDFFE_PN0P_/D; 47 of 7740 endpoints miss, by 0.5089 ns in all"
top-signoff-1,aaaf14b,pcbf_top,slack,output_hold/shift/SS,shift,SS,pass,"0.093947 ns (at least 0), u_out_stream/m_axis_tdata[20]$_DFFE_PP_/QN to m_axis_tdata[20]"
top-signoff-1,aaaf14b,pcbf_top,slack,pulse_width/shift/SS,shift,SS,pass,"4.8912 ns (at least 0), u_combine/item_sum[14]$_DFFE_PP_/CLK"
top-signoff-1,aaaf14b,pcbf_top,slack,min_period/shift/SS,shift,SS,pass,"9.843 ns (at least 0), u_corner_turn/g_sram[0].u_sram/u_ram/clk"
top-signoff-1,aaaf14b,pcbf_top,slack,setup/shift/TT,shift,TT,pass,"6.5493 ns (at least 0), rst_n to u_axil_slave/local_reset_n$_DFF_P_/D"
top-signoff-1,aaaf14b,pcbf_top,slack,output_setup/shift/TT,shift,TT,pass,"6.6118 ns (at least 0), u_out_stream/g_entry[1].stored[3]$_DFF_P_/QN to scan_out[8]"
top-signoff-1,aaaf14b,pcbf_top,slack,hold/shift/TT,shift,TT,pass,"0.005003 ns (at least 0), s_axil_rready to u_axil_slave/s_axil_rvalid$_SDFFE_PN0P_/D"
top-signoff-1,aaaf14b,pcbf_top,slack,output_hold/shift/TT,shift,TT,pass,"0.062613 ns (at least 0), u_out_stream/m_axis_tdata[20]$_DFFE_PP_/QN to m_axis_tdata[20]"
top-signoff-1,aaaf14b,pcbf_top,slack,pulse_width/shift/TT,shift,TT,pass,"4.9232 ns (at least 0), u_combine/item_sum[24]$_DFFE_PP_/CLK"
top-signoff-1,aaaf14b,pcbf_top,slack,min_period/shift/TT,shift,TT,pass,"9.843 ns (at least 0), u_corner_turn/g_sram[0].u_sram/u_ram/clk"
top-signoff-1,aaaf14b,pcbf_top,slack,setup/shift/FF,shift,FF,pass,"6.5813 ns (at least 0), rst_n to u_axil_slave/local_reset_n$_DFF_P_/D"
top-signoff-1,aaaf14b,pcbf_top,slack,output_setup/shift/FF,shift,FF,pass,"6.6689 ns (at least 0), u_out_stream/g_entry[1].stored[3]$_DFF_P_/QN to scan_out[8]"
top-signoff-1,aaaf14b,pcbf_top,slack,hold/shift/FF,shift,FF,fail,"-0.029425 ns (at least 0), u_working_copy/beam_count[6]$_DFFE_PP_/QN to u_combine/item_sum[13]$_DFFE_PP_/SI; 35 of 7740 endpoints miss, by 0.5823 ns in all"
top-signoff-1,aaaf14b,pcbf_top,slack,output_hold/shift/FF,shift,FF,pass,"0.043305 ns (at least 0), u_out_stream/m_axis_tdata[20]$_DFFE_PP_/QN to m_axis_tdata[20]"
top-signoff-1,aaaf14b,pcbf_top,slack,pulse_width/shift/FF,shift,FF,pass,"4.9375 ns (at least 0), u_combine/item_sum[14]$_DFFE_PP_/CLK"
top-signoff-1,aaaf14b,pcbf_top,slack,min_period/shift/FF,shift,FF,pass,"9.843 ns (at least 0), u_corner_turn/g_sram[0].u_sram/u_ram/clk"
top-signoff-1,aaaf14b,pcbf_top,clocks,tree/func,func,,pass,3170 clock pins
top-signoff-1,aaaf14b,pcbf_top,clocks,port_skew/func/SS/clk,func,SS,fail,"0.071798 ns (at most 0.05), u_broadcast/partition_reset_n$_DFF_P_/CLK at 0.4365, mean 0.5083; 5 of 221 port registers over"
top-signoff-1,aaaf14b,pcbf_top,clocks,port_skew/func/SS/axil_clk,func,SS,pass,"0.0027529 ns (at most 0.1), u_axil_slave/register_index[2]$_DFFE_PP_/CLK at 0.4768, mean 0.4795; 0 of 296 port registers over"
top-signoff-1,aaaf14b,pcbf_top,clocks,slew/func/TT,func,TT,pass,"48.581 ps (at most 60), u_out_stream/m_axis_tdata[32]$_DFFE_PP_/CLK; 0 of 3162 pins over"
top-signoff-1,aaaf14b,pcbf_top,clocks,port_skew/func/TT/clk,func,TT,fail,"0.056804 ns (at most 0.05), u_broadcast/partition_reset_n$_DFF_P_/CLK at 0.3168, mean 0.3736; 2 of 221 port registers over"
top-signoff-1,aaaf14b,pcbf_top,clocks,port_skew/func/TT/axil_clk,func,TT,pass,"0.0025338 ns (at most 0.1), u_regs/committed_dump_length[18]$_SDFFE_PN0P_/CLK at 0.337, mean 0.3344; 0 of 296 port registers over"
top-signoff-1,aaaf14b,pcbf_top,clocks,port_skew/func/FF/clk,func,FF,fail,"0.050072 ns (at most 0.05), u_broadcast/partition_reset_n$_DFF_P_/CLK at 0.2568, mean 0.3068; 1 of 221 port registers over"
top-signoff-1,aaaf14b,pcbf_top,clocks,port_skew/func/FF/axil_clk,func,FF,pass,"0.0025544 ns (at most 0.1), u_regs/committed_dump_length[18]$_SDFFE_PN0P_/CLK at 0.2622, mean 0.2597; 0 of 296 port registers over"
top-signoff-1,aaaf14b,pcbf_top,clocks,tree/shift,shift,,pass,3170 clock pins
top-signoff-1,aaaf14b,pcbf_top,clocks,port_skew/shift/SS/clk,shift,SS,pass,"0.071798 ns (at most 0.5), u_broadcast/partition_reset_n$_DFF_P_/CLK at 0.4365, mean 0.5083; 0 of 221 port registers over"
top-signoff-1,aaaf14b,pcbf_top,clocks,port_skew/shift/SS/axil_clk,shift,SS,pass,"0.0027529 ns (at most 0.5), u_axil_slave/register_index[2]$_DFFE_PP_/CLK at 0.4768, mean 0.4795; 0 of 296 port registers over"
top-signoff-1,aaaf14b,pcbf_top,clocks,slew/shift/TT,shift,TT,pass,"48.581 ps (at most 60), u_out_stream/m_axis_tdata[32]$_DFFE_PP_/CLK; 0 of 3162 pins over"
top-signoff-1,aaaf14b,pcbf_top,clocks,port_skew/shift/TT/clk,shift,TT,pass,"0.056804 ns (at most 0.5), u_broadcast/partition_reset_n$_DFF_P_/CLK at 0.3168, mean 0.3736; 0 of 221 port registers over"
top-signoff-1,aaaf14b,pcbf_top,clocks,port_skew/shift/TT/axil_clk,shift,TT,pass,"0.0025338 ns (at most 0.5), u_regs/committed_dump_length[18]$_SDFFE_PN0P_/CLK at 0.337, mean 0.3344; 0 of 296 port registers over"
top-signoff-1,aaaf14b,pcbf_top,clocks,port_skew/shift/FF/clk,shift,FF,pass,"0.050072 ns (at most 0.5), u_broadcast/partition_reset_n$_DFF_P_/CLK at 0.2568, mean 0.3068; 0 of 221 port registers over"
top-signoff-1,aaaf14b,pcbf_top,clocks,port_skew/shift/FF/axil_clk,shift,FF,pass,"0.0025544 ns (at most 0.5), u_regs/committed_dump_length[18]$_SDFFE_PN0P_/CLK at 0.2622, mean 0.2597; 0 of 296 port registers over"
top-signoff-1,aaaf14b,pcbf_top,electrical,slew/func/SS,func,SS,fail,"317 pins over; worst u_combine/wire13260/A 0.6856 ns (at most 0.1), wire17961/A 0.5329 ns (at most 0.1)"
top-signoff-1,aaaf14b,pcbf_top,electrical,capacitance/func/SS,func,SS,pass,0 pins over; worst u_combine/_5816_/Y 4.108 fF (at most 23.04)
top-signoff-1,aaaf14b,pcbf_top,electrical,slew/func/TT,func,TT,fail,"112 pins over; worst u_combine/wire13260/A 0.6697 ns (at most 0.1), wire17961/A 0.5158 ns (at most 0.1)"
top-signoff-1,aaaf14b,pcbf_top,electrical,capacitance/func/TT,func,TT,pass,0 pins over; worst u_combine/_5816_/Y 4.251 fF (at most 23.04)
top-signoff-1,aaaf14b,pcbf_top,electrical,slew/func/FF,func,FF,fail,"118 pins over; worst u_combine/wire13260/A 0.6643 ns (at most 0.1), wire17961/A 0.5074 ns (at most 0.1)"
top-signoff-1,aaaf14b,pcbf_top,electrical,capacitance/func/FF,func,FF,pass,0 pins over; worst u_combine/_5816_/Y 4.537 fF (at most 23.04)
top-signoff-1,aaaf14b,pcbf_top,electrical,slew/shift/SS,shift,SS,fail,"317 pins over; worst u_combine/wire13260/A 0.6856 ns (at most 0.1), wire17961/A 0.5329 ns (at most 0.1)"
top-signoff-1,aaaf14b,pcbf_top,electrical,capacitance/shift/SS,shift,SS,pass,0 pins over; worst u_combine/_5816_/Y 4.108 fF (at most 23.04)
top-signoff-1,aaaf14b,pcbf_top,electrical,slew/shift/TT,shift,TT,fail,"112 pins over; worst u_combine/wire13260/A 0.6697 ns (at most 0.1), wire17961/A 0.5158 ns (at most 0.1)"
top-signoff-1,aaaf14b,pcbf_top,electrical,capacitance/shift/TT,shift,TT,pass,0 pins over; worst u_combine/_5816_/Y 4.251 fF (at most 23.04)
top-signoff-1,aaaf14b,pcbf_top,electrical,slew/shift/FF,shift,FF,fail,"118 pins over; worst u_combine/wire13260/A 0.6643 ns (at most 0.1), wire17961/A 0.5074 ns (at most 0.1)"
top-signoff-1,aaaf14b,pcbf_top,electrical,capacitance/shift/FF,shift,FF,pass,0 pins over; worst u_combine/_5816_/Y 4.537 fF (at most 23.04)
top-signoff-1,aaaf14b,pcbf_top,electrical,port_buffers,,,pass,0 ports meet logic with no buffer or pad between
top-signoff-1,aaaf14b,pcbf_top,sdc,read/func,func,,pass,holds at 3 corners
top-signoff-1,aaaf14b,pcbf_top,sdc,no_help/func,func,,pass,holds at 3 corners
top-signoff-1,aaaf14b,pcbf_top,sdc,derate/func,func,,pass,holds at 3 corners
top-signoff-1,aaaf14b,pcbf_top,sdc,period/func,func,,pass,holds at 3 corners
top-signoff-1,aaaf14b,pcbf_top,sdc,uncertainty/func,func,,pass,holds at 3 corners
top-signoff-1,aaaf14b,pcbf_top,sdc,input_delay/func,func,,pass,holds at 3 corners
top-signoff-1,aaaf14b,pcbf_top,sdc,output_delay/func,func,,pass,holds at 3 corners
top-signoff-1,aaaf14b,pcbf_top,sdc,driver/func,func,,pass,holds at 3 corners
top-signoff-1,aaaf14b,pcbf_top,sdc,load/func,func,,pass,holds at 3 corners
top-signoff-1,aaaf14b,pcbf_top,sdc,limits/func,func,,pass,holds at 3 corners
top-signoff-1,aaaf14b,pcbf_top,sdc,read/shift,shift,,pass,holds at 3 corners
top-signoff-1,aaaf14b,pcbf_top,sdc,no_help/shift,shift,,pass,holds at 3 corners
top-signoff-1,aaaf14b,pcbf_top,sdc,derate/shift,shift,,pass,holds at 3 corners
top-signoff-1,aaaf14b,pcbf_top,sdc,period/shift,shift,,pass,holds at 3 corners
top-signoff-1,aaaf14b,pcbf_top,sdc,uncertainty/shift,shift,,pass,holds at 3 corners
top-signoff-1,aaaf14b,pcbf_top,sdc,input_delay/shift,shift,,pass,holds at 3 corners
top-signoff-1,aaaf14b,pcbf_top,sdc,output_delay/shift,shift,,pass,holds at 3 corners
top-signoff-1,aaaf14b,pcbf_top,sdc,driver/shift,shift,,pass,holds at 3 corners
top-signoff-1,aaaf14b,pcbf_top,sdc,load/shift,shift,,pass,holds at 3 corners
top-signoff-1,aaaf14b,pcbf_top,sdc,limits/shift,shift,,pass,holds at 3 corners
top-signoff-1,aaaf14b,pcbf_top,sdc,target/clk,,,pass,"1 ns (at most 1), the shortest period of any mode, against the design's target_ns"
top-signoff-1,aaaf14b,pcbf_top,sdc,target/s_axil_aclk,,,pass,"2 ns (at most 2), the shortest period of any mode, against the design's target_ns"
top-signoff-1,aaaf14b,pcbf_top,sdc,unmatched,,,pass,0 tighter limits bind nothing (optional = true where only some variants have it)
top-signoff-1,aaaf14b,pcbf_top,constrained,views,,,pass,0 cells or macros on signal nets have no Liberty view
top-signoff-1,aaaf14b,pcbf_top,constrained,input_delay/func,func,,pass,0 inputs have no set_input_delay
top-signoff-1,aaaf14b,pcbf_top,constrained,output_delay/func,func,,pass,0 outputs have no set_output_delay
top-signoff-1,aaaf14b,pcbf_top,constrained,clock/func,func,,pass,0 register clock pins have no clock
top-signoff-1,aaaf14b,pcbf_top,constrained,endpoints/func,func,,pass,0 endpoints are unconstrained
top-signoff-1,aaaf14b,pcbf_top,constrained,loops/func,func,,pass,"0 arcs, at which the timer cuts a loop, have no set_disable_timing"
top-signoff-1,aaaf14b,pcbf_top,constrained,generated_clocks/func,func,,pass,0 generated clocks don't reach their master
top-signoff-1,aaaf14b,pcbf_top,constrained,crossings/func,func,,pass,every path between clocks is timed or bounded
top-signoff-1,aaaf14b,pcbf_top,constrained,input_delay/shift,shift,,pass,0 inputs have no set_input_delay
top-signoff-1,aaaf14b,pcbf_top,constrained,output_delay/shift,shift,,pass,0 outputs have no set_output_delay
top-signoff-1,aaaf14b,pcbf_top,constrained,clock/shift,shift,,pass,0 register clock pins have no clock
top-signoff-1,aaaf14b,pcbf_top,constrained,endpoints/shift,shift,,pass,0 endpoints are unconstrained
top-signoff-1,aaaf14b,pcbf_top,constrained,loops/shift,shift,,pass,"0 arcs, at which the timer cuts a loop, have no set_disable_timing"
top-signoff-1,aaaf14b,pcbf_top,constrained,generated_clocks/shift,shift,,pass,0 generated clocks don't reach their master
top-signoff-1,aaaf14b,pcbf_top,constrained,crossings/shift,shift,,pass,every path between clocks is timed or bounded
top-signoff-1,aaaf14b,pcbf_top,constrained,inputs,,,pass,0 inputs are cut in every mode (give an asynchronous one a set_max_delay)
top-signoff-1,aaaf14b,pcbf_top,constrained,port_hold,,,pass,"0 ports are timed against a clock for setup, with hold cut (give an asynchronous one a set_max_delay)"
top-signoff-1,aaaf14b,pcbf_top,constrained,held,,,pass,"0 resets or [[inserted]] enables keep one value in every mode (free them, or add the other [[mode]])"
top-signoff-1,aaaf14b,pcbf_top,constrained,registers,,,pass,0 registers are clocked in no mode
top-signoff-1,aaaf14b,pcbf_top,exceptions,reasons,,,pass,"0 of 2 exceptions have no reason (a comment of three words or more right above or after it, or -comment)"
top-signoff-1,aaaf14b,pcbf_top,exceptions,paths,,,pass,0 of 2 exceptions match no path in any mode
top-signoff-1,aaaf14b,pcbf_top,exceptions,blanket,,,pass,none
top-signoff-1,aaaf14b,pcbf_top,rebuilt,,,,n/a,
top-signoff-1,aaaf14b,pcbf_top,levels,pcbf_part,,,fail,"build/signoff/pcbf_part/report.json says FAIL, but changed since: rtl/part/pcbf_bc_input.sv, rtl/part/pcbf_beam_ctrl.sv, rtl/part/pcbf_part.sv, rtl/part/pcbf_vis_accum.sv, rtl/part/pcbf_vis_banks.sv and 4 more"
top-signoff-1,aaaf14b,pcbf_top,goals,sweep_cycles_at_two_lanes,,,pass,1.3982e+05 (at most 1.6e+05)
top-signoff-1,aaaf14b,pcbf_top,faults,,,,n/a,
top-signoff-1,aaaf14b,pcbf_top,record,run,,,error,"runs/signoff.csv has no row for pcbf_top: run once with --record, and commit it"
top-signoff-1,aaaf14b,pcbf_top,verdict,,,,FAIL,
