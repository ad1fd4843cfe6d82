Record 29: release 2.0, area and power recovered at the causes of the hold and slew buffering
=============================================================================================

Release 2.0 builds both levels again with ECO 1 in the RTL, recovers the area and power that repair
spent on hold and slew at causes that were never fixed, and adds spare cells for the metal-only
changes that a released block needs. The function, the ports, the register map, the outlines and
the targets stay those of release 1.1. The job's own goals are at most half of release 1.1's cells
added after global placement at each level, spare cells apart, ``cell_area_um2`` at most 7,800
um2 in the partition and 3,200 um2 at the top, and ``power_mw`` at TT at most 94.0 mW and
423.0 mW.

ECO 1 in the RTL
----------------

The first commit (a59f436) folds ECO 1's RTL change into rtl/, takes release 1.1's bench into tb/
from the locked set, and adds ``+test=counter_clear`` to both designs' plusargs. It retires ECO 1's
wiring from ``make ci``, ``make signoff`` and ``make views``: the changed top's sign-off
configuration, its frozen table, its design file and the patches are gone, and the top's final
results come from its own final stage again. The ECO stage stays as a general one
(``pcbf_top-eco`` with ``ECO_NAME`` and ``ECO_PATCH``, flow/pcbf_top/eco.tcl), which no target of
CI or sign-off reaches; it has not been run since the change.

* ``signoff run --only lock,design,bench,coverage`` on that commit passed at both levels: lock 3
  of 3, design 14 of 14, bench 15 of 15 (partition) and 16 of 16 (top), coverage 100% and 100% of
  lines and branches in the partition, 98.7% and 97.6% at the top.
* ci-30: ``.ci/run`` on a fresh clone of a59f436 with an empty HOME, this machine's build cache
  copied to a folder of its own, passed in 12.6 minutes.

Breakdown of release 1.1
------------------------

``scripts/breakdown.py`` reads a level's databases stage by stage and names every cell added after
global placement by the stage that added it and by its purpose; a cell that matches no naming rule
stops it. It also counts the hold buffers by the endpoints they serve, times the clock arrivals at
SS on the final database with its SPEF, and groups sign-off's per-instance power at TT, whose sum it
checks against the report's ``power_mw`` to 0.1%. runs/29-breakdown-1.1.txt holds its output on
release 1.1's build of make-signoff-29 (part-final-8, top-final-12 and top-eco1-13, the same byte
for byte as part-final-7, top-final-11 and top-eco1-12).

.. list-table:: Cells added after global placement in release 1.1, taps, fill and decap apart
   :header-rows: 1

   * - Level
     - Placed
     - Final
     - Added
     - Hold buffers
     - Slew repair
     - Clock tree
     - Setup repair
   * - Partition
     - 53,785
     - 64,094
     - 10,309
     - 6,392 (466.0 um2)
     - 2,603 (226.1 um2)
     - 961 (201.3 um2)
     - 353 (28.2 um2)
   * - Top (with ECO 1)
     - 18,626
     - 29,613
     - 11,096 (109 removed)
     - 7,369
     - 2,789
     - 688
     - 14

The records' placed counts (53,447 and 17,987) came from earlier builds; these are the script's
own on the release build, and the job's bound of half the added cells is taken from them: at most
5,154 in the partition and 5,548 at the top.

What the breakdown shows, line by line:

* Partition hold buffers: 4,728 at the tree stage with a 10 ps margin and 1,664 at global route
  with 15 ps, all ``BUFx2`` but one. 1,960 serve the SRAM inputs (1,900 on 536 of the banks' 592
  data inputs), 3,394 the scan inputs and 1,035 register data pins. The records' "about 3,300 on
  about 670 SRAM inputs" does not hold for this build: the scan paths take more than the SRAMs.
* Partition slew repair: 2,600 buffers on 1,247 nets at global route with the 35% margin.
* The SRAMs' clocks: the banks arrive at 324.5 to 335.0 ps at SS (bank 5 at 286.7 ps) against the
  registers' 313.7 to 372.4 ps. At FF, bank 7 was clocked at 197.0 ps, 35 ps after the registers
  that launch its write data (162.4 ps), so each of its inputs needed the SRAM's 50 ps of hold and
  8 ps of uncertainty over a 27 ps clock-to-output.
* Partition power at TT: 96.04 mW, of which the macros 62.53 mW (34.0 mW stated), registers 9.17,
  combinational logic 12.57, clock network 6.29, repair buffers other than hold 4.45 (placement
  repair among them) and hold buffers 1.03 mW.
* Top: 3,950 hold buffers at the tree stage, and 3,332 hold and 2,729 slew buffers at global route
  with 20 ps and 35%; all 552 corner-turn SRAM inputs buffered (935 buffers), 3,901 buffers on scan
  inputs. 164 delay stages on clock paths. Power 432.14 mW, of which the four partitions 384.16 mW.

Flow to sign-off gaps
---------------------

``scripts/stage_gap.tcl`` times a stage's database as the flow does and the final database as
sign-off does (one view and one corner a session), and ``scripts/stage_gap.py`` joins them by pin
and endpoint. On release 1.1's partition its sign-off sessions give sign-off's own hold slack on all
12,690 endpoints within 0.001 ps. runs/29-gap-1.1.txt holds the output for both levels.

* Slew at global route against sign-off, partition, on the 162,562 data pins whose net no later
  step changed: sign-off read at most 3.4 ps over the estimate for 99% of pins, 11.3 ps for 99.9%
  and 24.5 ps at worst; for pins estimated at 50 ps and more, 7.1, 15.3 and 24.5 ps. Of the 252
  pins read more than 10 ps over, 173 lay on nets routed 40 um and more, with extracted wire
  capacitance up to 1.3 times the estimate and coupling 74 to 81% of it on the four worst nets
  read by hand. At the top the tail is longer: 8.7, 18.0 and 30.0 ps, mostly on nets of 20 to 100
  um.
* Hold, flow minus sign-off, at FF on endpoints that global route read under 40 ps (99th
  percentile): partition port inputs 6.9 ps, SRAM inputs 11.8, scan paths 5.3, between registers
  4.3; top between registers 7.1, SRAM inputs 6.6, scan paths 3.6, ports 1.3. At SS the gap grows
  with the capture latency that a path does not share with its launch, 1.8 ps + 0.060 ps a ps in
  the partition, since sign-off ages the capture clock at 1.124 where the flow gives clock cells
  1.05; the top's port inputs read up to 28.8 ps worse there.

The changes
-----------

Partition
~~~~~~~~~

* SRAM clocks (breakdown line: hold buffers on SRAM inputs). Each SRAM's clock buffer climbs the
  tree a level at a time until the SRAM is clocked 40 ps before the earliest register launching
  into it, at the fast corner (``SRAM_CLOCK_LEAD``).
* Hold cells (line: hold buffers). Hold repair may use ``HB1xp67`` to ``HB4xp67``, set free after
  the tree builder and ``repair_design`` have taken their buffer lists, so only hold repair picks
  them. The rest of the dont-use list stays, with its reason now in flow/Makefile.
* Hold margins (line: hold buffers): 3 ps at the tree stage and 8 ps at global route, from the
  gaps above, in place of 10 and 15.
* Slew margin (line: slew repair): 15% on every net, with nets whose pins span 40 um or more
  repaired first at 30%, in place of 35% on every net.
* Spare cells (their own line): 87 clusters of seven gates and a tie cell (specification, Spare
  cells).

Runs of the partition's clock tree and global route, in order:

* part-cts-20 (trial, release 1.1's placement, hold cells and the SRAM lead with the buffer left
  beside its SRAM): 1,672 hold cells (170.5 um2, ``HB4xp67``) in place of 4,728 ``BUFx2`` (344.7
  um2), none on an SRAM input, the banks clocked 41.8 to 58.2 ps ahead of their launching
  registers, setup -12.8 ps and hold +3.1 ps at the stage's end (1.1: -12.1 and +9.8).
* part-grt-20 (trial, repair at global route on part-cts-20's tree): with 35% and 15 ps it added
  2,628 slew buffers and 1,281 hold cells; with 15%, 30% first on 1,031 nets of 40 um and more,
  and 8 ps it added 295 slew buffers and 55 hold cells, at hold +8.0 ps and setup -36.0 ps on the
  flow's estimate (-36.9 ps with the old margins).
* part-grt-21 (failed, the first full run with spare cells and every change): repair at global
  route ended at setup -54.1 ps. The worst path ran from a register of the ungated tree to a beam
  lane's gated branch, launched 110 ps late: ``delaybuf_8_clk`` and ``clkbuf_regs_0_clk`` took
  60.3 and 61.0 ps at SS, because the banks' clock buffers, left beside their SRAMs, hung long
  wires on those upper nets. Stopped in detailed routing.
* part-cts-22 (failed): the climbing buffer moved beside its new source's driver and drove the
  whole wire to its SRAM; the far banks were clocked 37.5 to 120.4 ps after their registers, and
  one bank climbed to the clock port's own net. Stopped at the tree stage.
* part-final-9 (the first full partition of 2.0): the buffer stands beside its source's driver
  with a repeater every 60 um to its SRAM, and never climbs to the port's net. Eight SRAM pins reach
  a lead of 40.5 to 50.4 ps with up to two repeaters; banks 2 and 3, farthest from the clock pin,
  reach 18.3 and 29.2 ps with four. The tree stage ends at setup -10.4 ps and hold +3.0 ps with
  976 hold cells; repair at global route adds 309 slew buffers (140 on 67 of 1,034 long nets) and
  466 hold cells, and ends at setup -20.7 ps and hold +7.9 ps on the flow's estimate (release 1.1:
  -28.3 and +14.8). The final stage's threshold swaps take setup from -15.3 ps to +2.2 ps and stop
  there with no LVT cell left on the failing paths (release 1.1 reached +6.3 ps from the same
  -15.3 ps), and leave hold at -3.4 ps at SS, aged.
* part-signoff-12, sign-off's whole run on part-final-9: SIGNOFF FAIL, 25 checks passed, among them
  lvs, equiv, drc, power, ir, routing, gatesim, clocks and the bench, with the spare cells in.
  Failed:

  * slack: hold -7.5 ps at SS (21 of 12,608 endpoints, -50.5 ps in all), worst from ``rst_n`` to
    a cross-lane register, whose capture clock runs 87 ps behind the register that sets the port's
    reference, and whose whole capture clock sign-off ages; setup +2.2 ps, hold +0.5 ps at FF.
  * electrical: bank 2's clock pin at 102 ps of slew, at the end of a 55 um wire from the last
    repeater of its chain, which stood a step short of the SRAM.
  * goals: ``power_mw`` 94.93 mW against at most 94.0 (release 1.1: 96.04); ``cell_area_um2``
    7,609.1 um2 met against 7,800 (release 1.1: 8,074.7).
  * record: cell area and wire length moved more than the record allows, as they should; the
    record is to be renewed with ``--record`` at release.

  Power by the report's groups, against release 1.1: clock 6.43 mW (6.32), registers 9.35 (9.17),
  combinational 16.62 (18.03), macros 62.53 (62.53), leakage 1.30 (1.31). The macros are 66% of the
  partition's power and do not move; the gain is in the repair buffers.
* part-route-10 (stopped): the trees' upper clock cells took the aged derate in the tree stage's
  and global route's repair, and registers capturing from input ports 15 ps more margin at global
  route. The tree stage added 1,290 hold cells, and global route 3,993 on 4,422 endpoints, at the
  fast corner, where the aged derate and the port margin read hold worse than sign-off does.
  Stopped ahead of detailed routing.
* part-final-11 (the flow as committed): the upper clock cells' aged derate without the port
  margin. The tree stage adds 1,290 hold cells and ends at setup -18.4 ps and hold +1.8 ps; global
  route adds 309 slew buffers and 538 hold cells and ends at setup -30.6 ps and hold +7.9 ps. The
  final stage's swaps end at setup +0.4 ps, hold -5.5 ps at SS and +0.9 ps at FF in the stage's
  own timing, with 29 data pins still over 85 ps.
* part-signoff-13, sign-off's whole run on part-final-11: SIGNOFF FAIL, 26 checks passed, among
  them slack (setup +17.2 ps, hold +7.0 ps at SS and +5.4 ps at FF; release 1.1: +6.3, +9.1 and
  +3.8), lvs, equiv, drc, power, ir (0.36%), gatesim, clocks, bench and mutants. The final stage's
  own timing read setup and hold worse than sign-off, as record 26 found for the port budgets,
  whose reference registers the flow froze after the tree. Failed:

  * electrical: 23 data pins over 100 ps at SS (25 at FF), all in ``u_xsel``, worst
    ``u_xsel/_4291_/C`` at 103.7 ps (106.1 ps at FF). The 15% margin left them; nets of 40 um and
    more took 30%, and these were not among them.
  * goals: ``power_mw`` 95.11 mW against at most 94.0; ``cell_area_um2`` 7,657.6 um2 met.
  * record: the cell area moved more than the record allows, as it should.

  57,993 cells in all, 3,640 added after global placement with the spare cells apart (bound
  5,154). Power by the report's groups: clock 6.51 mW, registers 9.35, combinational 16.73, macros
  62.53, leakage 1.31. runs/29-breakdown-part-final-11.txt gives the breakdown of this build: 2,435
  cells at the tree stage (1,290 hold cells, 131.4 um2) and 1,078 at global route (538 hold cells,
  309 slew buffers, 231 setup buffers); by power group, hold buffers 0.26 mW (1.1: 1.03), other
  repair buffers 3.81 mW (4.45), clock network 6.48 mW (6.29) with 29 SRAM clock buffers and
  repeaters, registers 9.35 mW (9.17).

runs/pcbf_part-2.0-final.png is part-final-11's layout, drawn by flow/scripts/picture.tcl.

So the recovery works at the causes that the breakdown named: part-final-11 adds 3,640 cells
after global placement against release 1.1's 10,309, and takes 7,657.6 um2 against 8,074.7, with
setup 10.9 ps better at sign-off and hold met at both corners. It is not closed:

* Slew on 23 pins of ``u_xsel`` up to 3.7 ps over the limit: the next run fixes those nets where
  they are, by their driver or by taking them into the long nets' margin, as the gap's causes
  direct (fanout over 16 read up to 18.7 ps over the estimate on release 1.1).
* Power, 95.11 mW against 94.0: it fell by 0.93 mW with the buffers that left, and the SRAM
  chains gave some of it back (clock 6.51 mW against 6.32). The macros, 62.53 mW,
  do not move. This is the goal's first attempt; two more, each from the power breakdown, come
  before a pending row.
* The flow's own final timing reads 17 ps of setup and 12 ps of hold worse than sign-off, which
  makes its threshold swaps work for paths that pass.

Top
~~~

* Hold cells, as in the partition, at the tree stage and in the global route stage's own repair.
* The corner-turn SRAMs keep release 1.1's clock: the partition's lead needed 14 and 15 levels
  and 6 or 7 repeaters for each of the four SRAMs and still reached only 12.2 to 36.2 ps (trial
  top-cts-21), and global route with those repeaters overflowed by 342 on M6-M7 (trial top-grt-21).
* M6 is counted in full at global route, like M5 and M7, since it has no cell pins: with 15% held
  back, the centre's crossing overflowed by 220 (trial top-grt-23, on part-final-9's views).
* Hold margins: 3 ps at the tree stage, 8 ps at global route, and 22 ps more on the registers
  that capture from input ports, as clock uncertainty on their clock pins for that repair alone
  (in place of 5 ps and 20 ps on every path). A pass with ``BUFx2`` follows each hold repair for
  paths whose setup slack is less than the hold cell's delay; without it the tree stage ended at
  hold -25.9 ps on an output buffer register (trial top-cts-20).
* Slew: 15% on every net, with nets whose pins span 20 um or more first at 35%.
* Spare cells: 35 clusters on a 48 um grid.

Runs of the top, all trials in folders of their own on a partition's views:

* top-cts-20 and top-grt-20 (release 1.1's partition views, the first top settings, the SRAMs'
  buffers climbing beside their SRAMs): the tree stage added 1,217 hold cells (1.1: 3,950) and
  ended at hold -25.9 ps on an output buffer register; global route stopped on an error of the
  flow's own script (a property that ports do not have).
* top-cts-21 and top-grt-21 (the SRAMs' repeater chains and the ``BUFx2`` pass): the SRAMs reached
  a lead of 12.2 to 36.2 ps through 6 or 7 repeaters each, and the tree stage ended at setup
  +4.7 ps and hold +1.8 ps; global route overflowed by 342 on M6-M7.
* top-cts-22 and top-grt-22 (the SRAMs' lead off): the tree stage added 1,392 hold cells; global
  route had no overflow and its repair added 1,771 slew buffers (1.1: 2,729) and 564 hold cells,
  23,440 cells and 3,094.3 um2 in all; the port registers' margin found none of them (a filter
  error, fixed since: 513 registers).
* top-grt-23 (part-final-9's views, the committed top flow, M6 held back 15%): global route
  overflowed by 220 at the centre's crossing.
* top-final-13 (part-final-9's views, M6 counted in full): global route had no overflow; its
  repair took the 513 port-capture registers to 30 ps of margin; detailed routing ended with no
  violation in 39.4 minutes at 5 threads, with 23,935 cells (5,066 added after global placement
  with the spare cells apart, against 11,096 and a bound of 5,548) and 3,152.7 um2 (goal 3,200).
  The final stage stopped in its fill step: the pass that routes the non-leaf clock nets again on
  M6-M7 left one gcell of M6 over capacity (GRT-0116), where the same pass had none in release
  1.1. Its cause, likely the change of M6's adjustment that global route needed, is not traced yet.
  The top's timing and power after routing are not measured.

Not done in this record
-----------------------

* The top's tree by the plan (``clk`` up the channel to a root at the array's centre, the hub's
  registers and the corner-turn SRAMs on a branch along the spine): not started. The 164 delay
  stages on clock paths of release 1.1 stay where the flow puts them.
* Neither level is signed off as release 2.0; runs/signoff.csv is release 1.1's.
* The review of the changed clock and hold plan: not held. Rows D1 to D8 stand as the plan's
  review gave them; only D1 (CI on the first commit, ci-30) and D5 (goals only on sign-off's own
  figures, part-signoff-12's goals check) have a run behind them.
* The record's stage-gap measurement on 2.0's first routed database (D3): not run.
* ci-31: ``.ci/run`` on a fresh clone of 64ee6bb with an empty HOME passed in 11.1 minutes; the
  commits after it change documents and runs/ only.
* The new scripts' fault cases (breakdown, stage gap) are seen to fail by hand, with their commands
  in the commits that added them; they are not targets of ``make faults``.

Set aside
---------

Release 2.0 was set aside at e8168db, before either level was signed off, so that a fault of the
AXI4-Lite slave could be closed first (record 30). Commit 326f619 returned flow/, the Makefile,
the sign-off configurations and the specification to release 1.1's flow. The scripts of this
record that read a build (``scripts/breakdown.py``, ``scripts/stage_gap.tcl`` and ``.py``) stay in
the tree; the flow's hooks for the SRAM clock lead, the hold classes, the long nets and the spare
cells are at e8168db.
