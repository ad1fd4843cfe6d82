Record 35: release 1.2 signed off by make signoff from an empty build folder
=============================================================================

The requirements sign a release off by one ``make signoff`` run from a clean checkout that
rebuilds every level. Record 34 built release 1.2's layouts with the clock-path slew repair on a
build folder that already held the partition's stages up to routing. This record gives the run
from an empty build folder, and the hand-over package.

The run
-------

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` ran on dfae66e in a fresh clone whose build
folder was linked to a new, empty folder, beside the lock folder (make-signoff-36). dfae66e holds
the flow, RTL, constraints and sign-off configurations of record 34; the commits after 0f73d4f,
at which make-signoff-35 ran, change documents, records, pictures, signoff/pending and the
clock-path limit probe in tests/cases only. The run took 4 h 40 min (08:41 to 13:22 UTC, from ``time``)
and exited 0.

.. list-table:: Stage times of make-signoff-36 (minutes, from the ORFS logs' elapsed lines)
   :header-rows: 1

   * - Level
     - Synthesis
     - Floorplan
     - Placement
     - Clock tree
     - Routing
     - Final
   * - ``pcbf_part``
     - 2.2
     - 1.1
     - 7.8
     - 4.9
     - 44.0 (global route 4.8, detailed route 38.9)
     - 6.0
   * - ``pcbf_top``
     - 0.5
     - 0.8
     - 5.8
     - 3.6
     - 79.5 (global route 42.5, detailed route 36.7)
     - 41.8 (fill step 17.7, final ECO and report 23.7)

The partition's sign-off ran beside the top's flow. The top's sign-off took 49 minutes (12:03 to 12:52 UTC), ``drc``
most of it, and the own checks followed it.

.. list-table:: Sign-off and own checks in make-signoff-36
   :header-rows: 1

   * - Step
     - Result
   * - partition sign-off, ``--release`` (part-release-36), beside the top's flow
     - SIGNOFF PASS, 29 checks, ``lock`` and ``record`` (16 items) among them
   * - top sign-off, ``--release`` (top-release-36)
     - SIGNOFF PASS, 30 checks, ``lock``, ``levels`` and ``record`` (17 items) among them
   * - own checks (``make -k check-floorplan-part check-floorplan-top final-checks``, checks-36)
     - all PASS: floorplan at both levels, SLVT share, channels, the four-state reset check, scan
       shift (8 chains in 861 cycles, 12 in 3,060), clock layers (89.1% and 92.5%), flat timing
       (setup +8.2 ps, hold +9.8 ps at SS and +9.3 ps at FF) and the views against it, clock-path
       slew (worst 38.8 ps and 56.7 ps at SS), and the clock-slew check's fault case (4 pins over,
       65.6 ps)

Sign-off's figures equal those of part-signoff-31 and top-signoff-35 (record 34): setup +8.2 ps
in the partition and +4.6 ps at the top at SS (``scan_in[0]`` into ``u_part0``); hold +9.3 ps
and +14.5 ps at FF, +17.0 ps and +9.8 ps at SS; port skew 31.6 ps and 41.5 ps; power at TT
96.29 mW and 433.05 mW; IR drop 0.36% and 1.73%; 64,016 and 29,372 cells.

Sameness with record 34's layouts
---------------------------------

``scripts/compare_builds.py --release 1.2`` compared this build with the build of record 34
(part-final-13, top-final-39): 25 of 25 files the same, byte for byte apart from the SPEF's and
GDS's dates. That covers the netlists and the placed, clock-tree, routed and final databases of
both levels, the partition's views and LEF, and the top's fill and final ECO databases and the
ECO's SPEF. Unlike make-signoff-34 (record 33), the top's global route and routed databases came
out the same byte for byte, and so did the final ECO's detailed route: 27 cells placed and 53
nets routed again, as on top-final-39.

The hand-over package
---------------------

``make views`` ran twice, each writing and checking the package: views-35 in record 34's build
(top-final-39), and views-36 in make-signoff-36's build (18 and 17 minutes). Both passed whole:
the top's views against its own timing at SS, TT and FF (442 setup and 442 hold constraints and
240 clock-to-output arcs of each kind a corner), the chip-level trial in the notch (no routing
violation), and ``check_package``, which times the package alone in plain OpenSTA: setup +4.6 ps
and hold +9.8 ps at SS, hold +14.5 ps at FF, no unconstrained endpoint and no driver without
parasitics, in both modes.

The two packages are the same file for file apart from the SPEF's and GDS's dates and the order
of two ``set_timing_derate`` lines in the partition's ``6_final.sdc``. In views-35, ``make
views`` also wrote the partition's views again, because their make rule reads the dates of its
scripts and the checkout was laid anew; the top's stages, whose rules read content, were not
redone.

What is left
------------

* Setup at the top holds by 4.6 ps at SS on ``scan_in[0]`` into ``u_part0``. Here the route came
  out the same as record 34's, but three routes of the earlier layout's final ECO read +2.9, -0.1
  and +4.3 ps on that path (record 33).
* The worst clock pin at the top reads 56.7 ps at SS against 60 ps (``clock_split_29/A``).
* The partition views' make rule follows dates, not content.
