Record 30: release 1.2, the AXI4-Lite slave in the first cycle after ``rst_n``
==============================================================================

Release 1.2 mends one fault of the AXI4-Lite slave and lays the top out again. The partition is
release 1.1's, rebuilt from the same RTL and flow. Release 2.0's area and power work waits until
the defects are closed, so its flow left the build (326f619) and stays at e8168db with record 29.

The fault
---------

*Arnsberg-PCBF interface*, section Where requests meet, lets an access that needs no table and
writes no counter go ahead of a table access or counter write that waits for ``rst_n`` to rise,
also when it is presented in the first cycle of ``s_axil_aclk`` after the rise. That cycle is the
first one throughout which ``rst_n`` is high (section Resets).

The slave released the waiting access from its sample of the ``rst_n`` pin at each edge of
``s_axil_aclk``. With ``rst_n`` driven high after a ``clk`` edge between two edges of
``s_axil_aclk``, the next edge of ``s_axil_aclk`` already sampled it high, so the waiting access
got its ready signals in the very cycle in which the other access was presented, and was taken
first. With ``rst_n`` driven high after an edge of ``s_axil_aclk``, the sample was still low
through that cycle, and the order was right. The bench tested only that phase.

The mend: the sample register now takes ``rst_n`` and the ``clk`` domain's own sample of it from
the ``clk`` edge in between (``rst_n && core_reset_n``), so it is high only after a whole cycle of
``s_axil_aclk`` with ``rst_n`` high. The waiting access is held through the first cycle in both
phases, and no register is added, so the scan chains keep their lengths. The waiting access is now
taken up to 4 cycles after the first ``clk`` edge that samples ``rst_n`` high, one cycle of
``s_axil_aclk`` later than before in the second phase. The other reset rules do not move: the
sample falls at the same edge as before when ``rst_n`` falls, a counter access at the first edge
of ``s_axil_aclk`` with ``rst_n`` low is still taken, and ``core_in_reset``, which now spans three
``clk`` edges, adds nothing to a table access's SLVERR that ``table_reset_seen`` had not already
held from the edge before.

.. list-table:: The new cases of ``+test=registers``
   :header-rows: 1

   * - Waiting at ``rst_n``
     - Presented in the first cycle after the rise
     - Old slave, rise after an edge of ``s_axil_aclk``
     - Old slave, rise between two
     - New slave, both phases
   * - clear of ``OVERRUNS``
     - read of ``OVERRUNS``
     - read first
     - clear at cycle 571, read at 577 (miss)
     - read first
   * - table write
     - read of ``DUMP_LEN``
     - read first
     - write at 637, read at 647 (miss)
     - read first
   * - table read
     - write of ``GRID_STEP``
     - write first
     - read at 715, write at 731 (miss)
     - write first

The ``counter_clear`` run's clear "in the first cycle after ``rst_n``" had been presented half a
cycle of ``s_axil_aclk`` early in the second phase, in the cycle in which ``rst_n`` rose. It is now
presented in the first cycle throughout which ``rst_n`` is high, in both phases, and must be taken
as usual. The bench's bound on a waiting table access's acceptance after the rise went from 3 to 4
cycles.

``signoff run --only lock,design,bench,coverage,mutants`` on the mended RTL: see the table of runs
below.

.. list-table:: Bench, coverage and mutants on the mended RTL
   :header-rows: 1

   * - Level
     - Bench
     - Coverage (lines, branches)
     - Mutants (all, control)
   * - ``pcbf_part``
     - 15 of 15 runs
     - 100%, 100%
     - 96.7%, 90.0%
   * - ``pcbf_top``
     - 16 of 16 runs
     - 98.7%, 97.6%
     - 93.3%, 90.0%

The survivors are release 1.0's seven, none of which can be told from the design at the ports
(record 28).

Layout
------

The partition was built again from release 1.1's RTL and flow (part-final-12, 67 minutes) and
signed off in part-signoff-30: SIGNOFF PASS, 28 checks, with every figure equal to release 1.1's
(64,094 cells, 8,074.7 um2, setup +6.3 ps, hold +3.8 ps at FF, power 96.04 mW, IR drop 0.36%).

The top's first run on the mended RTL (top-route-30) stopped at global route, 373 over capacity,
all of it in the spine's mouth east of the crossing (x 180 to 188 um, y 160 to 186 um), where
the spine runs 12 um wide between ``u_part1`` and ``u_part3``::

   M2   1591096  122678  7.71%  2 / 0 / 49
   M6   1059553   45853  4.33%  2 / 0 / 44
   M7   1370883   10838  0.79%  0 / 5 / 195
   Total 9186371 431459  4.70%  6 / 7 / 373
   [ERROR GRT-0116] Global routing finished with congestion.

100 of the 139 gcells reported have no capacity at all: they lie over the two partitions' corners,
where the router pushed nets such as ``bc_data[109]`` and ``bc_data[127]`` once the mouth was full.
Counted on the databases after the tree, the nets whose pins lie on both sides of the mouth grew
from 650 with release 1.0's RTL (built again to the tree in a trial, same flow) to 743, and the top
cells in the crossing from 988 to 1,183. The broadcast alone took 127 such nets against 108. ECO
1's logic in the RTL moved the whole placement, and the mouth, which had been just wide enough,
was not.

The top holds back 5% of each routing edge in place of 15%, and counts M6 in full as it already
counts M5 and M7, which have no cell pins either. In a trial on the same tree database, global
route then ended with no overflow (10,111,064 tracks against 9,186,371). With M6 alone in full it
still ended 174 over capacity, and with 10% held back and M6 as before, 156.

The top's route stage then ran with no overflow (repair at global route: 2,889 slew buffers,
98 hold buffers, hold +17.0 ps against the margin of 20), and detailed routing ended with no
violation after 6 violations against the supply straps (M3 in the crossing, M5 at the notch's
``s_axis_tdata`` pins) had stood from its 20th to its 28th iteration.

Its final stage (top-final-31) stopped in the fill step. The pass that routes the non-leaf clock
nets again on M6-M7 took 23 of 220 nets (351.7 um off those layers), and their global route, with
the lower layers closed and the router otherwise empty, ended one track over on one gcell edge of
M7 (GRT-0116), as the trial top-final-13 of record 29 had. The pass now routes them with
``-allow_congestion`` and leaves the judgement to the detailed router, whose violations still stop
it: on top-final-32 it ended with none. The rest of the final stage (final_eco.tcl and the threshold
swaps) read::

   final_eco: routed: hold 12.0 ps slow, -4.9 ps fast (flow's derates), 7.5 ps slow (aged clock);
              setup -31.7 ps (flow's), -34.7 ps (aged clock)
   final_eco: setup repaired: hold 12.0 ps slow, 5.0 ps fast (flow's derates), 7.5 ps slow (aged
              clock); setup 13.1 ps (flow's), 10.2 ps (aged clock)
   vt_swap: round 1, 128 swapped, 0 undone for hold: setup 23.0 ps, hold 7.7 ps slow, 5.1 ps fast
   vt_swap: port skew before the clock branches 73.1 ps
   vt_swap: no clock branch left to speed up for setup

Sign-off of the top
-------------------

top-signoff-31 (``signoff run --record`` on top-final-32): SIGNOFF FAIL, 27 checks passed,
two failed.

* ``clocks``: port skew of ``clk`` at SS 64.3 ps against at most 50 ps, 125 of 221 port registers
  over. The sample stream's input registers by the notch are early (``u_ingest/input_data[49]`` at
  469 ps against the mean of 533 ps). The final stage read 73.1 ps before it swapped any clock
  branch, so the tree stage leaves it. Release 1.1's top read 45.9 ps (eco-signoff-2).
* ``electrical``: ``place11215/A`` at 116.2 ps at SS, in both modes. Its net runs 69 um along the
  spine from ``u_combine/_3729_`` (INVx4, in the crossing) to a repair buffer at x = 247 um, through
  the spine's mouth that global route filled.

Both stand in signoff/pending. Neither was mended in this record: each needs a change at the tree
stage or an ECO on the routed top, and a sign-off run of the top after it.

Its figures against release 1.1's top (eco-signoff-2):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (eco-signoff-2)
     - top-signoff-31
   * - Setup at SS, TT, FF (ps)
     - +5.3, -, -
     - +23.0, +161.2, +199.7
   * - Hold at SS, TT, FF (ps)
     - +8.9, -, +13.4
     - +7.7, +20.4, +13.0
   * - Port skew of ``clk`` at SS (ps)
     - 45.9
     - 64.3 (missed)
   * - Worst clock slew (ps)
     - 52.1
     - 48.1
   * - Cells, cell area (um2)
     - 29,613, 3,531.5
     - 29,112, 3,481.5
   * - Power at TT (mW), IR drop
     - 432.14, 1.72%
     - 431.94, 1.72%

Setup, hold and power rest on the memories' typical-only views and are estimates. drc ran 33
minutes on 378 of the die's 1,890 windows and passed, as did lvs, equiv, routing, ir, bench (16
runs), gatesim, coverage and mutants.

Own checks on top-final-32 and part-final-12 (``make -k check-floorplan-part check-floorplan-top
final-checks``, checks-31): all pass. SLVT 14.9% (9,559 of 64,094 cells) and 12.1% (3,518 of 29,112),
channels 11.93 um, the four-state reset check 384 cycles with no unknown control output, scan shift
through 8 chains in 861 cycles and 12 in 3,060, clock layers 89.1% and 91.3%, and flat timing
(top-flat-31): SS setup +6.3 ps, SS hold +7.7 ps, FF setup +199.7 ps, FF hold +3.8 ps, with the views
never reading better than flat.

CI was rehearsed with ``.ci/run`` in fresh clones with an empty HOME: ci-32 on 4005368 passed in
12.7 minutes, and ci-33 on 9d6a36a in 9.1 minutes. Later commits change the README and records only.

Not done in this record
-----------------------

* The top's port skew and the one slew pin (signoff/pending).
* ``make views``, ``--release`` and ``make signoff`` from an empty build folder on release 1.2.
* A picture of the top's crossing with the routing of the spine's mouth.
