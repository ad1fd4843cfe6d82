Arnsberg-PCBF releases
======================

Release 1.2
-----------

Release 1.2 mends the AXI4-Lite slave's order of accesses in the first cycle after ``rst_n``
rises, and lays out both levels again with a clock-path slew repair after the clock tree. Records
30 to 32 give the slave's fault and mend and the top's final stage, and record 34 the clock-path
slew repair. Release 1.2 is signed off by make-signoff-36 (record 35): ``make signoff THREADS=8
SIGNOFF_ARGS=--release`` on dfae66e, in a fresh clone whose build folder was empty, gave SIGNOFF
PASS at both levels (part-release-36, 29 checks; top-release-36, 30 checks) with every own check
passing (checks-36). ``make views`` wrote and checked the hand-over package from that build
(views-36). Its layouts are part-final-13 and top-final-39 of record 34 byte for byte.

What changed
~~~~~~~~~~~~

* An access that needs no table and writes no counter, presented in the first cycle of
  ``s_axil_aclk`` after ``rst_n`` rises, is taken ahead of a table access or counter write that
  waited for the rise, also when ``rst_n`` rises after a ``clk`` edge between two edges of
  ``s_axil_aclk``. Release 1.1 took the waiting access first in that phase. The waiting access is
  then taken up to 4 cycles after the first ``clk`` edge that samples ``rst_n`` high.
  *Arnsberg-PCBF interface*, sections Resets and Where requests meet, gives the behaviour.
* ECO 1 is part of the RTL, and the top is a new layout: every cell of the top has a new place, so
  its netlist, SPEF, GDS and timing views all change. Ports, pins, outline, partitions and scan
  chains keep their order and lengths. ``INFO`` still reads version 2.
* The top's final stage measures port skew as sign-off does and puts BUFx2 stages on the clock
  pins of port registers that the tree left more than 35 ps early, and a buffer halfway along
  long nets whose far ends read over 90 ps of slew; its fill step routes the five long wires under
  ``u_part1`` on 0.16 um M6, each on one track. On top-final-39 that is 1 stage and 7 buffers
  (record 34).
* Clock tree at both levels: after the tree, clock drivers whose loads read over 45 ps of slew on
  the flow's estimate are sized up to BUFx16f and then BUFx24, and loads still over get a repeater
  halfway from their driver; the clock gates are clustered within 30 um. Every pin of the clock
  network now holds the 60 ps limit of clock nets in both modes at SS, TT and FF (worst 38.8 ps
  in the partition and 56.7 ps at the top, at SS). The partition's netlist, SPEF, GDS, LEF and
  timing views change with it; its ports, pins, outline and scan chains do not.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Run
   * - ``pcbf_part``: GDS, final netlist and SPEF, LEF, and timing views at SS, TT and FF, each
       written in a session of its own
     - part-final-13, as make-signoff-36 rebuilt it
   * - ``pcbf_top``: GDS with the four partitions merged, final netlist and SPEF, LEF and timing
       views at SS, TT and FF
     - top-final-39, as make-signoff-36 rebuilt it
   * - SDCs for integration of both modes, ``longlife.tcl``, ``clock_insertion.txt`` and
       ``icg_liberty.sh``
     - written by ``make views`` from make-signoff-36's build (views-36)
   * - RTL, testbench, constraints, flow and sign-off configurations
     - this repository at the release commit

The layouts were built at dfae66e; the commits after it change documents and run records only.

Known limits
~~~~~~~~~~~~

* Setup at SS holds by 4.6 ps at the top (top-release-36), on ``scan_in[0]`` into ``u_part0`` in
  the functional mode. That path is five SLVT buffers, and the final ECO's detailed route moves
  it: on release 1.2's earlier layout, three routes of the same fill database read +2.9, -0.1 and
  +4.3 ps (record 33). make-signoff-36 rebuilt the top byte for byte, so its route did not move.
* The worst clock pin at the top, ``clock_split_29/A``, reads 56.7 ps at SS against 60 ps, where
  the flow's estimate after the tree read every top clock pin under 45 ps (record 34).
* Sign-off does not check the 60 ps limit on clock nets: OpenSTA 3.1.0 leaves the SDC's clock-path
  limit out of its slew checks, so ``electrical`` holds clock pins to the 100 ps limit of data
  nets, and ``clocks`` reads only the registers' clock pins at TT. The own check
  ``scripts/clock_slew.tcl`` stands in for it (*Arnsberg-PCBF design specification*, section Clock
  tree); it leaves out the clock ports, which take the SDC's driving cell.
* Every SRAM and register file of both levels is timed and powered from the kit's fakeram and
  fakeregfile views, which are characterised at one point only (0.7 V, 25 C), with setup and hold
  of 50 ps throughout. Setup, hold and flat-timing figures and the power figures of both levels are
  therefore estimates, and chip integration must time the block again with real views of the
  memories.
* Those of release 1.1 below, apart from the ECO's cell counts and the clock-path slew of release
  1.0's partition, which this release's partition holds.

Release 1.1
-----------

Release 1.1 is release 1.0's partition with the top of ECO 1, built by ``make eco1`` on release
1.0's routed top, with the RTL and testbench changes as patches in ``eco/``. Record 28 gives the
change, its review, the patch, the ECO stage and the runs.

What changed
~~~~~~~~~~~~

* A write to ``CHANNEL_ERRORS``, ``OVERRUNS`` or ``SKIPPED_SWEEPS`` with any byte strobe set
  clears that counter, and is answered OKAY; a write with no strobe set changes nothing. Counter
  writes wait while ``rst_n`` is low, as table accesses do. ``INFO`` reads version 2.
  *Arnsberg-PCBF interface*, sections Register map, Counter clears, Resets and Where requests
  meet, gives the behaviour, and rows E1 to E4 of *Arnsberg-PCBF design review* the review's
  findings.
* The top's layout: 298 cells added and 106 removed, 3 released cells sized up in place, 561
  nets routed again; ports, pins, outline, clock tree, scan chains and every other cell's place
  are release 1.0's (top-eco1-12, eco-signoff-2).
* The top's timing views on the AXI4-Lite port (*Arnsberg-PCBF integration notes*, section
  Release 1.1 against release 1.0). The abstract is the same byte for byte.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Run
   * - ``pcbf_part``: as release 1.0
     - part-final-7
   * - ``pcbf_top``: GDS with the four partitions merged, final netlist and SPEF, LEF and timing
       views at SS, TT and FF
     - top-eco1-12
   * - SDCs for integration, ``longlife.tcl``, ``clock_insertion.txt`` and ``icg_liberty.sh``
     - written by ``make views`` from top-eco1-12 (views-28)
   * - RTL, testbench, constraints, flow, ECO patches and sign-off configurations
     - this repository at the release commit

How the figures were obtained
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* sign-off of the changed top under the locked limits, with its frozen table against release
  1.0's database and equivalence to the patched RTL's netlist: eco-signoff-2 with ``--record``,
  which wrote the ``pcbf_top_eco`` rows of runs/signoff.csv;
* ``make signoff`` on the release commit, with ``SIGNOFF_ARGS=--release``, which signs off the
  partition and the changed top with the release bars and runs every own check on the changed
  top: make-signoff-28, with part-release-3 (29 checks) and eco-release-1 (31 checks), both
  SIGNOFF PASS, and every own check passing;
* the same from an empty build folder on the release commit: make-signoff-29 (4 h 17 min), with
  part-release-4 and eco-release-2, both SIGNOFF PASS, and every own check passing; its
  partition, release 1.0 top and changed top are the same as the signed-off build's byte for
  byte, apart from the dates that the SPEF and GDS writers stamp and the patched RTL netlist's
  source paths (record 28);
* ``make views``: views-28.

Known limits
~~~~~~~~~~~~

* Those of release 1.0 below, apart from its figures for the top, which release 1.1's runs
  replace.
* Its setup, hold, flat-timing and power figures rest on the typical-only views of the memories
  and are estimates, as given under release 1.2.
* Review row E1: a counter read accepted at the first edge of ``s_axil_aclk`` at which ``rst_n``
  is low returns the count from before the reset, not 0, as the interface says. Fixing it in the
  logic took the patch to 372 cells in a trial, over the goal of 300.
* The saturation of ``OVERRUNS`` and ``SKIPPED_SWEEPS`` before a clear is tested only in a bench
  run by hand with ``+define+PCBF_COUNTER_DEPOSIT``, since sign-off's design check refuses a bench
  that reaches into the design; the bench's own counter clear test saturates ``CHANNEL_ERRORS``.
* The ECO adds 298 cells against the goal of 300, so a further ECO of this kind has little room.

Release 1.0
-----------

Release 1.0 is the block as built by ``make signoff`` from an empty build
folder (record 27), with the hand-over package that ``make views`` writes
from those layouts. The layouts were built at commit fe70fe4; the release
commit, 3051346, changes no layout input after it.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Run
   * - ``pcbf_part``: GDS, final netlist and SPEF, LEF, and timing views at
       SS, TT and FF, each written in a session of its own
     - part-final-6
   * - ``pcbf_top``: GDS with the four partitions merged, final netlist and
       SPEF, LEF with the L as ``OVERLAP`` geometry, and timing views at SS,
       TT and FF
     - top-final-10
   * - SDCs for integration of both modes, the long-life derates
       (``longlife.tcl``), the clock insertion delays that the budgets
       assume, and ``icg_liberty.sh``
     - written by ``make views`` from top-final-10
   * - RTL, testbench, constraints, flow and sign-off configurations
     - this repository at the release commit

*Arnsberg-PCBF integration notes*, section Hand-over package, lists each file
and what checks it.

How the figures were obtained
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every figure of the README's targets table comes from one of these runs, all
on the layouts above:

* the machine's ``signoff`` command, the project's sign-off: part-signoff-10
  in ``make signoff``, and top-signoff-10, the top's sign-off run again
  alone after a stale pending row was removed (record 27), both with
  ``--record``, which wrote runs/signoff.csv; and part-release-2 and
  top-release-1 (``signoff run --release``);
* the project's own checks in ``make signoff``: flat timing of the
  hierarchy at SS and FF with the views compared against it, scan shift
  through every chain at both levels, the four-state reset check, SLVT
  share, partition utilization, channel widths and clock layers;
* ``make views``: the top's views checked against its own timing, the
  chip-level trial in the notch, and the package timed alone in plain
  OpenSTA.

The layouts are those of one clean build: a fresh clone with its build
folder linked to an empty folder. Record 27 gives each stage's time and
each figure against the earlier runs.

Known limits
~~~~~~~~~~~~

* Clock-path slew: the ``make signoff`` that this release passed, as it then stood, did not check
  the 60 ps limit on clock nets (*Arnsberg-PCBF design specification*, section Clock tree).
  Sign-off's ``electrical`` check held clock pins to the 100 ps limit of data nets, and its
  ``clocks`` check reads only the registers' clock pins at TT. The partition comes from the same
  RTL and flow as part-final-12 (record 30), which breaks that limit at the inputs of leaf buffers
  of its clock tree, as a clean build of fef39a3 read them with the own check (record 34): 12 pins
  over at SS in both modes, worst ``clkbuf_leaf_36_clk/A`` at 79.8 ps; in the functional mode, 5
  over at TT, worst 71.0 ps, and 4 over at FF, worst 68.2 ps. So this release is not shown to meet
  the long-life set-up.
* Its setup, hold, flat-timing and power figures rest on the typical-only views of the memories
  and are estimates, as given under release 1.2.
* One beam lane (``BEAM_LANES`` = 1). The channel steps of a sweep of 256
  beams take 278,528 cycles (256 passes of 1,088), so the shortest dump is
  320 us, twice the 160 us of two lanes. The 279,647 cycles of the README are
  the testbench's ``workload`` figure, counted from the last vector of a
  dump to the sweep's last word on ``m_axis``. That adds the block that
  carries the dump marker (1,024 cycles), the cycles before the first step,
  and the latency through the lanes, the combine and the output buffer;
  *Arnsberg-PCBF specification*, section Sizes.
* Sizes against the estimates: the partition holds 64,094 cells without taps
  and fill against the estimate of 26,000, and the top 29,421 of its own
  against 14,000. The partition's die is 27,806 um2 (goal at most 28,100)
  and the top's 186,257 um2 (goal at most 188,000).
* The timing views are scalar constraints at the top's transition limits,
  so they are pessimistic; flat timing reads every partition pin at least as
  well as the views.
* The views' two clock-to-output arcs carry the conditions ``clk`` and
  ``!clk``, which OpenSTA needs to keep both; another timer may read them
  otherwise. The chip must time the block with propagated clocks.
* The SDCs for integration contain Tcl (``if``, ``source``); the project's
  own SDCs source the sign-off tool's helper.
* Port skew at the top is 46.0 ps against sign-off's limit of 50 ps.
* Hold inside the partition is the closest margin: +3.8 ps at FF, flat and
  alone.
* No item is open: signoff/pending holds no row.
