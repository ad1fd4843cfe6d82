Top: an ECO in the final stage for hold and the long wires, and port skew kept by the threshold swaps
=====================================================================================================

The build cache held every stage of record 23, so only the stages whose inputs changed ran again,
called as before with ``make -f flow/Makefile pcbf_part-views pcbf_top-final``. Each change answers a
miss of top-signoff-5 (record 23), or of a run of this record. The top's stages up to routing are
top-final-5's.

Causes, read on top-final-5
---------------------------

The four data pins over the slew limit are the far ends of five nets that cross the 2.16 um margin
under u_part1 on M6, from the vertical channel's mouth to the foot, where no buffer can stand. Read
from the routed database with a script of the odb Python API:

.. code-block:: text

   net       driver (x um)          load (x um)          M6 length   R, C (sign-off SPEF, SS)
   net21276  wire21282 BUFx10 SLVT  wire21281 (350.6)    168.7 um    2,309 ohm, 31.4 fF
             (178.4)
   net18583, net18586, net18572: the same run, 169.7 to 173.9 um of M6, BUFx12 SLVT drivers
   net21274: the fifth, under 100 ps
   next longest span between the pins of any signal net: 88.5 um

So the drivers were already strong, and the slew is the wire's. M6's width table allows 0.032 um,
then 0.16 um. On a copy of top-final-5's routed database the five nets were given a 0.16 um M6 rule
(``create_ndr``, ``assign_ndr``), their wires were removed and routed again (incremental global
route, then detailed route at 8 threads: 6, 1, 1, 0 violations, 12 min), and the flow's extraction
then read the four pins at 70.2 to 71.6 ps at SS (148.9 ps before).

Port skew: with the clock-arrival procedures of the flow (``flow/scripts/clock_arrival.tcl``) and
sign-off's SPEF, the registers on port paths of ``clk`` (221, with the partitions' clock pins left
out) had a mean of 539.8 ps before the final stage's threshold swaps and 511.7 ps after them, and the
first flop of ``scan_in[10]``'s chain stood 48.2 ps early after them (sign-off: 54.1 ps). The
capture branch of 12 clock cells that the swaps moved to SLVT for hold moved the whole group.

Flat timing's hold miss at SS (-3.2 ps, ``u_broadcast/bc_data[50]`` into u_part3's broadcast input
copy) is 45.6 ps worse than the top reads the same path on the partition's views (+42.4 ps): the
view's hold constraint at that pin is 189.4 ps, where flat timing's clock and data delays inside
the partition give 234.4 ps. The partition's slow view was written twice more in sessions of its
own, once with the long-life derates of its SDC and once with every derate set to 1.0: the two
Liberty files are the same byte for byte, and the first equals the flow's view. So
``write_timing_model`` leaves the derates out, and at the top the partition's internal clock and
data delays miss the aged late derate (1.124) and the early one (0.95).

Changes
-------

* ``flow/pcbf_top/final_eco.tcl``, a new ECO in the final stage after the net renaming and before
  the threshold swaps, on the extracted wires of the renamed database:

  1. ``repair_timing -hold`` to 5 ps on the flow's view (``FINAL_ECO_HOLD_MARGIN``);
  2. BUFx2 delay stages on the data pin of each endpoint still short at SS with the aged clock
     derate, as many as its setup slack allows; paths from ``clk``'s input ports aim for 37 ps
     (``FINAL_ECO_PORT_HOLD_MARGIN``), see below;
  3. every signal net whose pins lie more than 120 um apart (``LONG_WIRE_SPAN``) gets the 0.16 um
     M6 rule;
  4. incremental global route, detailed route, fill.

* The threshold swaps (``flow/scripts/vt_swap.tcl``) undo a clock branch swap that leaves a register
  on a port path more than ``VT_SWAP_PORT_SKEW`` from its clock's mean (40 ps at the top, unset in
  the partition, whose swaps are unchanged). The partition's final stage ran again because the file
  changed: the same 24 cells were swapped, and its LEF and three Liberty views came out the same
  byte for byte.

* The final stage runs at 8 threads.

Two faults of the ECO were found on trial copies before they reached the flow: the extraction of
the database before the net renaming leaves the nets named after instances unannotated (STA-1652),
so the ECO extracts the renamed one; and a path found by ``find_timing_paths`` lapses once the timer
searches again (a setup slack query or a new buffer), which crashed the session (signal 11 in
``sta::Path::vertex``), so the paths are read in full before either.

Top (top-final-6, top-signoff-6)
--------------------------------

top-final-6 is commit 741831c's flow (the ECO without the port margin).

.. code-block:: text

   final ECO: routed: hold -8.4 ps SS, -21.6 ps FF (flow's derates), -12.4 ps SS (aged clock)
     repair_timing -hold: 198 buffers on 117 endpoints: hold +14.1 ps SS, +5.1 ps FF, +10.1 ps SS
     (aged clock); setup +12.3 ps (flow's), +9.2 ps (aged clock), unchanged
     delay stages: none needed
     5 long nets on 0.16 um M6; 198 cells placed, 396 of their nets routed again
     detailed route: 228, 36, 30, 0 violations, 11 min at 8 threads
   threshold swaps: before setup +9.2 ps, hold +6.5 ps SS, +3.4 ps FF; port skew 34.3 ps
     slew step: 9 pins over 85 ps, 8 drivers swapped, 2 left (95.0 and 90.3 ps)
     capture branch of 7 cells: hold +13.0 ps SS, +5.3 ps FF; port skew 34.3 ps; 16 cells swapped
   final stage 20 min; 28,649 cells

``signoff run signoff/pcbf_top.toml --only slack,clocks,electrical`` (top-signoff-6a) passed all
three, failing only on their pending rows, which were then removed. The full run with ``--record``
(top-signoff-6, 40 min): SIGNOFF FAIL, 28 checks passed, among them slack (setup +7.2 ps at SS, on
``m_axis_tready`` into ``u_out_stream``; hold +14.6 ps at SS, +16.9 ps at FF), electrical (worst data
pin 95.0 ps at SS), clocks (port skew 32.1 ps at SS), drc, lvs, routing, rtl, gatesim, bench,
mutants, ir (1.69%) and power. It failed only levels: the partition's final stage had run again, so
its GDS was new to sign-off, although its layout is unchanged.

Own checks on top-final-6: ``make scan-shift-top`` PASS (12 chains in 3,060 cycles);
``make clock-layers-top`` PASS (85.9%); ``scripts/slvt_share.py`` PASS (12.3%, 3,526 of 28,649
cells); ``scripts/channel_width.py`` PASS (11.93 um); the four-state reset check PASS;
``make flat-timing`` FAIL at SS, hold -18.7 ps, PASS at FF (+1.3 ps). The three paths under zero at
SS run from ``scan_in[8]``, ``scan_in[9]`` and ``scan_in[10]`` into their chains' first flops
(-13.4, -10.0 and -18.7 ps), which the views read at +18.3, +21.7 and +13.0 ps: 31.7 ps apart on
each, the difference between the two references of the port budgets (record 23). The partition's
broadcast inputs no longer miss: the ECO's hold buffers cover them.

Port margin (top-final-7)
-------------------------

top-final-7 is commit 7b82434's flow.
Paths from ``clk``'s input ports now aim for 37 ps of hold in the ECO's second step, the 31.7 ps
difference and the 5 ps margin (``flow/pcbf_top/final.mk``). Limited to ``clk``'s ports, since
``s_axil_`` paths read 3.4 ps better flat than on the views. At 40 ps the step also put one stage
each on four ``m_axis_tready`` paths at 38.2 to 39.8 ps, and setup at SS fell from +9.2 to +2.0 ps,
so 40 was not used.

.. code-block:: text

   final ECO: as top-final-6, and then delay stages on 3 endpoints (5 stages):
     u_combine/centre_partial[0][36] SI  hold +10.1 ps against 37, 2 stages
     u_combine/centre_partial[0][33] SI  hold +15.3 ps, 2 stages
     u_combine/centre_partial[0][34] SI  hold +18.3 ps, 1 stage
     hold +18.5 ps SS (aged clock), +5.1 ps FF; setup +9.2 ps (aged clock), unchanged
     203 cells placed, 404 nets routed again; detailed route 235, 44, 30, 0 violations, 12 min
   threshold swaps: before setup +9.2 ps, hold +18.5 ps SS, +3.3 ps FF
     capture branch of 7 cells: hold +18.5 ps SS, +5.3 ps FF; port skew 34.3 ps; 16 cells swapped
   final stage 19 min at 8 threads; 28,654 cells

Sign-off (part-signoff-7, top-signoff-7)
----------------------------------------

``signoff run signoff/pcbf_part.toml -j 6 --record`` on the partition's new final stage
(part-signoff-7, 24 min): **SIGNOFF PASS pcbf_part**, 27 checks passed, with part-signoff-6's
figures (setup +6.3 ps, hold +3.8 ps, 8,074.7 um2, 96.04 mW), so ``runs/signoff.csv`` did not change
for the partition.

``signoff run signoff/pcbf_top.toml -j 8 --record --out build/signoff/pcbf_top_f7`` on top-final-7
(top-signoff-7, 48 min, drc 34 of them): **SIGNOFF PASS pcbf_top**, 29 checks passed, 5 not
applicable (frozen, antenna, rebuilt, faults, record), signoff/pending empty.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-5 (top-final-5)
     - top-signoff-7 (top-final-7)
   * - Setup at SS / worst hold (ps)
     - +14.0 / +4.4
     - +7.2 (``m_axis_tready`` into ``u_out_stream``) / +16.9 at FF; hold at SS +21.9
       (``s_axil_wdata[9]``)
   * - Data pins over 100 ps
     - 4, worst 148.9 ps
     - none; worst 95.0 ps at SS (u_corner_turn/place12305/A)
   * - Port skew, clk at SS
     - 54.1 ps
     - 32.1 ps (``core_reset_n`` at 472.6 ps against a mean of 504.7 ps)
   * - IR drop, worst rail
     - passes
     - 1.72% (VSS, at u_part1) against 2.0%
   * - Power at TT on the workload
     - 47.5 mW
     - 431.7 mW: the partitions now count with their own run's 96.04 mW each; in top-signoff-5
       and -6 no run of the partition had judged its GDS as it then stood
   * - Cells, cell area
     - 28,451, 3,432.3 um2
     - 28,654, 3,447.1 um2

Own checks on top-final-7: ``make flat-timing`` PASS at both corners (SS setup +6.3 ps, hold
+6.4 ps on ``m_axis_tready`` into ``u_out_stream/m_axis_tdata[23]``; FF hold +3.8 ps inside the
partitions); ``make scan-shift-top`` PASS (12 chains in 3,060 cycles, every pattern intact);
``make clock-layers-top`` PASS (85.9%, 3,160.5 of 3,681.0 um on M6-M7);
``scripts/slvt_share.py`` PASS (12.3%, 3,526 of 28,654 cells; partition 14.9%);
``scripts/channel_width.py`` PASS (11.93 um); the four-state reset check PASS (384 cycles, from
unknowns and from ones).

``make views`` ran as a whole for the first time: the partition's LEF and three Liberty views, the
top's LEF and three Liberty views (one corner a session), and both levels' GDS, netlist, SPEF and
SDC under ``build/handoff/``. Its loop now stops on a corner that fails.

``make signoff THREADS=7`` then ran as a whole for the first time, on the same layouts (62 min 41 s,
exit 0): SIGNOFF PASS pcbf_part with 28 checks passed and SIGNOFF PASS pcbf_top with 30, the
record check now comparing against the figures above and passing at both levels; the floorplan
checks, SLVT shares, channels, four-state reset check, scan shift at both levels (8 chains in 861
cycles, 12 chains in 3,060), clock layers at both levels and flat timing at both corners all
passed.

Left as found
-------------

* The partition's views carry none of the long-life derates (above). The top's sign-off reads the
  partitions through them, so paths across a partition's edge are judged without the derates
  inside it; flat timing, which has them, passes on top-final-7. The top's own views for chip
  integration are written the same way.
* The ECO's delay stages are costed at 19 ps each; the setup that a stage takes is read only
  afterwards, in the threshold swaps and in sign-off.
