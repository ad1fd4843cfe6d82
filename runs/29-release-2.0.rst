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
* part-final-9 (this release's partition): the buffer stands beside its source's driver with a
  repeater every 60 um to its SRAM, and never climbs to the port's net. Eight SRAM pins reach a
  lead of 40.5 to 50.4 ps with up to two repeaters; banks 2 and 3, farthest from the clock pin,
  reach 18.3 and 29.2 ps with four. The tree stage ends at setup -10.4 ps and hold +3.0 ps with
  976 hold cells; repair at global route adds 309 slew buffers (140 on 67 of 1,034 long nets) and
  466 hold cells, and ends at setup -20.7 ps and hold +7.9 ps on the flow's estimate (release 1.1:
  -28.3 and +14.8).

Top
~~~

* Hold cells, as in the partition, at the tree stage and in the global route stage's own repair.
* The corner-turn SRAMs take the same clock lead of 40 ps.
* Hold margins: 3 ps at the tree stage, 8 ps at global route, and 22 ps more on the registers
  that capture from input ports, as clock uncertainty on their clock pins for that repair alone
  (in place of 5 ps and 20 ps on every path).
* Slew: 15% on every net, with nets whose pins span 20 um or more first at 35%.
* Spare cells: 35 clusters on a 48 um grid.
