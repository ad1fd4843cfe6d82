# Runs

One row for each run that decided something. Figures are from the flow's own reports at the stage
reached, at SS with the long-life derates and ideal clocks unless a record says otherwise; the
sign-off runs' rows give sign-off's own figures. Overflow and DRC columns stay empty until a run reaches global and detailed
routing.

| Run | Level | Stage reached | SS WNS (ps) | SS TNS (ps) | Hold WNS (ps) | Overflow | DRC | Cells | Cell area (um2) | Record |
|---|---|---|---|---|---|---|---|---|---|---|
| part-synth-2 | partition, 2 lanes | synthesis | | | | | | 64,241 | 7,896 | 01-part-synthesis.rst |
| part-place-2 | partition, 2 lanes | global placement, repair | -21.4 | -234 | -10.6 (FF) | | | 66,152 | | 03-part-placement.rst |
| part-place-1 | partition, 1 lane | global placement, repair | +12.5 | 0 | -16.2 (FF) | | | 52,415 | 6,700 | 06-part-one-lane.rst |
| part-place-1b | partition, 1 lane, broadcast copies kept apart | global placement, repair | +11.4 | 0 | -17.0 (FF), -8.1 (SS) | | | 53,383 | 7,099 | 07-part-broadcast-copies.rst |
| top-place-1 | top, 4 placed partitions | global placement, repair | -386.2 | -40,133 | +0.5 (FF) | not read | | 22,786 own | 3,023 | 08-top-placement.rst |
| top-place-2 | top, 4 placed partitions, global placement step limited | global placement, repair, global route | -159.2 | -5,446 | -10.1 (FF) | 0 | | 17,775 own | 2,513 | 10-top-placement.rst |
| part-place-1c | partition, `rst_n` budget 200 ps | global placement, repair | +17.5 | 0 | -17.0 (FF), -7.8 (SS) | | | 53,447 | 7,102 | 11-part-clock-tree.rst |
| part-cts-1 | partition, split clock gates, aged clock derate in repair | clock tree, repair | stopped at the buffer ceiling | | | | | | | 11-part-clock-tree.rst |
| part-cts-2 | partition, unaged clock derate in the flow, SRAMs above their leaves | clock tree, repair (propagated clocks) | +15.0 | 0 | +9.7 (both corners) | | | 62,452 | 7,886 | 11-part-clock-tree.rst |
| top-place-3 | top, `rst_n` pin into plain registers, hub arrival registers | global placement, repair, global route | +7.0 | 0 | -15.0 (FF) | 0 | | 17,987 own | 2,534 | 12-top-placement.rst |
| top-place-4 | top, the partition's views of its tree | global placement, repair | not reported | | | | | | | 13-top-clock-tree.rst |
| top-cts-1 | top, stock tree with the partitions' insertion delay | clock tree, repair (failed) | -568.9 after repair | | -632.9 when stopped | | | | | 13-top-clock-tree.rst |
| part-route-1 | partition, global and detailed routing | detailed route | +15.1 (global route) | 0 | +10.0 (global route) | 0 | 0 | | | 14-routing.rst |
| top-cts-2 | top, first pass: partitions as plain sinks, setup repair only | clock tree, repair | -311.1 | -2,337 | -294.4 (not repaired) | | | | | 14-routing.rst |
| top-route-1, -2 | top, platform's layer adjustment | global route (failed) | | | | 2 | | | | 14-routing.rst |
| top-route-3 | top, adjustment 0.15 ahead of global routing | global route; detailed route unfinished | | | | 0 | | | | 14-routing.rst |
| part-final-1 | partition, fill, extraction, GDS | final (extracted) | +31.5 | 0 | +2.9 (both corners) | | 0 | 63,127 | 7,943 | 15-part-final.rst |
| part-signoff-1 | partition, sign-off's full run on part-final-1 | sign-off (unfinished) | slack passed | | slack passed | | | | | 16-part-signoff.rst |
| top-cts-p3 | top, trunk and delayed roots, SRAMs hung on the net above a leaf | clock tree, repair | | | -361.0 when stopped | | | | | 17-top-clock-tree.rst |
| top-cts-3 | top, SRAMs on clock buffers of their own | clock tree, repair (propagated clocks) | +14.7 (+16.9 with the SDC's derates) | 0 | +4.1 (+6.3) | | | | | 17-top-clock-tree.rst |
| top-route-4 | top, repair at global route, detailed routing at 8 threads | detailed route | +5.2 (global route) | | +5.0 (global route) | 0 | 0 | | | 18-top-layout.rst |
| top-final-2 | top, net names apart from instances, partition GDS merged | final (flow's extraction) | -58.7 | -1,228 | | | 0 | 23,017 own | | 18-top-layout.rst |
| top-signoff-1 | top, sign-off's full run on top-final-2 | sign-off | -92.7 | | -22.8 (SS), -29.4 (FF) | | | | | 18-top-layout.rst |
| top-eco-1 | top, slew and timing repair on sign-off's SPEF | repair; detailed route stopped | +2.1 (estimate) | | +5.0 (estimate) | | | | | 18-top-layout.rst |
| part-gatesim-2 | partition final layout, RTL assertions waiting for reset | gatesim only | | | | | | | | 19-part-misses.rst |
| part-cts-3 | partition, SRAMs on clock buffers of their own, halo 1.8 um | clock tree, repair (bank 2 on an upper net: superseded) | -12.3 | | +9.8 (flow's view) | | | | | 20-part-layout.rst |
| part-cts-4 | partition, dummy loads passed in the leaf walk | clock tree, repair (propagated clocks) | -12.1 | | +9.8 (flow's view) | | | | | 20-part-layout.rst |
| part-route-3, -4 | partition, repair before, then in the same session as, the clock-layer pass | global route (stopped) | | | | 0 | | | | 20-part-layout.rst |
| part-route-5 | partition, clock-layer pass, repair from the saved guides, 10 threads | detailed route | -27.5 (global route) | -77.9 | +9.9 (global route) | 0 | 0 | | | 20-part-layout.rst |
| part-final-2 | partition, threshold-swap timing ECO (27 cells), extraction, GDS | final (extracted, sign-off's derates) | +5.2 | | +0.4 (SS), -2.4 (FF) | | 0 | 60,019 | | 20-part-layout.rst |
| part-signoff-2 | partition, sign-off's full run on part-final-2 | sign-off | +5.2 | | +0.4 (SS), -2.4 (FF) | | | | 7,734 | 20-part-layout.rst |
| part-route-6 | partition, repair at global route with 20% slew and 15 ps hold margin | detailed route | -27.5 (global route) | | +14.7 (global route) | 0 | 0 | | | 22-part-relaid.rst |
| part-final-3 | partition, ECO on a SPEF from its own session (19 cells swapped) | final (extracted, sign-off's derates) | +5.0 | | +9.0 (SS), +3.3 (FF) | | 0 | 61,824 | | 22-part-relaid.rst |
| part-signoff-3, -4 | partition, sign-off's full run on part-final-3; -4 with --record after the pending rows were removed | sign-off | +5.0 | | passes | | | | 7,870 | 22-part-relaid.rst |
| top-route-5 | top on part-final-3's views, new floorplan fixes | detailed route | +5.9 (global route) | 0 | | 0 | 0 | | | 22-part-relaid.rst |
| top-final-3 | top, flow's extraction | final | -15.95 | -15.95 | | | 0 | | | 22-part-relaid.rst |
| top-signoff-2 | top, sign-off's slack, electrical, clocks and ir on top-final-3 | sign-off (four checks) | -25.9 | | -14.3 (SS), -4.2 (FF) | | | | | 22-part-relaid.rst |
| part-route-7 | partition, repair at global route with a 35% slew margin | detailed route | -28.25 (global route) | -73.97 | +14.76 (global route) | 0 | 0 | | | 23-part-pass-top-fixes.rst |
| part-final-4 | partition, ECO with a slew step (24 cells swapped) | final (extracted, sign-off's derates) | +6.3 | | +9.1 (SS), +3.8 (FF) | | 0 | 64,094 | | 23-part-pass-top-fixes.rst |
| part-signoff-5, -6 | partition, sign-off's full run on part-final-4; -6 with --record after its electrical row was removed | sign-off, SIGNOFF PASS (-6) | +6.3 | | +3.8 | | | | 8,074.7 | 23-part-pass-top-fixes.rst |
| top-cts-5 | top, long clock nets split, rst_n sample and chain 11's pins in the foot | clock tree, repair | +21.8 | 0 | +5.0 | | | | | 23-part-pass-top-fixes.rst |
| top-final-4 | top on part-final-4's views, hold margin 20 ps at global route, threshold-swap ECO (346 cells) | final (flow's extraction) | +39.5 | | -4.0 (SS), -5.0 (FF) | 0 | 0 | 27,209 | | 23-part-pass-top-fixes.rst |
| top-signoff-3 | top, sign-off's full run on top-final-4 | sign-off | +18.8 | | +8.1 | | | | 3,301 | 23-part-pass-top-fixes.rst |
| top-signoff-4 | top, sign-off's full run on a copy of top-final-4's results, with --record after the pending rows were removed | sign-off, SIGNOFF OPEN | +18.8 | | +8.1 | | | | 3,301 | 23-part-pass-top-fixes.rst |
| top-cts-6 | top, split from the clock ports down, repeaters along the channel and the spine | clock tree, repair | +6.3 | 0 | +5.0 | | | | | 23-part-pass-top-fixes.rst |
| top-final-5 | top, 35% slew margin at global route, threshold-swap ECO (112 cells) | final (flow's extraction) | +14.0 | | +1.1 (SS), -2.9 (FF) | 0 | 0 | 28,451 | | 23-part-pass-top-fixes.rst |
| top-signoff-5 | top, sign-off's full run on top-final-5, with --record | sign-off, SIGNOFF OPEN | +14.0 | | +4.4 | | | | 3,432.3 | 23-part-pass-top-fixes.rst |
| part-final-4 (again) | partition, final stage run again after vt_swap.tcl changed: the same 24 cells swapped, views equal byte for byte | final | +6.3 | | +9.1 (SS), +3.8 (FF) | | 0 | 64,094 | | 24-top-final-eco.rst |
| part-signoff-7 | partition, sign-off's full run on that final stage, with --record | sign-off, SIGNOFF PASS | +6.3 | | +3.8 | | | | 8,074.7 | 24-top-final-eco.rst |
| top-final-6 | top, final-stage ECO: 198 hold buffers, five long wires on 0.16 um M6; swaps keep port skew (16 cells) | final (flow's extraction) | +9.2 | | +13.0 (SS), +5.3 (FF) | 0 | 0 | 28,649 | | 24-top-final-eco.rst |
| top-signoff-6a | top, sign-off's slack, clocks and electrical on top-final-6 | sign-off (three checks) | +7.2 | | +14.6 | | | | | 24-top-final-eco.rst |
| top-signoff-6 | top, sign-off's full run on top-final-6, with --record | sign-off, SIGNOFF FAIL (levels only) | +7.2 | | +14.6 | | 0 | 28,649 | 3,446.7 | 24-top-final-eco.rst |
| top-final-7 | top, the ECO's delay stages on clk's port paths to 37 ps (5 stages) | final (flow's extraction) | +9.2 | | +18.5 (SS), +5.3 (FF) | 0 | 0 | 28,654 | | 24-top-final-eco.rst |
| top-signoff-7 | top, sign-off's full run on top-final-7, with --record | sign-off, SIGNOFF PASS | +7.2 | | +16.9 | | 0 | 28,654 | 3,447.1 | 24-top-final-eco.rst |
| top-flat-24 | top-final-7 and part-final-4: flat timing on sign-off's reference registers, against the top on record 24's partition views | flat timing, views against flat | +6.3 flat | | +9.1 (SS), +3.8 (FF) flat | | | | | 25-derated-views.rst |
| top-flat-25 | the same, against the top on the derated partition views | flat timing, views against flat | -8.4 on the views | | +12.6 (SS), +7.5 (FF) on the views | | | | | 25-derated-views.rst |
| part-final-5 | partition, clean build from an empty build folder: netlist, DEF and SPEF equal to part-final-4's | final | +6.3 | | +9.1 (SS), +3.8 (FF) | | 0 | 64,094 | | 26-clean-run.rst |
| part-signoff-8 | partition, sign-off's full run on part-final-5, with --record | sign-off, SIGNOFF PASS (28 checks) | +6.3 | | +3.8 | | 0 | 64,094 | 8,074.7 | 26-clean-run.rst |
| part-release-1 | partition, signoff run --release on part-final-5 | sign-off, SIGNOFF PASS (29 checks) | +6.3 | | +3.8 | | 0 | 64,094 | 8,074.7 | 26-clean-run.rst |
| top-final-8 | top, clean build on the derated partition views; GDS merge failed (make -j reached ORFS) | final (flow's extraction) | +5.4 | | +12.0 (SS), +5.1 (FF) | 0 | 0 | 29,409 | | 26-clean-run.rst |
| top-signoff-8 | top, sign-off's full run on top-final-8, with --record | sign-off, SIGNOFF FAIL (no GDS; slack) | -14.5 | -285.8 | +14.0 | | 0 | 29,409 | 3,503.5 | 26-clean-run.rst |
| top-final-9 | top, final stage again, swaps aiming 25 ps over setup (221 cells) | final (flow's extraction) | +9.3 | | +12.0 (SS), +5.1 (FF) | 0 | 0 | 29,409 | | 26-clean-run.rst |
| top-signoff-9 | top, sign-off's full run on top-final-9, with --record | sign-off, SIGNOFF FAIL (slack only) | -10.6 | -19.4 | +12.3 | | 0 | 29,409 | 3,503.5 | 26-clean-run.rst |
| part-signoff-9 | partition, sign-off's full run beside top-final-9, with --record | sign-off, SIGNOFF PASS (28 checks) | +6.3 | | +3.8 | | 0 | 64,094 | 8,074.7 | 26-clean-run.rst |
| top-trial-27a | top-final-9's route, final stage with the port budgets against sign-off's registers, setup repair, clock nets routed again incrementally | final (flow's extraction, aged clock derate) | -9.2 | | +9.5 (SS), +5.0 (FF) | | 0 | | | 27-port-reference.rst |
| top-trial-27b | the same with the clock nets routed in the fill step, buffers at partition pins, long-wire spacing 0.096 um | final (flow's extraction, aged clock derate) | -19.8 | | +13.2 (SS), +4.6 (FF) | | 0 | | | 27-port-reference.rst |
| part-final-6 | partition, clean build from an empty build folder: netlist, DEF and views equal to part-final-5's | final | +6.3 | | +9.1 (SS), +3.8 (FF) | | 0 | 64,094 | | 27-port-reference.rst |
| part-signoff-10 | partition, sign-off's full run on part-final-6, with --record | sign-off, SIGNOFF PASS (28 checks) | +6.3 | | +3.8 | | 0 | 64,094 | 8,074.7 | 27-port-reference.rst |
| part-release-2 | partition, signoff run --release on part-final-6 | sign-off, SIGNOFF PASS (29 checks) | +6.3 | | +3.8 | | 0 | 64,094 | 8,074.7 | 27-port-reference.rst |
| top-final-10 | top, clean build at fe70fe4: partitions' clock pins 20 ps later, clock nets on M6-M7 in the fill step, port budgets against sign-off's registers with a setup repair | final (flow's extraction, aged clock derate) | +5.6 | | +9.9 (SS), +3.9 (FF) | 0 | 0 | 29,421 | | 27-port-reference.rst |
| top-signoff-10 | top, sign-off's full run on top-final-10, with --record | sign-off, SIGNOFF PASS (29 checks) | +5.4 | 0 | +10.0 | | 0 | 29,421 | 3,512.7 | 27-port-reference.rst |
| top-release-1 | top, signoff run --release on top-final-10 | sign-off, SIGNOFF PASS (30 checks) | +5.4 | 0 | +10.0 | | 0 | 29,421 | 3,512.7 | 27-port-reference.rst |
| top-flat-27 | top-final-10 and part-final-6: flat timing, views against flat | flat timing, views against flat | +5.4 flat | 0 | +9.1 (SS), +3.8 (FF) flat | | | | | 27-port-reference.rst |
| part-final-7 | partition, release 1.0 built again from an empty build folder on a new machine | final | +6.3 | | +9.1 (SS), +3.8 (FF) | | 0 | 64,094 | | 28-eco1.rst |
| part-signoff-11 | partition, sign-off's full run on part-final-7, with --record | sign-off, SIGNOFF PASS (28 checks) | +6.3 | | +3.8 | | 0 | 64,094 | 8,074.7 | 28-eco1.rst |
| top-final-11 | top, release 1.0 built again from an empty build folder on a new machine | final (flow's extraction, aged clock derate) | +5.6 | | +9.9 (SS), +3.9 (FF) | 0 | 0 | | | 28-eco1.rst |
| top-eco1-4 | top-final-11 with ECO 1: 232 cells from the patch, 8 for slew, 7 delay stages, 106 removed, 505 nets routed again | detailed route and extraction; fill unfinished | -5.7 (changed paths, aged clock derate) | | +17.1 (SS), +0.1 (FF, aged clock derate) | | 0 | | | 28-eco1.rst |
| top-eco1-7 | top-final-11 with ECO 1, released fillers kept, reuse within a module: 236 cells from the patch, 10 for slew, 19 delay stages, 106 removed | final (ECO stage to GDS) | +178.0 (changed paths, aged clock derate) | | +38.2 (SS), +6.7 (FF, aged clock derate) | | 0 | | | 28-eco1.rst |
| eco-signoff-1 | changed top, sign-off's full run on top-eco1-7, with --record | sign-off, SIGNOFF FAIL (electrical: 125 pins over the slew limit) | +5.4 | 0 | +9.8 | | 0 | | 3,527.1 | 28-eco1.rst |
| top-eco1-12 | top-final-11 with ECO 1: 236 cells from the patch, 10 for slew, 29 buffers and 3 size-ups on released nets, 9 delay stages; 298 added, 106 removed, 561 nets routed again | final (ECO stage to GDS) | +184.9 (changed paths, aged clock derate) | | +29.3 (SS), +4.6 (FF, aged clock derate) | | 0 | 29,613 | | 28-eco1.rst |
| eco-signoff-2 | changed top, sign-off's full run on top-eco1-12, with --record | sign-off, SIGNOFF PASS (30 checks) | +5.3 | 0 | +8.9 | | 0 | 29,613 | 3,531.5 | 28-eco1.rst |
| views-28 | make views from top-eco1-12: views, notch trial, package timed alone | hand-over package, PASS | | | | | 0 (notch trial) | | | 28-eco1.rst |
| part-release-3 | partition, signoff run --release on part-final-7, in make-signoff-28 | sign-off, SIGNOFF PASS (29 checks) | +6.3 | | +3.8 | | 0 | 64,094 | 8,074.7 | 28-eco1.rst |
| eco-release-1 | changed top, signoff run --release on top-eco1-12, in make-signoff-28 | sign-off, SIGNOFF PASS (31 checks) | +5.3 | 0 | +8.9 | | 0 | 29,613 | 3,531.5 | 28-eco1.rst |
| top-flat-28 | top-eco1-12 and part-final-7: flat timing, views against flat, in make-signoff-28 | flat timing, views against flat | +5.3 flat | 0 | +8.9 (SS), +3.8 (FF) flat | | | | | 28-eco1.rst |
| make-signoff-28 | make signoff SIGNOFF_ARGS=--release on aca109b: both sign-offs and every own check, no stage rebuilt | sign-off and own checks, all PASS (78 min) | | | | | | | | 28-eco1.rst |
| ci-28 | CI rehearsal of 24b91ba: .ci/run from a fresh clone, empty HOME, this machine's build cache | CI, exit 0 (14.7 min) | | | | | | | | 28-eco1.rst |
| part-final-8 | partition, make-signoff-29's rebuild from an empty build folder: the same as part-final-7 byte for byte (SPEF and GDS dates aside) | final | +6.3 | | +9.1 (SS), +3.8 (FF) | | 0 | 64,094 | | 28-eco1.rst |
| top-final-12 | top, release 1.0 rebuilt in make-signoff-29: the same as top-final-11 byte for byte (SPEF and GDS dates aside) | final (flow's extraction, aged clock derate) | +5.6 | | +9.9 (SS), +3.9 (FF) | 0 | 0 | | | 28-eco1.rst |
| top-eco1-13 | ECO 1 on top-final-12 in make-signoff-29: the same as top-eco1-12 byte for byte (SPEF and GDS dates aside) | final (ECO stage to GDS) | | | | | 0 | 29,613 | | 28-eco1.rst |
| part-release-4 | partition, signoff run --release on part-final-8, in make-signoff-29 | sign-off, SIGNOFF PASS (28 checks; lock not applicable in that clone, passed alone) | +6.3 | | +3.8 | | 0 | 64,094 | 8,074.7 | 28-eco1.rst |
| eco-release-2 | changed top, signoff run --release on top-eco1-13, in make-signoff-29 | sign-off, SIGNOFF PASS (31 checks) | +5.3 | 0 | +8.9 | | 0 | 29,613 | 3,531.5 | 28-eco1.rst |
| make-signoff-29 | make signoff SIGNOFF_ARGS=--release on aca109b from an empty build folder: every stage, both sign-offs and every own check | flow, sign-off and own checks, all PASS (4 h 17 min) | | | | | | | | 28-eco1.rst |
| ci-29 | CI rehearsal of ecc335a: .ci/run from a fresh clone, empty HOME, this machine's build cache | CI, exit 0 (14.2 min) | | | | | | | | 28-eco1.rst |
| ci-30 | CI rehearsal of a59f436 (ECO 1 in the RTL): .ci/run from a fresh clone, empty HOME, a copy of this machine's build cache | CI, exit 0 (12.6 min) | | | | | | | | 29-release-2.0.rst |
| part-cts-20 | partition, trial on release 1.1's placement: hold cells, SRAM clock lead with the buffer beside its SRAM | clock tree | -12.8 (flow) | | +3.1 (flow) | | | | | 29-release-2.0.rst |
| part-grt-20 | partition, trial: repair at global route on part-cts-20, 15% and 30% on long nets, 8 ps | global route repair (stopped) | -36.0 (flow) | | +8.0 (flow) | | | | | 29-release-2.0.rst |
| part-grt-21 | partition, every change with spare cells: SRAM buffers beside their SRAMs on upper tree nets | global route repair (stopped) | -54.1 (flow) | | +1.8 (flow) | | | | | 29-release-2.0.rst |
| part-cts-22 | partition: SRAM buffer beside its source's driver, no repeaters; far banks 37.5 to 120.4 ps late | clock tree (stopped) | | | | | | | | 29-release-2.0.rst |
| part-final-9 | partition: SRAM clock chains with a repeater every 60 um, margins 3 and 8 ps, slew 15% and 30% on long nets, spare cells | final | +2.2 (final stage) | | -3.4 (SS), +3.0 (FF) (final stage) | 0 | 0 | 57,520 | | 29-release-2.0.rst |
| part-signoff-12 | partition, sign-off's full run on part-final-9 | sign-off, SIGNOFF FAIL (25 passed; slack, electrical, goals, record) | +2.2 | | -7.5 (SS), +0.5 (FF) | | 0 | 57,520 | 7,609.1 | 29-release-2.0.rst |
| part-route-10 | partition: upper clock cells aged in repair, 15 ps more on port-capture registers | global route repair (stopped, 3,993 hold cells) | -35.0 (flow) | | +7.7 (flow) | | | | | 29-release-2.0.rst |
| part-final-11 | partition, the flow as committed: upper clock cells aged in repair, no port margin | final | +0.4 (final stage) | | -5.5 (SS), +0.9 (FF) (final stage) | 0 | 0 | 57,993 | | 29-release-2.0.rst |
| part-signoff-13 | partition, sign-off's full run on part-final-11 | sign-off, SIGNOFF FAIL (26 passed; electrical: 23 pins up to 103.7 ps, goals: power 95.11 mW, record) | +17.2 | | +7.0 (SS), +5.4 (FF) | | 0 | 57,993 | 7,657.6 | 29-release-2.0.rst |
| top-cts-20 | top, trial on release 1.1's views: hold cells, SRAM buffers climbing beside their SRAMs | clock tree | | | -25.9 (flow) | | | | | 29-release-2.0.rst |
| top-grt-21 | top, trial: SRAM clock chains, BUFx2 pass after hold repair | global route, 342 overflow | +4.7 (tree stage) | | +1.8 (tree stage) | 342 | | | | 29-release-2.0.rst |
| top-grt-22 | top, trial: SRAMs' lead off | global route with repair | | | | 0 | | 23,440 | 3,094.3 | 29-release-2.0.rst |
| top-grt-23 | top, trial on part-final-9's views, the committed top flow with M6 held back 15% | global route, 220 overflow | | | | 220 | | | | 29-release-2.0.rst |
| top-final-13 | top, trial on part-final-9's views with the committed top flow, M6 counted in full at global route | detailed route, 0 violations; final stage stopped in the fill step's clock-layer pass (1 gcell over on M6) | | | | 0 | 0 | 23,935 | 3,152.7 | 29-release-2.0.rst |
| ci-31 | CI rehearsal of 64ee6bb: .ci/run from a fresh clone, empty HOME, a copy of this machine's build cache | CI, exit 0 (11.1 min) | | | | | | | | 29-release-2.0.rst |
| bench-30 | both levels, the slave's mend and the bench's new cases | bench, coverage, mutants | | | | | | | | 30-release-1.2.rst |
| ci-32 | CI rehearsal of 4005368: .ci/run from a fresh clone, empty HOME, the placed partition copied into its cache | CI, exit 0 (12.7 min) | | | | | | | | 30-release-1.2.rst |
| part-final-12 | partition, release 1.1's RTL and flow rebuilt | final | | | | 0 | 0 | 64,094 | 8,074.7 | 30-release-1.2.rst |
| part-signoff-30 | partition, sign-off's full run on part-final-12 | sign-off, SIGNOFF PASS (28 checks) | +6.3 | | +3.8 (FF) | | 0 | 64,094 | 8,074.7 | 30-release-1.2.rst |
| top-route-30 | top, release 1.2's RTL, release 1.1's flow | global route, 373 overflow in the spine's mouth | | | | 373 | | | | 30-release-1.2.rst |
| top-final-31 | top, 5% held back at global route, M6 in full | detailed route, 0 violations; final stage stopped in the fill step's clock-layer pass (1 over on M7) | | | +17.0 (global route) | 0 | 0 | | | 30-release-1.2.rst |
| top-final-32 | top, the clock-layer pass allows congestion at global route | final | +23.0 (final stage) | | +7.7 (SS), +5.1 (FF) (final stage) | 0 | 0 | 29,112 | 3,481.5 | 30-release-1.2.rst |
| top-signoff-31 | top, sign-off's full run on top-final-32 with --record | sign-off, SIGNOFF FAIL (27 passed; clocks: port skew 64.3 ps, electrical: one pin at 116.2 ps) | +23.0 | | +7.7 (SS), +13.0 (FF) | | 0 | 29,112 | 3,481.5 | 30-release-1.2.rst |
| ci-33 | CI rehearsal of 9d6a36a: .ci/run from a fresh clone, empty HOME, ci-32's cache | CI, exit 0 (9.1 min) | | | | | | | | 30-release-1.2.rst |
| skew-study-31 | top, sign-off's SS timing session on top-final-32: port skew by sign-off's measure, and stages, cell swaps and driver sizes tried without routing | study | | | | | | | | 31-port-skew.rst |
| trial-final-1 | top, the final stage's report step on a copy of the build: port skew stages and slew buffers as first written | final (timed like sign-off afterwards) | +3.95 | | +10.6 (SS), +2.8 (FF) | | 0 | | | 31-port-skew.rst |
| top-final-33 | top, final ECO with port skew stages | final stage stopped in the ECO (a net looked up by the name given to insert_buffer) | | | | | | | | 31-port-skew.rst |
| top-final-34 | top, final ECO at 4056896: port skew stages, more hold uncertainty on the staged registers, slew buffers off the long wires | final | +14.2 (final stage) | | +23.0 (SS), +3.9 (FF) (final stage) | 0 | 0 | 29,639 | 3,519.9 | 31-port-skew.rst |
| so34 | top, sign-off's full run on a copy of top-final-34, pending list with the slew rows only | sign-off, SIGNOFF FAIL (29 passed; electrical: wire21505/A at 155.3 ps) | +16.8 | | +23.0 (SS), +12.3 (FF) | | 0 | 29,639 | 3,519.9 | 31-port-skew.rst |
| top-final-35 | top, the long wires routed again alone after the ECO's other nets, their rule assigned then | final, the five at default width (119.0 to 203.9 ps) | -22.7 (final stage) | | +22.8 (SS), +3.5 (FF) (final stage) | 0 | 0 | | | 31-port-skew.rst |
| top-final-36 | top, the long wires' rule at 0.16 um assigned ahead of the first route | final stage stopped: the ECO's first detailed route at 8 violations from its 6th iteration to its 17th | | | | | 8 | | | 31-port-skew.rst |
| top-signoff-32 | top, sign-off's full run on top-final-34 with --record | sign-off, SIGNOFF OPEN (28 passed; electrical open: wire21505/A at 155.3 ps, in signoff/pending) | +16.8 | | +23.0 (SS), +12.3 (FF) | | 0 | 29,639 | 3,519.9 | 31-port-skew.rst |
| checks-32 | own checks on part-final-12 and top-final-34 (`make -k check-floorplan-part check-floorplan-top final-checks`) | all pass | | | | | | | | 31-port-skew.rst |
| ci-35 | CI rehearsal of 75544bc: .ci/run from a fresh clone, empty HOME, the placed partition in its cache | CI, exit 0 (12.2 min) | | | | | | | | 31-port-skew.rst |
| trial-final-2 | top, the report step on a copy of top-final-34: the long wires at 0.16 um, their rule ahead of the first route, destroyed in both passes | final stage stopped: first pass 0 violations (22nd iteration), second pass at 587 after its first iteration | | | | | 587 | | | 31-port-skew.rst |
| trial-long-1 | top, a copy of top-final-34's fill database: the five long wires alone, their rule assigned before the session's first detailed route | detailed route, 0 violations after the 2nd iteration; far ends 61.0 to 63.3 ps and 95.3 ps at SS (flow's extraction, sign-off's SS session) | | | | | 0 | | | 32-long-wires.rst |
| top-final-37 | top, the long wires routed in the fill step with M6-M7 open to them | final stage stopped at once in the fill step's global route (GRT-0228) | | | | | | | | 32-long-wires.rst |
| top-final-38 | top, final stage at 254d022: the long wires routed in the fill step (M4-M7) and held through the final ECO | final | +5.1 (final stage) | | +18.7 (SS), +5.1 (FF) (final stage) | 0 | 0 | 29,640 | 3,519.7 | 32-long-wires.rst |
| top-signoff-33 | top, sign-off's full run on top-final-38 with --record, signoff/pending emptied | sign-off, SIGNOFF PASS (29 passed) | +2.9 | | +20.7 (SS), +12.5 (FF) | | 0 | 29,640 | 3,519.7 | 32-long-wires.rst |
| checks-33 | own checks on part-final-12 and top-final-38 (`make -k check-floorplan-part check-floorplan-top final-checks`) | all pass | | | | | | | | 32-long-wires.rst |
| views-33 | `make views` on part-final-12 and top-final-38 | hand-over package written, check_package PASS | +2.9 (views, func) | | +12.5 (views, FF) | | | | | 32-long-wires.rst |
| ci-36 | CI rehearsal of a3c568f: .ci/run from a fresh clone, empty HOME, the placed partition in its cache | CI, exit 0 (14.6 min) | | | | | | | | 32-long-wires.rst |
| part-release-33 | partition, sign-off's full run with --release on part-final-12 | sign-off, SIGNOFF PASS (29 passed, record equal) | +6.3 | | +3.8 (FF) | | 0 | 64,094 | 8,074.7 | 32-long-wires.rst |
| top-release-33 | top, sign-off's full run with --release on top-final-38 | sign-off, SIGNOFF PASS (30 passed, record equal) | +2.9 | | +20.7 (SS), +12.5 (FF) | | 0 | 29,640 | 3,519.7 | 32-long-wires.rst |
| ci-37 | CI rehearsal of 0d740ed: .ci/run from a fresh clone, empty HOME, the placed partition in its cache | CI, exit 0 (8.8 min) | | | | | | | | 32-long-wires.rst |
| make-signoff-34 | both levels, `make signoff THREADS=8 SIGNOFF_ARGS=--release` on 0d740ed from an empty build folder | exit 2 (4 h 38 min): partition PASS, top FAIL on setup at SS | -0.1 (top) | | +10.6 (FF, top) | | 0 | 29,640 | 3,519.7 | 33-clean-run.rst |
| part-release-34 | partition, sign-off's full run with --release in make-signoff-34 (the same as part-final-12) | sign-off, SIGNOFF PASS (29 passed) | +6.3 | | +3.8 (FF) | | 0 | 64,094 | 8,074.7 | 33-clean-run.rst |
| top-release-34 | top, sign-off's full run with --release in make-signoff-34 | sign-off, SIGNOFF FAIL (slack; 29 passed) | -0.1 | | +22.5 (SS), +10.6 (FF) | | 0 | 29,640 | 3,519.7 | 33-clean-run.rst |
| checks-34 | own checks in make-signoff-34 (`make -k check-floorplan-part check-floorplan-top final-checks`) | all pass | | | | | | | | 33-clean-run.rst |
| ci-38 | CI rehearsal of ef31139: .ci/run from a fresh clone, empty HOME, the placed partition in its cache | CI, exit 0 (9.4 min) | | | | | | | | 33-clean-run.rst |
| diag-34 | top, scratch STA session on make-signoff-34's top: sign-off's SS Liberty and parasitics, the func SDC, propagated clocks, the path from `scan_in[0]` against two reference registers | +6.4 ps against `u_ingest/input_channel[1]` (the final stage's), -0.1 ps against `u_ingest/input_data[81]` (sign-off's, which the SDC helper also chose in this session) | +6.4 / -0.1 | | | | | | | 33-clean-run.rst |
| trial-ref-1 | top, the final stage's report step again on a copy of make-signoff-34's fill database, port budgets ranked at the slow corner alone (not in the tree) | final; `signoff run --only slack,electrical,clocks`: setup +4.3 ps at SS, slack failed only on the pending row | +4.3 | | +19.4 (SS), +11.6 (FF) | | | | | 33-clean-run.rst |
| ci-39 | CI rehearsal of b6a0ea4: .ci/run from a fresh clone, empty HOME, the placed partition in its cache | CI, exit 0 (9.6 min) | | | | | | | | 33-clean-run.rst |
| part-place-13 | partition, synthesis to placement at fef39a3 from an empty build folder | placement | | | | | | | | 34-clock-slew.rst |
| part-cts-13 | partition, clock drivers sized up after the tree where loads read over 45 ps (estimate) | clock tree, repair | -15.7 | | +9.9 | | | | | 34-clock-slew.rst |
| part-cts-14 | partition, repeaters as well | clock tree, stopped (a name lookup in the script) | | | | | | | | 34-clock-slew.rst |
| part-cts-15 | partition, repeaters only behind drivers under 34 ps | clock tree, stopped during repair (22 clock pins still over 45 ps) | | | | | | | | 34-clock-slew.rst |
| part-cts-16 | partition, drivers sized up, then repeaters for far loads, gate clusters of 92 um | clock tree, repair | -30.3 | -55.8 | +9.8 | | | | | 34-clock-slew.rst |
| part-route-16 | partition, on part-cts-16 | global route and repair; stopped in detailed route | -53.5 (global route) | -156.1 | +13.8 | | | | | 34-clock-slew.rst |
| part-cts-17 | partition, clock gates clustered within 30 um, with the clock-slew repair | clock tree, repair | -15.5 | -15.5 | +10.0 | | | | | 34-clock-slew.rst |
| part-route-17 | partition, on part-cts-17 | detailed route | -13.2 (global route) | -28.4 | +14.3 (global route) | 0 | 0 | | | 34-clock-slew.rst |
| part-final-13 | partition, final stage on part-route-17 | final | +8.2 (final stage) | | +17.0 (SS), +9.3 (FF) (final stage) | 0 | 0 | 64,016 | 8,077.9 | 34-clock-slew.rst |
| clock-slew-part-13 | own clock-path slew check on part-final-13, both modes, SS, TT, FF | PASS: 7,962 clock pins, worst 38.8 ps at SS | | | | | | | | 34-clock-slew.rst |
| part-signoff-31 | partition, sign-off's full run with --record on part-final-13 | sign-off, SIGNOFF PASS (28 passed) | +8.2 | | +17.0 (SS), +9.3 (FF) | | 0 | 64,016 | 8,077.9 | 34-clock-slew.rst |
| ci-40 | CI rehearsal of fef39a3: .ci/run from a fresh clone, empty HOME, the placed partition in its cache | CI, exit 0 (10.1 min) | | | | | | | | 33-clean-run.rst |
| ci-41 | CI rehearsal of aa2b452: .ci/run from a fresh clone, empty HOME, the placed partition in its cache | CI, exit 0 (11.7 min) | | | | | | | | 34-clock-slew.rst |
| top-final-39 | top, on part-final-13's views, clock gates clustered within 30 um, clock-slew repair (11 drivers sized up), in make-signoff-35 | final | +6.2 (final stage) | | +6.2 (SS), +5.1 (FF) (final stage) | 0 | 0 | 29,372 | 3,498.4 | 34-clock-slew.rst |
| clock-slew-top-39 | own clock-path slew check on top-final-39, both modes, SS, TT, FF | PASS: 4,581 clock pins, worst 56.7 ps at SS (`clock_split_29/A`) | | | | | | | | 34-clock-slew.rst |
| top-signoff-34 | top, sign-off's full run with --record on top-final-39 (make-signoff-35) | sign-off, SIGNOFF FAIL (slack, only on the stale pending row; 28 passed) | +4.6 | | +9.8 (SS), +14.5 (FF) | | 0 | 29,372 | 3,498.4 | 34-clock-slew.rst |
| checks-35 | own checks on part-final-13 and top-final-39 in make-signoff-35 | all pass | +8.2 (flat, SS) | | +9.8 (flat, SS), +9.3 (flat, FF) | | | | | 34-clock-slew.rst |
| make-signoff-35 | both levels, `make signoff THREADS=8 SIGNOFF_ARGS=--record` at 0f73d4f on a build folder holding part-route-17 | exit 2 (3 h 42 min): partition PASS, top FAIL on the stale pending row only; own checks pass | +4.6 (top) | | +9.3 (FF, partition flat) | | 0 | 29,372 | 3,498.4 | 34-clock-slew.rst |
| top-signoff-35 | top, sign-off's full run on top-final-39 with signoff/pending emptied | sign-off, SIGNOFF PASS (30 passed, record equal) | +4.6 | | +9.8 (SS), +14.5 (FF) | | 0 | 29,372 | 3,498.4 | 34-clock-slew.rst |
| ci-42 | CI rehearsal of 6c918bb: .ci/run from a fresh clone, empty HOME, the placed partition in its cache | CI, exit 0 (13.0 min) | | | | | | | | 34-clock-slew.rst |
| views-35 | top-final-39 and part-final-13: `make views`, package written and checked | hand-over package, PASS (views, notch trial, check_package) | +4.6 (package) | | +9.8 (SS), +14.5 (FF) (package) | | 0 (notch trial) | | | 35-clean-run.rst |
| make-signoff-36 | both levels, `make signoff THREADS=8 SIGNOFF_ARGS=--release` on dfae66e from an empty build folder; layouts equal to part-final-13 and top-final-39 byte for byte | exit 0 (4 h 40 min): both levels PASS, own checks pass | +4.6 (top) | | +9.3 (FF, partition) | | 0 | 29,372 | 3,498.4 | 35-clean-run.rst |
| part-release-36 | partition, sign-off with the release bars in make-signoff-36 | sign-off, SIGNOFF PASS (29 passed) | +8.2 | | +17.0 (SS), +9.3 (FF) | | 0 | 64,016 | 8,077.9 | 35-clean-run.rst |
| top-release-36 | top, sign-off with the release bars in make-signoff-36 | sign-off, SIGNOFF PASS (30 passed) | +4.6 | | +9.8 (SS), +14.5 (FF) | | 0 | 29,372 | 3,498.4 | 35-clean-run.rst |
| checks-36 | own checks on make-signoff-36's layouts | all pass | +8.2 (flat, SS) | | +9.8 (flat, SS), +9.3 (flat, FF) | | | | | 35-clean-run.rst |
| views-36 | make-signoff-36's build: `make views`, package written and checked | hand-over package, PASS (views, notch trial, check_package) | +4.6 (package) | | +9.8 (SS), +14.5 (FF) (package) | | 0 (notch trial) | | | 35-clean-run.rst |
| ci-43 | CI rehearsal of 5461f97: .ci/run from a fresh clone, empty HOME, the placed partition in its cache | CI, exit 0 (12.7 min) | | | | | | | | 35-clean-run.rst |
