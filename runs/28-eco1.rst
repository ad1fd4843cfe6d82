Record 28: ECO 1, the counter clears, and release 1.1
=====================================================

Release 1.1 changes the top's register interface, as an ECO on release 1.0's routed top. A write
to ``CHANNEL_ERRORS``, ``OVERRUNS`` or ``SKIPPED_SWEEPS`` with any byte strobe set clears that
counter, counter writes wait while ``rst_n`` is low, and ``INFO`` reads version 2. The
partitions do not change. *Arnsberg-PCBF interface*, sections Register map, Counter clears,
Resets and Where requests meet, gives the behaviour.

Release 1.0 built again
-----------------------

This machine's build folder started empty, so ``make flow`` built both levels of release 1.0
again from the committed flow (20:53 to 23:59, 180 minutes at the flow's own thread counts, beside
the work below). The files of record 27's build were not on this machine, so the databases could
not be compared byte for byte. The figures were compared instead, and every one equals record 27's:

* the partition in a whole sign-off run of its own (``build/part_signoff_check``): SIGNOFF PASS,
  29 checks, setup +6.3 ps, hold +3.8 ps, 8,074.7 um2 of cells, as part-signoff-10;
* the top's final stage: the threshold swaps end at setup +5.6 ps, hold +9.9 ps at SS and
  +3.9 ps at FF before the last hold round, as top-final-10.

.. list-table:: Stage times of ``make flow`` (minutes), from ORFS's logs
   :header-rows: 1

   * - Level
     - Synthesis
     - Floorplan
     - Placement
     - Clock tree
     - Routing
     - Final
   * - ``pcbf_part``
     - 2.1
     - 1.1
     - 7.6
     - 3.8
     - 42.7
     - 6.9
   * - ``pcbf_top``
     - 0.7
     - 0.9
     - 4.8
     - 2.9
     - 66.9
     - 34.8

The ECO's RTL and scripts are files of their own, and no file that release 1.0's stages read was
changed, so ``make flow`` still builds release 1.0 from this commit.

The change
----------

The RTL change is ``eco/rtl.patch`` and the testbench change ``eco/tb.patch``; make applies both
to a copy under ``build/eco/src``. The slave decodes a clear from its own registers only (the
state, target, register index, strobes and its sample of ``rst_n``), so the path into the
counters starts at a register and has a whole ``clk`` cycle. The change adds no register, so the
scan chains are those of release 1.0.

Review
------

The change had the review of the plan, by a reviewer with no part in it, who simulated the patched
RTL with stubbed partitions. Rows E1 to E4 of *Arnsberg-PCBF design review* keep the findings. E1
and E2 are windows at the edge where ``rst_n`` falls, given in the interface rather than changed in
the logic. E3 corrected the interface. E4 is the placement and buffering of the clear.

The patch
---------

``flow/pcbf_top/eco_patch.py`` compares the released and the patched synthesized netlists,
flattened by Yosys with the partitions and SRAMs as black boxes. Every endpoint (a register's data
pin, a black box's input, an output port) is compared by a proof in z3 on the cones of both
netlists, after a random simulation has sorted the clear differences out. A random simulation
alone had missed the counters, whose clear decodes 11 register bits.

The first patch copied each changed endpoint's cone from the patched netlist, and took 448 cells
on a trial of the two synthesized netlists. Two changes brought it to 226:

* The slave's hold on counter writes was written as a signal of its own (``write_held``), so that
  the read side's logic is unchanged. Before that, 32 ``write_data`` and 32 ``s_axil_rdata``
  registers differed only in states that cannot occur.
* An endpoint whose new function is its released one gated by one net (new = old and x, old and
  not x, old or x, old or not x) keeps its released cone and takes one gate. Each form is proved
  before it is used. The 48 counter bits take one AND2 each.

A fix for review row E1 (counters read 0 from the first edge of ``rst_n``) changed the cones of 16
read data registers, and the trial then came to 372 cells, over the goal of 300. E1 is therefore
given in the interface.

A released net is reused in the patch where a proof shows it equal to a net of the patched
netlist. In top-eco1-4 one such net was a decode in ``u_regs`` that ``register_index[0]`` reaches
through four buffers, and the clear into ``CHANNEL_ERRORS`` went there and back: 270 ps of its
path, and a setup miss of 5.7 ps (below). Reuse is now limited to nets of the same module as the
patched netlist's driver. The patch then takes 236 cells and reuses 84 nets (232 and 85 before).

The ECO stage
-------------

``flow/pcbf_top/eco1.tcl`` runs in the final report's session of variant ``eco1``, on a copy of
the released ``6_final.odb``, and ORFS then writes the final database, netlist, DEF, SPEF and GDS.
The lines of top-eco1-12, whose database was signed off:

.. code-block:: text

   eco_patch: 76 endpoints differ, 236 cells from the patched netlist, 84 released nets reused
   eco1: 236 cells added, 106 removed
   eco1: slew repair on the new nets added 10 cells
   eco1: u_axil_slave/_0000_ (2 new loads) slew 174.2 ps: buffer 0, then 33.0 ps
   ...                                                  (29 buffers in all)
   eco1: channel_errors\[9\] slew 82.1 ps: u_ingest/_0775_ from INVx1_ASAP7_75t_L to INVx2_ASAP7_75t_L, then 45.2 ps
   eco1: u_ingest/_0577_ slew 136.0 ps: u_ingest/_1311_ from NOR2x1_ASAP7_75t_L to NOR2x2_ASAP7_75t_L, then 76.7 ps
   eco1: u_sweep_ctrl/_121_ slew 81.6 ps: u_sweep_ctrl/_677_ from AND3x1_ASAP7_75t_L to AND3x2_ASAP7_75t_L, then 48.0 ps
   eco1: 3 released drivers of changed nets sized up in place
   eco1: 0 new cells swapped to SLVT for setup
   eco1: 9 delay stages
   eco1: 1910 fillers in the new cells' way removed
   eco1: legalization failed for 1 cells; 1598 fillers within 15 um of them removed
   eco1: 0 more fillers under the placed new cells removed
   eco1: 3864 fillers added in the free sites
   eco1: 298 cells placed, 561 nets routed again

In order, the stage:

* puts the patch's 236 cells in and moves the 76 endpoints to them, and removes the 106 cells
  that then drive nothing (20 of them hold buffers of release 1.0);
* places each new cell at the mean of the placed pins on its nets, the released cells locked;
* repairs slew on the new nets, net by net;
* looks at every released net that now drives a new cell. Where a pin on it reads over 80 ps
  (80% of the top's data limit) on estimated wires, a combinational driver takes a larger size of
  its own cell in place if the sites to its right hold only fillers and the larger size brings the
  net under 80 ps; otherwise one BUFx4 beside the driver takes the new loads and its net is
  repaired as a new one. Three drivers were sized up and 29 nets buffered;
* swaps a new cell on a path with less than 10 ps of setup to its SLVT twin (none needed it);
* adds delay stages at changed endpoints whose hold is under 5 ps, one at a time, each timed
  again;
* removes the released fillers within a micrometre of each new cell and in the rows beside it,
  legalizes the new cells among the locked ones, and fills the free sites with
  ``filler_placement``. The one cell that the legalizer could not place at the first try
  (``eco1_cell_177``, whose pins lie 80 um apart in y) had the fillers within 15 um of it
  removed and was placed at the second; why the first window was not enough for it was not
  looked into;
* routes the new nets and those whose pins changed (561), incrementally, then checks antennas,
  and times the changed paths on its own extraction.

Earlier versions failed on trials or in sign-off, and were changed:

* ``repair_design`` took every net, inserted 122 buffers and resized released cells, which then
  overlapped their locked neighbours (DPL-0033). Slew is now repaired net by net on the new nets.
* Holding the released nets and cells with dont_touch stopped the resizer (ODB-0372 when it sized
  a new cell on a held net, RSZ-3006 when it buffered a changed net with held loads). Hold is now
  mended by delay stages on the changed endpoints' data pins, as the final stage's ECO does.
* Top-eco1-4 removed all 145,426 released fillers before the change and filled the top again
  after routing. That fill did not end: in the ECO's session, alone on its database, and as a plain
  loop of creates, every stack sample stood in ``dbInst::create``, comparing names in the
  instance table, and on a copy of that database creates stopped after some 42,000. The same
  steps on release 1.0's database did not stall: removing all fillers and creating 150,000 cells
  took under a second, as did removing 2,908 fillers and ``filler_placement``. The cause was not
  found. The stage now keeps the released fillers but for those in the new cells' way.
* In top-eco1-4 a reused net from ``u_regs`` cost the clears 270 ps and 5.7 ps of setup (see The
  patch), and the delay stages, counted at a fixed 19 ps each, left one endpoint 0.07 ps of hold
  at FF once routed. Top-eco1-5 could not legalize ``eco1_cell_177`` among the kept fillers
  (DPL-0036), and top-eco1-6 found no list of filler cells in the final report's session.
* Top-eco1-7 (265 cells) routed clean and passed every sign-off check but one: 125 pins on 37
  released nets broke the slew limit, up to 367 ps at SS (eco-signoff-1). New cells had been
  connected to weak released drivers, the slave's flip-flops among them, whose nets had lost the
  buffers of release 1.0's repair with the old cones.
* Two other placement rules were tried against that, and both put the long wires on new nets
  instead, which took more cells than the goal of 300 allows: the mean of the drivers of a cell's
  inputs and the loads of its outputs (top-eco1-10, 327 cells with 35 buffers on released nets),
  and of its released neighbours only (top-eco1-11, 346 cells, 51 of them for slew on new nets).
  Both were stopped before the end of routing. Top-eco1-8 and -9 stopped on errors of the
  script itself (a net that ``insert_buffer`` had renamed).

The ECO's database
------------------

The stage's timing of the changed paths (those through a new cell), on its own extraction of
top-eco1-12, at SS with the aged clock derate and at FF:

.. code-block:: text

   eco1: changed paths, slow max: worst slack 184.9 ps
   eco1: changed paths, slow min: worst slack 29.3 ps
   eco1: changed paths, fast max: worst slack 517.0 ps
   eco1: changed paths, fast min: worst slack 4.6 ps

The clears into ``CHANNEL_ERRORS`` went from -5.7 ps in top-eco1-4 to +178 ps in top-eco1-7 once
the patch decoded them in the slave, and are at +185 ps here. The FF hold figure counts the aged
clock derate, which sign-off does not apply at FF. Top-eco1-4's summary lines read the first path
that ``find_timing_paths`` returned rather than the worst; the stage now sorts the paths by slack.

Sign-off of the changed top
---------------------------

Eco-signoff-2, sign-off's full run on top-eco1-12 with ``--record`` (signoff/pcbf_top_eco.toml,
under the top's locked limits), against top-signoff-10 on release 1.0:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-10 (release 1.0)
     - eco-signoff-2 (release 1.1)
   * - Verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks (the frozen check is the ECO's own)
   * - Setup at SS, aged
     - +5.4 ps
     - +5.3 ps (``m_axis_tready`` to ``m_axis_tdata[14]``, a released path)
   * - Hold at SS, aged / at FF
     - +10.0 ps / +13.4 ps
     - +8.9 ps (``s_axil_wdata[16]`` to ``write_data[16]``) / +13.4 ps
   * - Worst data slew at SS
     - under 100 ps
     - 86.5 ps, at ``eco1_cell_160/A``
   * - Clock slew at TT, port skew of ``clk`` at SS
     - 52.1 ps, 46.0 ps
     - 52.1 ps, 45.9 ps
   * - Static IR drop
     - 1.72%
     - 1.72% (VSS), 1.57% (VDD)
   * - Cell area, wire length
     - 3,512.7 um2, 249,220 um
     - 3,531.5 um2, 256,290 um
   * - Power at TT, workload
     - 432.1 mW
     - 432.1 mW
   * - Synthesized cells
     - 14,061
     - 14,240 (the patched RTL)
   * - Frozen figures
     - 
     - 298 cells added, 106 removed, 3 resized, 0 moved, 711 nets routed again
   * - Bench, coverage, mutants
     - 11 runs; 98.6% and 97.6%; 28 of 30, 18 of 20 in control
     - 12 runs; 98.66% and 97.58%; 28 of 30, 18 of 20 in control

Sign-off counts 711 nets routed again where the stage routed 561: the detailed router also moved
some neighbours' wires. The frozen check passes on ports, pins, pin order, outline, clock tree and
placement, with the 106 removed cells as its only exceptions (signoff/pcbf_top_eco.frozen.toml, written by the
stage), and the goals of no cell moved and at most 300 added pass. Equivalence is proved against
the patched RTL's synthesized netlist, and the bench, gate-level simulation and mutants ran on the
patched RTL and on the ECO's netlist.

Own checks on the changed top
-----------------------------

``make signoff`` ran them on top-eco1-12's database, with the partition of part-final-7
(make-signoff-28, below); all pass:

* scan shift: 12 chains at the top shift intact patterns in 3,060 cycles, 8 chains in the
  partition in 861, as in release 1.0;
* flat timing of the hierarchy (top-flat-28): SS setup +5.3 ps, SS hold +8.9 ps, FF setup
  +195.6 ps, FF hold +3.8 ps (inside the partition, as in release 1.0), and the views never read
  better than flat;
* SLVT share 12.8% at the top (3,776 of 29,613 cells), 14.9% in the partition; channels
  11.93 um; clock layers 92.0% at the top on M6-M7 and 89.1% in the partition on M5-M6; the
  floorplan checks at both levels;
* the four-state reset check on the patched RTL: no unknown control output in 384 cycles, from
  unknown and from ones.

make signoff on the release commit
----------------------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` on aca109b (make-signoff-28) took 78 minutes
(from the log's ``time`` and the reports' file times) and ended with exit status 0. Every flow stage, the ECO's included, was up to date by its inputs'
digests and did not run. Then, in the Makefile's order:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - partition sign-off, ``--release`` (part-release-3)
     - SIGNOFF PASS, 29 checks, the record's 16 figures within their bounds
     - 18 minutes (06:21 to 06:39)
   * - changed top's sign-off, ``--release`` (eco-release-1)
     - SIGNOFF PASS, 31 checks (the record's among them); drc 38 minutes, mutants 18
     - 39 minutes (to 07:18)
   * - own checks: floorplan at both levels, shares, reset, scan shift, clock layers, flat
       timing
     - all PASS
     - 21 minutes (to 07:39)

make signoff from an empty build folder
---------------------------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` ran on aca109b in a fresh clone whose build folder
was linked to a new, empty folder (make-signoff-29). It rebuilt the partition, release 1.0's top,
the patched RTL's netlist and the ECO, signed off the partition and the changed top, and ran every
own check. It took 4 h 17 min (09:08 to 13:25 UTC, from ``time``) and ended with exit status 0.

Stage times come from the ORFS logs' elapsed lines and the stage stamps (``scripts/stage_times.py``
on the build folder); the sign-off runs' times from their folders' start marker and report:

.. list-table:: Stage times of make-signoff-29 (minutes)
   :header-rows: 1

   * - Level
     - Synthesis
     - Floorplan
     - Placement
     - Clock tree
     - Routing
     - Final
     - Sum of stages
   * - ``pcbf_part``
     - 2.1
     - 1.1
     - 7.8
     - 4.2
     - 42.7
     - 6.4
     - 64.3
   * - ``pcbf_top`` (release 1.0)
     - 0.5
     - 0.8
     - 5.2
     - 2.9
     - 66.8
     - 33.2
     - 109.5

.. list-table:: The rest of make-signoff-29
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - partition's views, three corners
     - written
     - 2.9 minutes (to 10:16)
   * - partition sign-off, ``--release`` (part-release-4), beside the top's flow
     - SIGNOFF PASS, 28 checks; ``lock`` not applicable in this clone (below)
     - 17.3 minutes (10:16 to 10:33)
   * - patched RTL's synthesis
     - netlist
     - 0.6 minutes
   * - ECO stage (top-eco1-13)
     - GDS
     - 22.6 minutes (to 12:28)
   * - changed top's sign-off, ``--release`` (eco-release-2)
     - SIGNOFF PASS, 31 checks, ``lock``, ``frozen``, ``equiv``, ``goals`` and ``record`` among them
     - 35.6 minutes (12:29 to 13:04)
   * - own checks: floorplan at both levels, shares, channels, reset, scan shift, clock layers,
       flat timing and views against flat
     - all PASS (SLVT 14.9% and 12.8%, channels 11.93 um, scan 8 chains in 861 cycles and 12 in
       3,060)
     - 21 minutes (to 13:25)

``scripts/compare_builds.py`` compared this build with the one signed off above (part-final-7,
top-final-11, top-eco1-12): all 28 files are the same, the netlists, the placed, clock-tree, routed
and final databases, DEFs and the partition's abstract and three views byte for byte, the SPEFs and
GDS files apart from the dates that their writers stamp, and the patched RTL's netlist apart from
its source attributes, which name the RTL under build/ by a path that differs between clones. So
release 1.0's partition and top still rebuild byte for byte after the change, and release 1.1's
changed top rebuilds the same from an empty folder; the figures of make-signoff-28 stand for this
build too. The sign-offs' figures give setup +6.3 and +5.3 ps, hold +3.8 and +8.9 ps and cell areas of
8,074.7 and 3,531.5 um2, as part-signoff-11 and eco-signoff-2 did.

The clone lay where the sign-off command finds no lock folder beside it, so the partition's run
reported ``lock`` as not applicable; ``signoff run --only lock`` on the same clone, with the lock
folder then reachable, passed (2 of 2 items), and the changed top's run in make-signoff-29 passed
``lock`` itself.

Views
-----

``make views`` wrote the package from top-eco1-12 (views-28, 16 minutes) and every check in it
passed: the top's views against its own timing at SS, TT and FF, the notch trial with no routing
violation, and the package timed alone in plain OpenSTA in both modes at SS and FF. Release
1.0's abstract and views were written again from top-final-11 by the same scripts and compared:
the abstract LEF is the same byte for byte; of the views' 1,852 arcs, none is added or lost, off
the AXI4-Lite port none moved by more than 5.8 ps at SS, and on it ``s_axil_awready`` and
``s_axil_wready`` leave up to 133 ps later at SS, and ``s_axil_awaddr`` and ``s_axil_araddr`` need
up to 79 ps more setup. *Arnsberg-PCBF integration notes*, section Release 1.1 against release
1.0, gives them to the chip.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it was
     - Result
   * - part-final-7, top-final-11
     - ``make flow`` of release 1.0 from an empty build folder
     - equal to part-final-6 and top-final-10 in every figure read (above)
   * - part-signoff-11
     - sign-off's full run on part-final-7, with ``--record``
     - SIGNOFF PASS, 28 checks, runs/signoff.csv unchanged
   * - top-eco1-trial
     - the ECO stage on top-final-11's ``5_route``, in four versions
     - the failures above, then 247 cells placed and routed clean
   * - top-eco1-4
     - the ECO stage on top-final-11's ``6_final.odb``
     - routed clean, changed paths -5.7 ps at SS; fill unfinished
   * - top-eco1-5, -6
     - released fillers kept, reuse within a module, hold stages timed one at a time
     - DPL-0036 on one cell; no filler list in the session
   * - top-eco1-7
     - the same, with a second legalization try and the released fillers' own cells
     - GDS written (23 minutes), 265 cells, changed paths +178 ps at SS
   * - eco-signoff-1
     - sign-off's full run on top-eco1-7, with ``--record``
     - SIGNOFF FAIL, 29 checks passed; electrical: 125 pins over the slew limit on 37 released nets
   * - top-eco1-8 to -11
     - buffers on released nets over 80 ps, and two other placement rules
     - errors in the script (8, 9); 327 and 346 cells (10, 11), stopped
   * - top-eco1-12
     - placement as top-eco1-7, released drivers sized up or buffered, hold margin 5 ps
     - 298 cells, routed clean, GDS; changed paths +185 ps at SS
   * - eco-signoff-2
     - sign-off's full run on top-eco1-12, with ``--record``
     - SIGNOFF PASS, 30 checks (44 minutes)
   * - views-28
     - ``make views`` from top-eco1-12
     - every check of the package passes (16 minutes)
   * - make-signoff-28
     - ``make signoff SIGNOFF_ARGS=--release`` on aca109b
     - part-release-3 and eco-release-1 SIGNOFF PASS, every own check passes (78 minutes)
   * - make-signoff-29
     - ``make signoff SIGNOFF_ARGS=--release`` on aca109b from an empty build folder
     - part-release-4 and eco-release-2 SIGNOFF PASS, every own check passes, all results the
       same as make-signoff-28's build (4 h 17 min)
   * - eco bench
     - ``--only design,bench,coverage`` on the patched RTL
     - 12 runs pass, coverage 98.66% of lines and 97.58% of branches
   * - eco mutants
     - ``--only mutants`` on the patched RTL
     - pass, the same four survivors as release 1.0 at the top

Surviving mutants of release 1.0
--------------------------------

None of the seven survivors can be told from the design at the ports, so no test was added and
all seven stay listed. Each differs only under a sequence that the block never produces, and
counters bound into the RTL for each condition counted 0 in all 11 testbench runs:

* 10 (``pcbf_out_stream.sv:44``): the gate of output entry 11 stays shut during reset. The entries
  have no reset, and an entry is read only after a push into it.
* 27 (``pcbf_vis_accum.sv:50``): channel bit 3 reads 0 at a dump marker. A marker comes only with
  channel 0.
* 91 (``pcbf_bc_input.sv:47``): a burst start without its valid flag. Both come from one read
  issue through the same registers and resets.
* 93 (``pcbf_sweep_ctrl.sv:64``): a grant in the cycle of a pending start. ``active`` is 0 then,
  since granting stops at least 128 cycles before the next start.
* 29 (``pcbf_vis_accum.sv:123``): the hold register's gate open in idle cycles. The next capture
  reloads all 832 bits before any drain reads them.
* 109 (``pcbf_beam_ctrl.sv:121``): ``pass`` resets to 16. The first grant after any reset carries
  ``bp_first``, which loads 0.
* 111 (``pcbf_xsel.sv:103``): a vector in two consecutive cycles. The corner turn issues reads at
  least two cycles apart, and the bench asserts it.

CI
--

A rehearsal of CI on ead32dd, from a fresh clone with an empty HOME on this machine's build cache,
failed at the top's early check: the CI-only synthesis of the top ran ORFS's ``clean_synth`` and
``synth`` in one call, which under CI's ``make -j 2`` judged the last netlist up to date and then
deleted it. The two goals are now two calls (24b91ba); the rehearsal of that commit is given in
the run table of runs/README.md as ci-28.

Not done, and why
-----------------

* A byte-for-byte comparison with record 27's own databases (part-final-6, top-final-10): those
  files were not on this machine. make-signoff-29's build was compared with part-final-7,
  top-final-11 and top-eco1-12, which equal record 27's runs in every figure read.
* Why the whole-top fill stalled in top-eco1-4, and why ``eco1_cell_177`` needed a second
  legalization window.
* Three released cells were sized up in place (drivers of changed nets). The issue's rule is
  that timing repair touches only new and changed nets; these cells drive changed nets, and no
  other released cell changed.
* The saturation of ``OVERRUNS`` and ``SKIPPED_SWEEPS`` before a clear is tested only in a bench
  run by hand with ``+define+PCBF_COUNTER_DEPOSIT``, since sign-off's design check refuses a bench
  that reaches into the design.
* The increments that the bench can place against a clear of ``SKIPPED_SWEEPS`` fall on one phase
  of ``s_axil_aclk`` only, because the corner turn starts blocks on a grid of four cycles.
