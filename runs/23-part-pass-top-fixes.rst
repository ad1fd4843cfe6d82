Partition signed off, and the top laid again with its sign-off misses addressed
===============================================================================

The build cache was empty again, so both levels were made from the committed flow with
``make -f flow/Makefile pcbf_part-final pcbf_part-views pcbf_top-final``, called again after each
change below, so that only the stages whose inputs changed ran again. Every change answers a
miss of part-signoff-4 or top-signoff-2 (record 22), or of a run of this record.

Partition (part-route-7, part-final-4)
--------------------------------------

The 4 data pins at 106.1 ps in part-signoff-4 are AO22 inputs of the banks' read path.
First the final stage's threshold-swap ECO got a slew step: the driver of each data pin
over 85 ps on the flow's extraction goes from LVT to SLVT (``VT_SWAP_SLEW_TARGET`` in
``flow/pcbf_part/final.mk``). On the layout of part-route-6, laid again, that step found
36 pins over 85 ps (the worst, u_vis_banks/_3447_/B1, at 95.5 ps), swapped 13 drivers,
and left 24 pins over 85 ps, so the slew of those pins is the wire's. That final stage was
stopped, and repair at global route was given a 35% slew margin in place of 20%
(``flow/pcbf_part/route.mk``). The stages up to the clock tree were unchanged.

.. code-block:: text

   repair at global route: 2,600 buffers on 1,247 nets and 286 resized for slew
     (426 buffers on 205 nets with the 20% margin), 215 for setup, 1,664 hold buffers;
     setup -28.25 ps, hold +14.76 ps (flow's view)
   global route: no overflow
   detailed route, violations after each pass: 15,142, 2,187, 1,517, 34, 6, 5, 5, 6, 0
     route stage 33 min at 10 threads (repair at global route included), peak 23.2 GB
   final ECO: before setup -15.3 ps, hold +9.1 ps SS, +3.8 ps FF
     slew step: 2 pins over 85 ps, 1 driver swapped, none left over
     8 rounds, 24 cells swapped in all: setup +6.3 ps; no hold swap needed

Sign-off of the partition (part-signoff-5, part-signoff-6)
----------------------------------------------------------

``signoff run signoff/pcbf_part.toml -j 6`` on part-final-4 (commit bcd2a30's flow), 20 min:
SIGNOFF FAIL with 26 checks passed. Electrical passed, and failed only on its pending row,
which we removed; record failed on the cell area that part-signoff-4 had written to
``runs/signoff.csv`` (8,074.7 um2 against 7,870.4). The run was repeated with ``--record`` (part-signoff-6).

part-signoff-6, with ``--record``, 24 min: **SIGNOFF PASS pcbf_part**, 27 checks passed
(among them slack 36 of 36, electrical 13 of 13, routing, drc, lvs, gatesim, rtl, bench,
mutants, power and ir), 7 not applicable. Its figures are now in ``runs/signoff.csv``:
setup +6.3 ps and hold +3.8 ps at the worst corner, 25,380 timed endpoints, cell area
8,074.7 um2, 96.0 mW.

Own checks on part-final-4: ``make scan-shift-part`` PASS (8 chains of 733 flops, intact
and inverted, 861 cycles), ``make clock-layers-part`` PASS (89.1%, 4,461.7 of 5,005.0 um
on M5-M6), ``scripts/slvt_share.py`` PASS (14.9%, 9,559 of 64,094 cells).

Top (top-final-4)
-----------------

The top was laid again from synthesis on part-final-4's views (commit f50a9b9's flow), with a
fix for each miss of top-signoff-2:

* Long nets of the register trees are split after the tree (``flow/pcbf_top/clock_split.tcl``):
  a net whose farthest load lies more than 45 um from its driver gets buffers at the centres of
  its halves or repeaters towards its loads. ``-distance_between_buffers 60``, which had not
  brought the hub column's leaf buffers under the limit, was taken out.
* The scan pins of chain 11, on ``s_axil_aclk``, moved from the vertical channel's mouth to the
  foot beside the AXI4-Lite pins (the specification's pin table, the integration notes and the
  floorplan check follow). From the mouth, ``scan_out[11]`` had read 173.6 ps.
* The slave's sample of ``rst_n`` on ``s_axil_aclk`` has a region at the foot's south-west
  corner, so that the foot's part of its input wire moves to its outputs.
* Repair at global route aims 20 ps over hold, where the tree stage aims 5 ps.
* The final stage runs the partition's threshold-swap ECO after the net renaming
  (``flow/pcbf_top/final.tcl``).

Checked first on a scratch copy of the top placed on the placed partition's views: the floorplan
check passed with the new pins, and with a split length of 70 um the tree stage's estimates left
16 clock pins over 60 ps, mostly the hub column's leaf buffers, and with 45 um 5, all on leaf nets
into the output buffer's clock gates.

.. code-block:: text

   clock tree: 22 nets split, 36 buffers; repair 1,744 hold buffers, then 86
     setup +21.8 ps, hold +5.0 ps (flow's view)
   global route: no overflow (4.5% of the tracks used); repair 930 buffers on 471 nets for
     slew, hold repaired to the 20 ps margin; 27,209 cells; stage 17 min
   detailed route: 6,609 violations after the first pass, 0 after the 25th; 23 min at 8 threads
   final ECO on the flow's extraction: before setup -64.5 ps, hold +13.8 ps SS, -26.4 ps FF
     slew step: 117 pins over 85 ps, 72 drivers swapped, 30 still over
     setup swaps: -26.9 ps; hold swaps to LVT (159): -25.6 ps at FF
     the capture branch of 12 clock cells to SLVT: setup +39.5 ps, hold -4.0 ps SS, -5.0 ps FF
     346 cells swapped in all

Sign-off of the top (top-signoff-3)
-----------------------------------

``signoff run signoff/pcbf_top.toml -j 8`` on top-final-4, 38 min: SIGNOFF FAIL, 24 checks
passed, among them drc, lvs, routing, gatesim, bench, mutants, ir, power and crossings. Slack
(setup +18.8 ps, hold +8.1 ps), clocks, rtl and levels passed and failed only on their pending
rows, which we removed; ``rtl`` now proves every compare point but 16, which rest on 20,000
random cycles. Record failed on the old figures of top-signoff-1. Open: electrical, 9 data pins
over 100 ps at SS. On these pins sign-off's slews lie within 0.3 ps of the flow's extraction in
the final ECO.

.. list-table::
   :header-rows: 1

   * - Pin
     - SS slew (ps)
     - Cause
   * - wire19987/A
     - 150.9
     - ``rst_n`` from the mouth to the foot, 177 um past u_part1
   * - wire19088/A, wire19093/A, wire19096/A
     - 147.1 to 147.9
     - scan links between the centre (or the foot) and the foot's end of the south edge, about
       175 um past u_part1
   * - wire15173/A
     - 141.5
     - the clk pin's net to the register tree's root: repair's buffers at placement left 162 um
       between two of them, from the vertical channel to the spine
   * - u_combine/arrival_sum[8] D, u_cfg_bridge/place13150/A, u_cfg_bridge/_1281_/A,
       place11173/A
     - 107.3 to 114.4
     - wires of 85 to 89 um (two of them measured) from the centre into the spine

The run was repeated with ``--record`` on a copy of top-final-4's results after the pending rows
were removed (top-signoff-4, ``-D results=build/pcbf_top_f4/...``): **SIGNOFF OPEN pcbf_top**, 28
checks passed, electrical open.

Own checks on top-final-4: ``make scan-shift-top`` PASS (12 chains in 3,060 cycles, every pattern
intact); ``scripts/slvt_share.py`` PASS (12.5%, 3,389 of 27,209 cells);
``scripts/channel_width.py`` PASS (11.93 um); the four-state reset check PASS (384 cycles, from
zeros and from ones); ``make clock-layers-top`` FAIL, 82.4% of the non-leaf clock wire on M6-M7
(3,014.3 of 3,656.3 um), most of the rest on the split's new nets and the output buffer's gated
branches; ``make flat-timing`` FAIL, setup +6.3 ps, hold -17.6 ps at SS and -11.6 ps at FF, on
``scan_in[8]`` to ``scan_in[10]`` into their chains' first flops. Sign-off reads the same path
at +8.1 ps: the port's input delay counts from the register nearest the clock's mean arrival, and
in flat timing that mean takes in the partitions' registers too.

Top (top-final-5)
-----------------

From the tree on, with three more changes (commit 74a9611's flow): the split now follows every
net from the clock ports down, repair's buffers on the clk pin's net included, and puts its
repeaters along the vertical channel and then the spine; repair at global route aims 35% under
the slew limit; and the top's clock layers are left to the global router, since the partition's
clock-layer pass, tried here for both trees, left one gcell over capacity in the foot and the
router crashed on a second try.

.. code-block:: text

   clock tree: 23 nets split, 37 buffers, among them repeaters from the clk pin up the vertical
     channel and along the spine to the tree's root; no delay stage needed at the root (partner
     registers at 462.3 ps, partitions' clock pins at 171.9 ps against 174.8 ps wanted), 12 on
     s_axil_aclk; repair 2,633 hold buffers, then 157; setup +6.3 ps, hold +5.0 ps (flow's view)
   global route: no overflow; repair 2,779 buffers on 1,312 nets for slew (10 min), 434 hold
     buffers (23 min); 28,451 cells; stage 37 min
   detailed route: 6,667 violations after the first pass, 0 after the 24th; 24 min at 8 threads
   final ECO on the flow's extraction: before setup +9.2 ps, hold -12.4 ps SS, -21.6 ps FF
     slew step: 13 pins over 85 ps, 12 drivers swapped, 6 still over (4 of them over 100 ps)
     hold swaps to LVT (82); capture branches of 12 and then 6 clock cells to SLVT:
     setup +14.0 ps, hold +1.1 ps SS, -2.9 ps FF; 112 cells swapped in all

Sign-off of top-final-5 (top-signoff-5)
---------------------------------------

A first run on top-final-5 was stopped after its timing checks, which showed the figures below,
so that the new clocks miss could stand in signoff/pending; ``signoff run
signoff/pcbf_top.toml -j 8 --record --out build/signoff/pcbf_top_f5`` then ran in full
(top-signoff-5), 37 min: **SIGNOFF OPEN pcbf_top**, 27 checks passed, among them slack, drc,
lvs, routing, rtl, gatesim, bench, mutants, ir and levels; open: electrical and clocks. Its
figures replaced top-signoff-4's in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-3 (top-final-4)
     - top-signoff-5 (top-final-5)
   * - SS setup / hold (ps)
     - +18.8 / +8.1
     - +14.0 / +4.4
   * - Data pins over 100 ps at SS
     - 9, worst 150.9 ps
     - 4, worst 148.9 ps (wire21281/A; wire18588/A, wire18577/A, wire18591/A): the four wires
       past u_part1
   * - Port skew
     - passes
     - 54.1 ps against 50 ps at u_combine/centre_partial[0][36], the first flop of
       ``scan_in[10]``'s chain, at 424.4 ps against a mean of 478.4 ps
   * - Non-leaf clock wire on M6-M7 (own check)
     - 82.4%, a miss
     - 85.9% (3,160.5 of 3,681.0 um), passes
   * - Flat timing (own check)
     - hold -17.6 ps SS, -11.6 ps FF
     - hold -3.2 ps SS (u_broadcast/bc_data[50] into u_part3's broadcast input copy),
       +3.8 ps FF; setup +6.3 ps

The port-skew miss comes from the final ECO: its capture-branch swaps move clock cells to SLVT
to mend hold, and no step there holds the port registers to the 50 ps limit. The four slew pins
need either scan links that follow the vertical channel and the spine, or wide wires on those
nets; neither is in the flow yet.

Own checks on top-final-5: ``make scan-shift-top`` PASS (12 chains in 3,060 cycles);
``scripts/slvt_share.py`` PASS (12.2%, 3,460 of 28,451 cells); ``scripts/channel_width.py`` PASS
(11.93 um); the four-state reset check PASS; ``make clock-layers-top`` PASS (85.9%);
``make flat-timing`` FAIL at SS (hold -3.2 ps, one path), PASS at FF.
