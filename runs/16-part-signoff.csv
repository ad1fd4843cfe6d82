run,commit,design,check,item,mode,corner,status,text
part-signoff-1,388186e,pcbf_part,lock,files,,,pass,0 of 2 locked files are missing or changed
part-signoff-1,388186e,pcbf_part,lock,limits,,,pass,0 locked limits files of this name are not included
part-signoff-1,388186e,pcbf_part,design,keys,,,pass,0 keys missing from the design's JSON
part-signoff-1,388186e,pcbf_part,design,files,,,pass,0 named files do not exist
part-signoff-1,388186e,pcbf_part,design,platform,,,pass,"platform is asap7, the kit asap7 (a second kit takes its own designs/NAME.json)"
part-signoff-1,388186e,pcbf_part,design,macros,,,pass,"0 macros of the RTL are missing from ""macros"""
part-signoff-1,388186e,pcbf_part,design,ports,,,pass,0 ports are neither scalars nor packed vectors
part-signoff-1,388186e,pcbf_part,design,clocks,,,pass,"0 clocks lack a port that is an input of the top, period_ns or target_ns"
part-signoff-1,388186e,pcbf_part,design,resets,,,pass,"0 resets lack a port that is an input of the top, or active (""low"" or ""high"")"
part-signoff-1,388186e,pcbf_part,design,rtl/system_tasks,,,pass,0 system tasks outside assertions
part-signoff-1,388186e,pcbf_part,design,rtl/tool_switches,,,pass,"0 places where one tool reads other code than another, assertions aside"
part-signoff-1,388186e,pcbf_part,design,bench/runs,,,pass,11 runs (at most 12)
part-signoff-1,388186e,pcbf_part,design,bench/parameters,,,pass,0 overrides of the design's parameters
part-signoff-1,388186e,pcbf_part,design,bench/inside,,,pass,0 places where the bench reaches inside the design
part-signoff-1,388186e,pcbf_part,design,bench/dpi,,,pass,0 calls out of SystemVerilog
part-signoff-1,388186e,pcbf_part,design,bench/writes,,,pass,0 places where the bench writes a file
part-signoff-1,388186e,pcbf_part,bench,run/test=workload,,,pass,BENCH PASS
part-signoff-1,388186e,pcbf_part,bench,run/test=bursts,,,pass,BENCH PASS
part-signoff-1,388186e,pcbf_part,bench,run/test=tables,,,pass,BENCH PASS
part-signoff-1,388186e,pcbf_part,bench,run/test=grid,,,pass,BENCH PASS
part-signoff-1,388186e,pcbf_part,bench,run/test=resets,,,pass,BENCH PASS
part-signoff-1,388186e,pcbf_part,bench,run/test=last_block,,,pass,BENCH PASS
part-signoff-1,388186e,pcbf_part,bench,run/test=core_reset,,,pass,BENCH PASS
part-signoff-1,388186e,pcbf_part,bench,run/test=cut,,,pass,BENCH PASS
part-signoff-1,388186e,pcbf_part,bench,run/test=gaps,,,pass,BENCH PASS
part-signoff-1,388186e,pcbf_part,bench,run/test=order,,,pass,BENCH PASS
part-signoff-1,388186e,pcbf_part,bench,run/test=registers,,,pass,BENCH PASS
part-signoff-1,388186e,pcbf_part,bench,dut,,,pass,"pcbf_part must stand as pcbf_tb.dut.u_part0; found: pcbf_tb.dut.u_part0, pcbf_tb.dut.u_part1, pcbf_tb.dut.u_part2, pcbf_tb.dut.u_part3"
part-signoff-1,388186e,pcbf_part,bench,clock/clk,,,pass,period_ns is 1.0; the runs applied 1.0 ns
part-signoff-1,388186e,pcbf_part,bench,reset,,,pass,"rst_n is low for 0.0213 to 25.5% of a run; some run must apply it, for under half its time"
part-signoff-1,388186e,pcbf_part,coverage,pragmas,,,pass,"0 places switch coverage off, where [[coverage.exclude]] would give the reason"
part-signoff-1,388186e,pcbf_part,coverage,lines,,,pass,"100 % (at least 90), 434 of 434 covered"
part-signoff-1,388186e,pcbf_part,coverage,branches,,,pass,"100 % (at least 90), 123 of 123 covered"
part-signoff-1,388186e,pcbf_part,mutants,all,,,pass,"96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside); see /var/cache/pcbf_build/signoff/pcbf_part/mutants/mutants.csv"
part-signoff-1,388186e,pcbf_part,mutants,control,,,pass,"90 % (at least 70), 18 of 20 caught (1 others proved equivalent, 2 set aside); see /var/cache/pcbf_build/signoff/pcbf_part/mutants/mutants.csv"
part-signoff-1,388186e,pcbf_part,gatesim,synth/test=workload,,,fail,fails from ones: %Error: pcbf_combine.sv:293: Assertion failed in pcbf_tb.dut.u_combine: partial power without a channel step; see /var/cache/pcbf_build/signoff/pcbf_part/gatesim/synth/run.test=workload.ones.log
part-signoff-1,388186e,pcbf_part,gatesim,synth/test=bursts,,,fail,fails from ones: %Error: pcbf_combine.sv:293: Assertion failed in pcbf_tb.dut.u_combine: partial power without a channel step; see /var/cache/pcbf_build/signoff/pcbf_part/gatesim/synth/run.test=bursts.ones.log
part-signoff-1,388186e,pcbf_part,gatesim,synth/test=tables,,,fail,fails from ones: %Error: pcbf_combine.sv:293: Assertion failed in pcbf_tb.dut.u_combine: partial power without a channel step; see /var/cache/pcbf_build/signoff/pcbf_part/gatesim/synth/run.test=tables.ones.log
part-signoff-1,388186e,pcbf_part,gatesim,synth/test=grid,,,fail,fails from ones: %Error: pcbf_combine.sv:293: Assertion failed in pcbf_tb.dut.u_combine: partial power without a channel step; see /var/cache/pcbf_build/signoff/pcbf_part/gatesim/synth/run.test=grid.ones.log
part-signoff-1,388186e,pcbf_part,gatesim,synth/test=resets,,,fail,fails from ones: %Error: pcbf_combine.sv:293: Assertion failed in pcbf_tb.dut.u_combine: partial power without a channel step; see /var/cache/pcbf_build/signoff/pcbf_part/gatesim/synth/run.test=resets.ones.log
part-signoff-1,388186e,pcbf_part,gatesim,synth/test=last_block,,,fail,fails from ones: %Error: pcbf_combine.sv:293: Assertion failed in pcbf_tb.dut.u_combine: partial power without a channel step; see /var/cache/pcbf_build/signoff/pcbf_part/gatesim/synth/run.test=last_block.ones.log
part-signoff-1,388186e,pcbf_part,gatesim,synth/test=core_reset,,,fail,fails from ones: %Error: pcbf_combine.sv:293: Assertion failed in pcbf_tb.dut.u_combine: partial power without a channel step; see /var/cache/pcbf_build/signoff/pcbf_part/gatesim/synth/run.test=core_reset.ones.log
part-signoff-1,388186e,pcbf_part,gatesim,synth/test=cut,,,fail,fails from ones: %Error: pcbf_combine.sv:293: Assertion failed in pcbf_tb.dut.u_combine: partial power without a channel step; see /var/cache/pcbf_build/signoff/pcbf_part/gatesim/synth/run.test=cut.ones.log
part-signoff-1,388186e,pcbf_part,gatesim,synth/test=gaps,,,fail,fails from ones: %Error: pcbf_combine.sv:293: Assertion failed in pcbf_tb.dut.u_combine: partial power without a channel step; see /var/cache/pcbf_build/signoff/pcbf_part/gatesim/synth/run.test=gaps.ones.log
part-signoff-1,388186e,pcbf_part,gatesim,synth/test=order,,,fail,fails from ones: %Error: pcbf_combine.sv:293: Assertion failed in pcbf_tb.dut.u_combine: partial power without a channel step; see /var/cache/pcbf_build/signoff/pcbf_part/gatesim/synth/run.test=order.ones.log
part-signoff-1,388186e,pcbf_part,gatesim,synth/test=registers,,,fail,fails from ones: %Error: pcbf_combine.sv:293: Assertion failed in pcbf_tb.dut.u_combine: partial power without a channel step; see /var/cache/pcbf_build/signoff/pcbf_part/gatesim/synth/run.test=registers.ones.log
part-signoff-1,388186e,pcbf_part,gatesim,final/test=workload,,,fail,fails from ones: %Error: pcbf_combine.sv:293: Assertion failed in pcbf_tb.dut.u_combine: partial power without a channel step; see /var/cache/pcbf_build/signoff/pcbf_part/gatesim/final/run.test=workload.ones.log
part-signoff-1,388186e,pcbf_part,gatesim,final/test=bursts,,,fail,fails from ones: %Error: pcbf_combine.sv:293: Assertion failed in pcbf_tb.dut.u_combine: partial power without a channel step; see /var/cache/pcbf_build/signoff/pcbf_part/gatesim/final/run.test=bursts.ones.log
part-signoff-1,388186e,pcbf_part,gatesim,final/test=tables,,,fail,fails from ones: %Error: pcbf_combine.sv:293: Assertion failed in pcbf_tb.dut.u_combine: partial power without a channel step; see /var/cache/pcbf_build/signoff/pcbf_part/gatesim/final/run.test=tables.ones.log
part-signoff-1,388186e,pcbf_part,gatesim,final/test=grid,,,fail,fails from ones: %Error: pcbf_combine.sv:293: Assertion failed in pcbf_tb.dut.u_combine: partial power without a channel step; see /var/cache/pcbf_build/signoff/pcbf_part/gatesim/final/run.test=grid.ones.log
part-signoff-1,388186e,pcbf_part,gatesim,final/test=resets,,,fail,fails from ones: %Error: pcbf_combine.sv:293: Assertion failed in pcbf_tb.dut.u_combine: partial power without a channel step; see /var/cache/pcbf_build/signoff/pcbf_part/gatesim/final/run.test=resets.ones.log
part-signoff-1,388186e,pcbf_part,gatesim,final/test=last_block,,,fail,fails from ones: %Error: pcbf_combine.sv:293: Assertion failed in pcbf_tb.dut.u_combine: partial power without a channel step; see /var/cache/pcbf_build/signoff/pcbf_part/gatesim/final/run.test=last_block.ones.log
part-signoff-1,388186e,pcbf_part,gatesim,final/test=core_reset,,,fail,fails from ones: %Error: pcbf_combine.sv:293: Assertion failed in pcbf_tb.dut.u_combine: partial power without a channel step; see /var/cache/pcbf_build/signoff/pcbf_part/gatesim/final/run.test=core_reset.ones.log
part-signoff-1,388186e,pcbf_part,gatesim,final/test=cut,,,fail,fails from ones: %Error: pcbf_combine.sv:293: Assertion failed in pcbf_tb.dut.u_combine: partial power without a channel step; see /var/cache/pcbf_build/signoff/pcbf_part/gatesim/final/run.test=cut.ones.log
part-signoff-1,388186e,pcbf_part,gatesim,final/test=gaps,,,fail,fails from ones: %Error: pcbf_combine.sv:293: Assertion failed in pcbf_tb.dut.u_combine: partial power without a channel step; see /var/cache/pcbf_build/signoff/pcbf_part/gatesim/final/run.test=gaps.ones.log
part-signoff-1,388186e,pcbf_part,gatesim,final/test=order,,,fail,fails from ones: %Error: pcbf_combine.sv:293: Assertion failed in pcbf_tb.dut.u_combine: partial power without a channel step; see /var/cache/pcbf_build/signoff/pcbf_part/gatesim/final/run.test=order.ones.log
part-signoff-1,388186e,pcbf_part,gatesim,final/test=registers,,,fail,fails from ones: %Error: pcbf_combine.sv:293: Assertion failed in pcbf_tb.dut.u_combine: partial power without a channel step; see /var/cache/pcbf_build/signoff/pcbf_part/gatesim/final/run.test=registers.ones.log
part-signoff-1,388186e,pcbf_part,size,mapped,,,pass,0 cell types with no Liberty and no [[macro]] entry
part-signoff-1,388186e,pcbf_part,size,cells,,,pass,"48319 cells (at most 78000), buffers and ties aside; 52000 planned"
part-signoff-1,388186e,pcbf_part,size,pending/*,,,fail,nothing fails under the pending row pcbf_part:size: remove the row
part-signoff-1,388186e,pcbf_part,equiv,ports,,,pass,the same port bits as the synthesised netlist
part-signoff-1,388186e,pcbf_part,equiv,outputs,,,pass,74 of 74 outputs proved equal to the synthesised netlist
part-signoff-1,388186e,pcbf_part,equiv,registers,,,pass,5864 of 5864 registers' next states proved equal to the synthesised netlist
part-signoff-1,388186e,pcbf_part,equiv,clocks,,,pass,5864 of 5864 registers' clocks and edges proved equal to the synthesised netlist
part-signoff-1,388186e,pcbf_part,equiv,resets,,,pass,5864 of 5864 registers' resets and sets proved equal to the synthesised netlist
part-signoff-1,388186e,pcbf_part,equiv,macros,,,pass,744 of 744 macro inputs proved equal to the synthesised netlist
part-signoff-1,388186e,pcbf_part,rtl,ports,,,pass,the same port bits as the RTL
part-signoff-1,388186e,pcbf_part,rtl,outputs,,,pass,74 of 74 outputs proved equal to the RTL
part-signoff-1,388186e,pcbf_part,rtl,registers,,,pass,5895 of 6038 registers' next states proved equal to the RTL
part-signoff-1,388186e,pcbf_part,rtl,clocks,,,pass,6034 of 6034 registers' clocks and edges proved equal to the RTL
part-signoff-1,388186e,pcbf_part,rtl,resets,,,pass,6034 of 6034 registers' resets and sets proved equal to the RTL
part-signoff-1,388186e,pcbf_part,rtl,macros,,,pass,744 of 744 macro inputs proved equal to the RTL
part-signoff-1,388186e,pcbf_part,rtl,random,,,pass,0 differences from the RTL in 64 random runs of 20000 cycles
part-signoff-1,388186e,pcbf_part,structure,latch,,,pass,0 unlisted latches
part-signoff-1,388186e,pcbf_part,structure,loop,,,pass,0 unlisted combinational loops
part-signoff-1,388186e,pcbf_part,structure,constant_output,,,pass,0 unlisted constant outputs
part-signoff-1,388186e,pcbf_part,structure,unread_input,,,pass,0 unlisted unread inputs
part-signoff-1,388186e,pcbf_part,structure,undriven,,,pass,0 unlisted undriven nets and pins
part-signoff-1,388186e,pcbf_part,structure,drivers,,,pass,0 unlisted nets with drivers that can fight
part-signoff-1,388186e,pcbf_part,crossings,clocked/func,func,,pass,0 registers whose clock pin can switch and takes no clock of the SDC
part-signoff-1,388186e,pcbf_part,crossings,unlisted/func,func,,pass,0 crossings with no [[crossing]] entry
part-signoff-1,388186e,pcbf_part,frozen,,,,n/a,
part-signoff-1,388186e,pcbf_part,placement,placed,,,pass,0 instances are not placed
part-signoff-1,388186e,pcbf_part,placement,inside,,,pass,0 cells lie outside the die
part-signoff-1,388186e,pcbf_part,placement,legal,,,pass,check_placement: clean
part-signoff-1,388186e,pcbf_part,placement,taps,,,pass,"12.42 um (at most 30), from g_beam_lane[0].u_beam_lane/_12766_ at (58.266, 127.17) to a tap; 0 cells are too far"
part-signoff-1,388186e,pcbf_part,macros,inside,,,pass,0 macros are not placed inside the die
part-signoff-1,388186e,pcbf_part,macros,on_grid,,,pass,0 macros lie off the manufacturing grid of 0.001 um
part-signoff-1,388186e,pcbf_part,macros,overlap,,,pass,0 overlaps
part-signoff-1,388186e,pcbf_part,macros,supply/fakeram_256x64,,,pass,0 faults
part-signoff-1,388186e,pcbf_part,macros,lef/fakeram_256x64,,,pass,0 differences from the LEF that the layout was made with
part-signoff-1,388186e,pcbf_part,macros,liberty/fakeram_256x64,,,pass,0 differences from the LEF
part-signoff-1,388186e,pcbf_part,macros,model/fakeram_256x64,,,pass,0 differences from the LEF
part-signoff-1,388186e,pcbf_part,macros,supply/fakeregfile_64x64,,,pass,0 faults
part-signoff-1,388186e,pcbf_part,macros,lef/fakeregfile_64x64,,,pass,0 differences from the LEF that the layout was made with
part-signoff-1,388186e,pcbf_part,macros,liberty/fakeregfile_64x64,,,pass,0 differences from the LEF
part-signoff-1,388186e,pcbf_part,macros,model/fakeregfile_64x64,,,pass,0 differences from the LEF
part-signoff-1,388186e,pcbf_part,grid,nets,,,pass,0 kinds of supply net are missing
part-signoff-1,388186e,pcbf_part,grid,pins,,,pass,0 supply pins are on no net of their kind (global_connect ties cells that were added late)
part-signoff-1,388186e,pcbf_part,grid,ports,,,pass,0 ports have power and ground crossed
part-signoff-1,388186e,pcbf_part,grid,fed/VDD,,,pass,has a way in
part-signoff-1,388186e,pcbf_part,grid,connected/VDD,,,pass,0 pins and shapes are cut off
part-signoff-1,388186e,pcbf_part,grid,fed/VSS,,,pass,has a way in
part-signoff-1,388186e,pcbf_part,grid,connected/VSS,,,pass,0 pins and shapes are cut off
part-signoff-1,388186e,pcbf_part,routing,inside,,,pass,0 signal nets have a wire or pin wholly outside the die
part-signoff-1,388186e,pcbf_part,routing,opens,,,pass,0 of 63726 signal nets open
part-signoff-1,388186e,pcbf_part,routing,rules,,,pass,0 violations
part-signoff-1,388186e,pcbf_part,routing,shorts,,,pass,0 shorts
part-signoff-1,388186e,pcbf_part,routing,top_layer,,,pass,0 nets above M6
part-signoff-1,388186e,pcbf_part,routing,top_supply_layer,,,pass,0 nets above M6
part-signoff-1,388186e,pcbf_part,antenna,,,,n/a,
part-signoff-1,388186e,pcbf_part,power,annotated,,,pass,"100 % (at least 95), of 207526 pins"
part-signoff-1,388186e,pcbf_part,power,total,,,pass,"95.36 mW on the run test=workload, mode func, corner TT"
part-signoff-1,388186e,pcbf_part,power,period/clk,,,pass,"the workload test=workload runs clk at 1 ns, and the mode func signs it off at 1 ns"
part-signoff-1,388186e,pcbf_part,ir,drop/VDD,,,fail,"0.69814 % (at most 0.5), 4.89 mV at clkbuf_leaf_27_clk (121.014, 46.17)"
part-signoff-1,388186e,pcbf_part,ir,drop/VSS,,,pass,"0.35786 % (at most 0.5), 2.5 mV at u_steer_table/u_table/u_regfile (91.952, 104.112)"
part-signoff-1,388186e,pcbf_part,drc,gds/wires,,,pass,"0 wires, vias or pins of the database are missing from the GDS"
part-signoff-1,388186e,pcbf_part,drc,gds/cells,,,pass,0 cells differ between the GDS and the database
part-signoff-1,388186e,pcbf_part,drc,deck,,,pass,ran 258 rules; markers in /var/cache/pcbf_build/signoff/pcbf_part/drc/violations.txt
part-signoff-1,388186e,pcbf_part,lvs,gds/wires,,,pass,"0 wires, vias or pins of the database are missing from the GDS"
part-signoff-1,388186e,pcbf_part,lvs,gds/cells,,,pass,0 cells differ between the GDS and the database
part-signoff-1,388186e,pcbf_part,lvs,wells,,,pass,0 n-wells reach no tap (fill every row)
part-signoff-1,388186e,pcbf_part,lvs,devices,,,pass,0 shapes on device layers are drawn over the cells
part-signoff-1,388186e,pcbf_part,lvs,ports,,,pass,0 of 288 ports lack their label on their pin
part-signoff-1,388186e,pcbf_part,lvs,shorts,,,pass,0 shorts
part-signoff-1,388186e,pcbf_part,lvs,opens,,,pass,0 of 63728 nets open
part-signoff-1,388186e,pcbf_part,corners,typical,,typical,pass,a typical corner is needed for power and clock slew
part-signoff-1,388186e,pcbf_part,corners,used,,,pass,0 corners are in no mode
part-signoff-1,388186e,pcbf_part,corners,files/SS,,SS,pass,0 files don't suit a slow corner with max RC (*.spef_extractor rules never do)
part-signoff-1,388186e,pcbf_part,corners,files/TT,,TT,pass,0 files don't suit a typical corner with nom RC (*.spef_extractor rules never do)
part-signoff-1,388186e,pcbf_part,corners,files/FF,,FF,pass,0 files don't suit a fast corner with min RC (*.spef_extractor rules never do)
part-signoff-1,388186e,pcbf_part,corners,span/func,func,,pass,1 slow corners with max RC and 1 fast ones with min RC (one of each at least)
part-signoff-1,388186e,pcbf_part,corners,cells/func,func,,pass,cells take 1.88 times as long at slow as at fast (over 1)
part-signoff-1,388186e,pcbf_part,corners,wires/func,func,,pass,wire capacitance is 46.44 pF at slow and 46.44 pF at fast
part-signoff-1,388186e,pcbf_part,corners,span/shift,shift,,pass,1 slow corners with max RC and 1 fast ones with min RC (one of each at least)
part-signoff-1,388186e,pcbf_part,corners,cells/shift,shift,,pass,cells take 1.88 times as long at slow as at fast (over 1)
part-signoff-1,388186e,pcbf_part,corners,wires/shift,shift,,pass,wire capacitance is 46.44 pF at slow and 46.44 pF at fast
part-signoff-1,388186e,pcbf_part,parasitics,SS,,SS,pass,0 of 63726 loaded nets have no or partial parasitics (unrouted or open?)
part-signoff-1,388186e,pcbf_part,parasitics,TT,,TT,pass,0 of 63726 loaded nets have no or partial parasitics (unrouted or open?)
part-signoff-1,388186e,pcbf_part,parasitics,FF,,FF,pass,0 of 63726 loaded nets have no or partial parasitics (unrouted or open?)
part-signoff-1,388186e,pcbf_part,slack,setup/func/SS,func,SS,pass,"0.013456 ns (at least 0), u_beam_ctrl/beam_l[3]$_DFFE_PP_/QN to g_beam_lane[0].u_beam_lane/l_low[22]$_DFF_P_/D"
part-signoff-1,388186e,pcbf_part,slack,output_setup/func/SS,func,SS,pass,"0.17445 ns (at least 0), u_beam_ctrl/cfg_rd_data[5]$_DFFE_PP_/QN to cfg_rd_data[5]"
part-signoff-1,388186e,pcbf_part,slack,hold/func/SS,func,SS,pass,"0.00224 ns (at least 0), g_xlane[15].u_xlane/odd_real[12]$_DFF_P_/QN to u_beam_ctrl/beam_l[14]$_DFFE_PP_/SI"
part-signoff-1,388186e,pcbf_part,slack,output_hold/func/SS,func,SS,pass,"0.095453 ns (at least 0), u_vis_accum/hold[433]$_DFF_P_/QN to scan_out[4]"
part-signoff-1,388186e,pcbf_part,slack,pulse_width/func/SS,func,SS,pass,"0.40116 ns (at least 0), u_vis_banks/g_bank[7].write$_SDFF_PN0_/CLK"
part-signoff-1,388186e,pcbf_part,slack,min_period/func/SS,func,SS,pass,"0.843 ns (at least 0), u_steer_table/u_table/u_regfile/rclk"
part-signoff-1,388186e,pcbf_part,slack,setup/func/TT,func,TT,pass,"0.17028 ns (at least 0), bc_data[95] to u_bc_input/g_copy[0].u_copy/vector_data[95]$_DFF_P_/D"
part-signoff-1,388186e,pcbf_part,slack,output_setup/func/TT,func,TT,pass,"0.24185 ns (at least 0), g_beam_lane[0].u_beam_lane/partial[4]$_DFF_P_/QN to bp_data[4]"
part-signoff-1,388186e,pcbf_part,slack,hold/func/TT,func,TT,pass,"0.012649 ns (at least 0), g_xlane[15].u_xlane/odd_real[12]$_DFF_P_/QN to u_beam_ctrl/beam_l[14]$_DFFE_PP_/SI"
part-signoff-1,388186e,pcbf_part,slack,output_hold/func/TT,func,TT,pass,"0.064489 ns (at least 0), u_vis_accum/hold[433]$_DFF_P_/QN to scan_out[4]"
part-signoff-1,388186e,pcbf_part,slack,pulse_width/func/TT,func,TT,pass,"0.43756 ns (at least 0), u_vis_banks/g_bank[7].write$_SDFF_PN0_/CLK"
part-signoff-1,388186e,pcbf_part,slack,min_period/func/TT,func,TT,pass,"0.843 ns (at least 0), u_steer_table/u_table/u_regfile/rclk"
part-signoff-1,388186e,pcbf_part,slack,setup/func/FF,func,FF,pass,"0.21803 ns (at least 0), bc_data[95] to u_bc_input/g_copy[0].u_copy/vector_data[95]$_DFF_P_/D"
part-signoff-1,388186e,pcbf_part,slack,output_setup/func/FF,func,FF,pass,"0.27305 ns (at least 0), g_beam_lane[0].u_beam_lane/partial[4]$_DFF_P_/QN to bp_data[4]"
part-signoff-1,388186e,pcbf_part,slack,hold/func/FF,func,FF,pass,"0.004981 ns (at least 0), g_xlane[13].u_xlane/g_cross.odd_imag[0]$_DFF_P_/QN to g_xlane[13].u_xlane/g_cross.product_imag[4]$_DFF_P_/SI"
part-signoff-1,388186e,pcbf_part,slack,output_hold/func/FF,func,FF,pass,"0.045639 ns (at least 0), u_vis_accum/hold[433]$_DFF_P_/QN to scan_out[4]"
part-signoff-1,388186e,pcbf_part,slack,pulse_width/func/FF,func,FF,pass,"0.45332 ns (at least 0), g_xlane[4].u_xlane/product_real[8]$_DFF_P_/CLK"
part-signoff-1,388186e,pcbf_part,slack,min_period/func/FF,func,FF,pass,"0.843 ns (at least 0), u_steer_table/u_table/u_regfile/rclk"
part-signoff-1,388186e,pcbf_part,slack,setup/shift/SS,shift,SS,pass,"6.2924 ns (at least 0), rst_n to u_vis_accum/u_hold_gate/u_icg_clone31/ENA"
part-signoff-1,388186e,pcbf_part,slack,output_setup/shift/SS,shift,SS,pass,"6.7744 ns (at least 0), u_beam_ctrl/cfg_rd_data[5]$_DFFE_PP_/QN to cfg_rd_data[5]"
part-signoff-1,388186e,pcbf_part,slack,hold/shift/SS,shift,SS,pass,"0.00224 ns (at least 0), g_xlane[15].u_xlane/odd_real[12]$_DFF_P_/QN to u_beam_ctrl/beam_l[14]$_DFFE_PP_/SI"
part-signoff-1,388186e,pcbf_part,slack,output_hold/shift/SS,shift,SS,pass,"0.095453 ns (at least 0), u_vis_accum/hold[433]$_DFF_P_/QN to scan_out[4]"
part-signoff-1,388186e,pcbf_part,slack,pulse_width/shift/SS,shift,SS,pass,"4.9012 ns (at least 0), u_vis_banks/g_bank[7].write$_SDFF_PN0_/CLK"
part-signoff-1,388186e,pcbf_part,slack,min_period/shift/SS,shift,SS,pass,"9.843 ns (at least 0), u_steer_table/u_table/u_regfile/rclk"
part-signoff-1,388186e,pcbf_part,slack,setup/shift/TT,shift,TT,pass,"6.496 ns (at least 0), rst_n to u_vis_accum/u_hold_gate/u_icg_clone31/ENA"
part-signoff-1,388186e,pcbf_part,slack,output_setup/shift/TT,shift,TT,pass,"6.8419 ns (at least 0), g_beam_lane[0].u_beam_lane/partial[4]$_DFF_P_/QN to bp_data[4]"
part-signoff-1,388186e,pcbf_part,slack,hold/shift/TT,shift,TT,pass,"0.012649 ns (at least 0), g_xlane[15].u_xlane/odd_real[12]$_DFF_P_/QN to u_beam_ctrl/beam_l[14]$_DFFE_PP_/SI"
part-signoff-1,388186e,pcbf_part,slack,output_hold/shift/TT,shift,TT,pass,"0.064489 ns (at least 0), u_vis_accum/hold[433]$_DFF_P_/QN to scan_out[4]"
part-signoff-1,388186e,pcbf_part,slack,pulse_width/shift/TT,shift,TT,pass,"4.9376 ns (at least 0), u_vis_banks/g_bank[7].write$_SDFF_PN0_/CLK"
part-signoff-1,388186e,pcbf_part,slack,min_period/shift/TT,shift,TT,pass,"9.843 ns (at least 0), u_steer_table/u_table/u_regfile/rclk"
part-signoff-1,388186e,pcbf_part,slack,setup/shift/FF,shift,FF,pass,"6.5839 ns (at least 0), rst_n to u_vis_accum/u_hold_gate/u_icg_clone31/ENA"
part-signoff-1,388186e,pcbf_part,slack,output_setup/shift/FF,shift,FF,pass,"6.8731 ns (at least 0), g_beam_lane[0].u_beam_lane/partial[4]$_DFF_P_/QN to bp_data[4]"
part-signoff-1,388186e,pcbf_part,slack,hold/shift/FF,shift,FF,pass,"0.004981 ns (at least 0), g_xlane[13].u_xlane/g_cross.odd_imag[0]$_DFF_P_/QN to g_xlane[13].u_xlane/g_cross.product_imag[4]$_DFF_P_/SI"
part-signoff-1,388186e,pcbf_part,slack,output_hold/shift/FF,shift,FF,pass,"0.045639 ns (at least 0), u_vis_accum/hold[433]$_DFF_P_/QN to scan_out[4]"
part-signoff-1,388186e,pcbf_part,slack,pulse_width/shift/FF,shift,FF,pass,"4.9533 ns (at least 0), g_xlane[4].u_xlane/product_real[8]$_DFF_P_/CLK"
part-signoff-1,388186e,pcbf_part,slack,min_period/shift/FF,shift,FF,pass,"9.843 ns (at least 0), u_steer_table/u_table/u_regfile/rclk"
part-signoff-1,388186e,pcbf_part,clocks,tree/func,func,,pass,5873 clock pins
part-signoff-1,388186e,pcbf_part,clocks,port_skew/func/SS/clk,func,SS,fail,"0.080326 ns (at most 0.05), u_vis_banks/g_bank[0].enable$_SDFF_PN0_/CLK at 0.4119, mean 0.3315; 37 of 939 port registers over"
part-signoff-1,388186e,pcbf_part,clocks,slew/func/TT,func,TT,pass,"47.506 ps (at most 60), u_vis_banks/g_bank[7].write$_SDFF_PN0_/CLK; 0 of 5864 pins over"
part-signoff-1,388186e,pcbf_part,clocks,port_skew/func/TT/clk,func,TT,fail,"0.07179 ns (at most 0.05), u_vis_banks/g_bank[0].enable$_SDFF_PN0_/CLK at 0.312, mean 0.2402; 8 of 939 port registers over"
part-signoff-1,388186e,pcbf_part,clocks,port_skew/func/FF/clk,func,FF,fail,"0.066653 ns (at most 0.05), u_vis_banks/g_bank[0].enable$_SDFF_PN0_/CLK at 0.2611, mean 0.1944; 7 of 939 port registers over"
part-signoff-1,388186e,pcbf_part,clocks,tree/shift,shift,,pass,5873 clock pins
part-signoff-1,388186e,pcbf_part,clocks,port_skew/shift/SS/clk,shift,SS,pass,"0.080326 ns (at most 0.5), u_vis_banks/g_bank[0].enable$_SDFF_PN0_/CLK at 0.4119, mean 0.3315; 0 of 939 port registers over"
part-signoff-1,388186e,pcbf_part,clocks,slew/shift/TT,shift,TT,pass,"47.506 ps (at most 60), u_vis_banks/g_bank[7].write$_SDFF_PN0_/CLK; 0 of 5864 pins over"
part-signoff-1,388186e,pcbf_part,clocks,port_skew/shift/TT/clk,shift,TT,pass,"0.07179 ns (at most 0.5), u_vis_banks/g_bank[0].enable$_SDFF_PN0_/CLK at 0.312, mean 0.2402; 0 of 939 port registers over"
part-signoff-1,388186e,pcbf_part,clocks,port_skew/shift/FF/clk,shift,FF,pass,"0.066653 ns (at most 0.5), u_vis_banks/g_bank[0].enable$_SDFF_PN0_/CLK at 0.2611, mean 0.1944; 0 of 939 port registers over"
part-signoff-1,388186e,pcbf_part,electrical,slew/func/SS,func,SS,fail,"29 pins over; worst clkbuf_leaf_6_clk_regs/A 0.1936 ns (at most 0.1), u_vis_banks/g_bank[0].u_bank/u_ram/clk 0.1786 ns (at most 0.1)"
part-signoff-1,388186e,pcbf_part,electrical,capacitance/func/SS,func,SS,pass,0 pins over; worst g_beam_lane[0].u_beam_lane/_19527_/Y 5.251 fF (at most 23.04)
part-signoff-1,388186e,pcbf_part,electrical,slew/func/TT,func,TT,fail,"10 pins over; worst clkbuf_leaf_6_clk_regs/A 0.1831 ns (at most 0.1), u_vis_banks/g_bank[0].u_bank/u_ram/clk 0.1716 ns (at most 0.1)"
part-signoff-1,388186e,pcbf_part,electrical,capacitance/func/TT,func,TT,pass,0 pins over; worst g_beam_lane[0].u_beam_lane/_19527_/Y 5.588 fF (at most 23.04)
part-signoff-1,388186e,pcbf_part,electrical,slew/func/FF,func,FF,fail,"8 pins over; worst clkbuf_leaf_6_clk_regs/A 0.1789 ns (at most 0.1), u_vis_banks/g_bank[0].u_bank/u_ram/clk 0.1688 ns (at most 0.1)"
part-signoff-1,388186e,pcbf_part,electrical,capacitance/func/FF,func,FF,pass,0 pins over; worst g_beam_lane[0].u_beam_lane/_19527_/Y 6.111 fF (at most 23.04)
part-signoff-1,388186e,pcbf_part,electrical,slew/shift/SS,shift,SS,fail,"29 pins over; worst clkbuf_leaf_6_clk_regs/A 0.1936 ns (at most 0.1), u_vis_banks/g_bank[0].u_bank/u_ram/clk 0.1786 ns (at most 0.1)"
part-signoff-1,388186e,pcbf_part,electrical,capacitance/shift/SS,shift,SS,pass,0 pins over; worst g_beam_lane[0].u_beam_lane/_19527_/Y 5.251 fF (at most 23.04)
part-signoff-1,388186e,pcbf_part,electrical,slew/shift/TT,shift,TT,fail,"10 pins over; worst clkbuf_leaf_6_clk_regs/A 0.1831 ns (at most 0.1), u_vis_banks/g_bank[0].u_bank/u_ram/clk 0.1716 ns (at most 0.1)"
part-signoff-1,388186e,pcbf_part,electrical,capacitance/shift/TT,shift,TT,pass,0 pins over; worst g_beam_lane[0].u_beam_lane/_19527_/Y 5.588 fF (at most 23.04)
part-signoff-1,388186e,pcbf_part,electrical,slew/shift/FF,shift,FF,fail,"8 pins over; worst clkbuf_leaf_6_clk_regs/A 0.1789 ns (at most 0.1), u_vis_banks/g_bank[0].u_bank/u_ram/clk 0.1688 ns (at most 0.1)"
part-signoff-1,388186e,pcbf_part,electrical,capacitance/shift/FF,shift,FF,pass,0 pins over; worst g_beam_lane[0].u_beam_lane/_19527_/Y 6.111 fF (at most 23.04)
part-signoff-1,388186e,pcbf_part,electrical,port_buffers,,,pass,0 ports meet logic with no buffer or pad between
part-signoff-1,388186e,pcbf_part,sdc,read/func,func,,pass,holds at 3 corners
part-signoff-1,388186e,pcbf_part,sdc,no_help/func,func,,pass,holds at 3 corners
part-signoff-1,388186e,pcbf_part,sdc,derate/func,func,,pass,holds at 3 corners
part-signoff-1,388186e,pcbf_part,sdc,period/func,func,,pass,holds at 3 corners
part-signoff-1,388186e,pcbf_part,sdc,uncertainty/func,func,,pass,holds at 3 corners
part-signoff-1,388186e,pcbf_part,sdc,input_delay/func,func,,pass,holds at 3 corners
part-signoff-1,388186e,pcbf_part,sdc,output_delay/func,func,,pass,holds at 3 corners
part-signoff-1,388186e,pcbf_part,sdc,driver/func,func,,pass,holds at 3 corners
part-signoff-1,388186e,pcbf_part,sdc,load/func,func,,pass,holds at 3 corners
part-signoff-1,388186e,pcbf_part,sdc,limits/func,func,,pass,holds at 3 corners
part-signoff-1,388186e,pcbf_part,sdc,read/shift,shift,,pass,holds at 3 corners
part-signoff-1,388186e,pcbf_part,sdc,no_help/shift,shift,,pass,holds at 3 corners
part-signoff-1,388186e,pcbf_part,sdc,derate/shift,shift,,pass,holds at 3 corners
part-signoff-1,388186e,pcbf_part,sdc,period/shift,shift,,pass,holds at 3 corners
part-signoff-1,388186e,pcbf_part,sdc,uncertainty/shift,shift,,pass,holds at 3 corners
part-signoff-1,388186e,pcbf_part,sdc,input_delay/shift,shift,,pass,holds at 3 corners
part-signoff-1,388186e,pcbf_part,sdc,output_delay/shift,shift,,pass,holds at 3 corners
part-signoff-1,388186e,pcbf_part,sdc,driver/shift,shift,,pass,holds at 3 corners
part-signoff-1,388186e,pcbf_part,sdc,load/shift,shift,,pass,holds at 3 corners
part-signoff-1,388186e,pcbf_part,sdc,limits/shift,shift,,pass,holds at 3 corners
part-signoff-1,388186e,pcbf_part,sdc,target/clk,,,pass,"1 ns (at most 1), the shortest period of any mode, against the design's target_ns"
part-signoff-1,388186e,pcbf_part,sdc,unmatched,,,pass,0 tighter limits bind nothing (optional = true where only some variants have it)
part-signoff-1,388186e,pcbf_part,constrained,views,,,pass,0 cells or macros on signal nets have no Liberty view
part-signoff-1,388186e,pcbf_part,constrained,input_delay/func,func,,pass,0 inputs have no set_input_delay
part-signoff-1,388186e,pcbf_part,constrained,output_delay/func,func,,pass,0 outputs have no set_output_delay
part-signoff-1,388186e,pcbf_part,constrained,clock/func,func,,pass,0 register clock pins have no clock
part-signoff-1,388186e,pcbf_part,constrained,endpoints/func,func,,pass,0 endpoints are unconstrained
part-signoff-1,388186e,pcbf_part,constrained,loops/func,func,,pass,"0 arcs, at which the timer cuts a loop, have no set_disable_timing"
part-signoff-1,388186e,pcbf_part,constrained,generated_clocks/func,func,,pass,0 generated clocks don't reach their master
part-signoff-1,388186e,pcbf_part,constrained,crossings/func,func,,pass,every path between clocks is timed or bounded
part-signoff-1,388186e,pcbf_part,constrained,input_delay/shift,shift,,pass,0 inputs have no set_input_delay
part-signoff-1,388186e,pcbf_part,constrained,output_delay/shift,shift,,pass,0 outputs have no set_output_delay
part-signoff-1,388186e,pcbf_part,constrained,clock/shift,shift,,pass,0 register clock pins have no clock
part-signoff-1,388186e,pcbf_part,constrained,endpoints/shift,shift,,pass,0 endpoints are unconstrained
part-signoff-1,388186e,pcbf_part,constrained,loops/shift,shift,,pass,"0 arcs, at which the timer cuts a loop, have no set_disable_timing"
part-signoff-1,388186e,pcbf_part,constrained,generated_clocks/shift,shift,,pass,0 generated clocks don't reach their master
part-signoff-1,388186e,pcbf_part,constrained,crossings/shift,shift,,pass,every path between clocks is timed or bounded
part-signoff-1,388186e,pcbf_part,constrained,inputs,,,pass,0 inputs are cut in every mode (give an asynchronous one a set_max_delay)
part-signoff-1,388186e,pcbf_part,constrained,port_hold,,,pass,"0 ports are timed against a clock for setup, with hold cut (give an asynchronous one a set_max_delay)"
part-signoff-1,388186e,pcbf_part,constrained,held,,,pass,"0 resets or [[inserted]] enables keep one value in every mode (free them, or add the other [[mode]])"
part-signoff-1,388186e,pcbf_part,constrained,registers,,,pass,0 registers are clocked in no mode
part-signoff-1,388186e,pcbf_part,exceptions,reasons,,,pass,"0 of 2 exceptions have no reason (a comment of three words or more right above or after it, or -comment)"
part-signoff-1,388186e,pcbf_part,exceptions,paths,,,pass,0 of 2 exceptions match no path in any mode
part-signoff-1,388186e,pcbf_part,exceptions,blanket,,,pass,none
part-signoff-1,388186e,pcbf_part,rebuilt,,,,n/a,
part-signoff-1,388186e,pcbf_part,levels,,,,n/a,
part-signoff-1,388186e,pcbf_part,goals,,,,n/a,
part-signoff-1,388186e,pcbf_part,faults,,,,n/a,
part-signoff-1,388186e,pcbf_part,record,run,,,error,"runs/signoff.csv must have the columns name, figure and value"
part-signoff-1,388186e,pcbf_part,verdict,,,,FAIL,
