Record 33: release 1.2, make signoff from an empty build folder
=================================================================

The requirements sign a release off by one ``make signoff`` run from a clean checkout that
rebuilds every level, and records 30 to 32 built release 1.2's layouts stage by stage. This record
gives the first such run of release 1.2. It did not sign off: the top missed setup at SS by 0.1 ps.

The run
-------

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` ran on 0d740ed in a fresh clone whose build
folder was linked to a new, empty folder, beside the lock folder (make-signoff-34). 0d740ed holds
the flow, RTL, constraints and sign-off configurations of release 1.2 as records 30 to 32 built
them. It took 4 h 38 min (22:04 to 02:42 UTC, from ``time``) and ended with exit status 2, from the
top's sign-off.

.. list-table:: Stage times of make-signoff-34 (minutes, from the ORFS logs' elapsed lines)
   :header-rows: 1

   * - Level
     - Synthesis
     - Floorplan
     - Placement
     - Clock tree
     - Routing
     - Final
   * - ``pcbf_part``
     - 1.8
     - 0.8
     - 5.1
     - 2.9
     - 33.9
     - 4.8
   * - ``pcbf_top``
     - 0.5
     - 0.8
     - 4.1
     - 2.4
     - 111.3 (global route 40.0, detailed route 71.1)
     - 48.5 (fill step 15.1, final ECO and report 33.1)

The partition's views took 2.3 minutes after its final stage. ``scripts/stage_times.py`` printed
the partition's lines and then stopped, since it looks for release 1.1's ECO folders; the top's
times above were read from the same logs by hand.

.. list-table:: Sign-off and own checks in make-signoff-34
   :header-rows: 1

   * - Step
     - Result
     - End (UTC)
   * - partition sign-off, ``--release`` (part-release-34), beside the top's flow
     - SIGNOFF PASS, 29 checks, ``lock`` and ``record`` among them
     - 23:15
   * - top sign-off, ``--release`` (top-release-34)
     - SIGNOFF FAIL: ``slack`` failed, 29 checks passed, ``lock`` and ``record`` among them
     - 02:23
   * - own checks (``make -k check-floorplan-part check-floorplan-top final-checks``, checks-34)
     - all PASS
     - 02:42

Sameness with the signed-off build
----------------------------------

``scripts/compare_builds.py --release 1.2`` compared this build with the one of records 30 to 32
(part-final-12, top-final-38):

* the partition: all 13 files the same (netlist, placed, clock-tree, routed and final databases,
  final netlist and DEF, the three views and the LEF byte for byte; SPEF and GDS apart from their
  writers' dates);
* the top: the netlist and the placed and clock-tree databases the same byte for byte. The global
  route database differs in 506,088 of its 63,683,134 bytes and the routed database in 32 bytes,
  though DEFs written from them are the same line for line and every net's route guides are the
  same, in the same order. The fill step's database differs in 38 bytes, and the final ECO's SPEF
  of it is the same apart from its date. So the layouts are the same up to the final ECO, and the
  databases store some objects in another order.
* the final ECO read the same figures as top-final-38 through its repairs (266 port skew stages,
  286 hold buffers, 4 cells sized, 4 slew buffers; setup +13.3 ps, hold +15.3 ps at SS and
  +5.0 ps at the fast corner on its own view), and placed the same 560 cells. Its detailed route of
  their 995 nets started from 958 violations, where top-final-38's started from 908, and ended with
  none after 26 iterations (24.8 minutes; top-final-38: 24 iterations, 18.5 minutes). The long
  wires' M6 and M7 in the margin were the same as on top-final-38.
* after the route, the threshold swaps started from setup -14.2 ps (top-final-38: -15.4 ps),
  swapped 189 cells (196) and ended at setup +6.4 ps, hold +16.9 ps at SS and +4.8 ps at the fast
  corner on the final stage's own view (+5.1, +18.7 and +5.1 ps).

From the final ECO's detailed route on, the top is a new layout. Which object order decides the
route was not looked for.

The miss
--------

top-release-34 failed one item, ``setup/func/SS``: -0.1 ps on one endpoint of 7,734, the path from
``scan_in[0]`` into ``u_part0/scan_in[0]``. Every other item of every check passed.

.. list-table:: The path at SS, sign-off's report (ps)
   :header-rows: 1

   * - Point
     - top-release-34
     - top-signoff-33 (top-final-38)
   * - clock at the port register
     - 588.3 (``u_ingest/input_data[81]``)
     - 586.2 (``u_ingest/input_data[119]``)
   * - input external delay
     - 500.0
     - 500.0
   * - port to ``u_part0/scan_in[0]``, five SLVT buffers
     - 139.3
     - 138.5
   * - required at ``u_part0/scan_in[0]`` (clock edge at ``u_part0`` 1,168.3, uncertainty 30,
       the view's setup -89.2)
     - 1,227.5
     - 1,227.5
   * - slack
     - -0.1
     - +2.9

The path is the same cells in both builds; the port register that sign-off takes as the reference
of ``clk``'s port budgets at SS changed, and its clock arrives 2.1 ps later, and the last two stages
of the path are 0.8 ps slower. Top-final-38 held this path by 2.9 ps, so a spread of a few ps from
one route to the next, which this run shows, is enough to lose it. The final stage's own view read
the top at +6.4 ps after its threshold swaps; that view sets every port delay against one register
for both corners (flow/pcbf_top/port_reference.tcl), here ``u_ingest/input_channel[1]``, where
sign-off takes one a corner.

A scratch OpenROAD session (diag-34: sign-off's SS Liberty list and SS parasitics of this top,
constraints/pcbf_top.func.sdc with propagated clocks) timed the path with each register as the
reference: +6.4 ps against ``u_ingest/input_channel[1]``, whose clock arrives at 581.7 ps, and
-0.1 ps against ``u_ingest/input_data[81]``. So the whole gap between the final stage's view and
sign-off on this path is the choice of reference register, 6.5 ps of clock arrival between two
registers near the mean. With the SS parasitics read first (under their ``|`` divider) and the SDC
sourced after them, the SDC helper's ``at_mean_arrival`` chose ``u_ingest/input_data[81]`` in that
session, as sign-off did. The helper takes the register nearest the mean at every corner loaded;
the final stage's session loads the slow and the fast corner, and there it chose
``u_ingest/input_channel[1]``.

Other figures of top-release-34
-------------------------------

Setup at TT and FF +137.5 and +186.9 ps; hold +22.5, +17.4 and +10.6 ps at SS, TT and FF; port skew
of ``clk`` 34.2, 27.5 ps at SS and TT; worst data pin slew 90.1 ps at SS (``wire13722/A``); worst
clock pin slew 48.3 ps; 29,640 cells and 3,519.7 um2; 254,647 um of wire; power 432.45 mW at TT on
the workload; IR drop 1.72%; no DRC violation. The shift mode's setup passed at 6,106 ps at SS.

checks-34, the own checks in the same run: floorplan at both levels, SLVT share 14.9% (9,559 of
64,094) and 12.0% (3,563 of 29,640), channels 11.93 um, the four-state reset check from unknown and
from ones, scan shift (8 chains in 861 cycles, 12 in 3,060), clock layers at both levels, and flat
timing (SS setup +6.3 ps, SS hold +9.1 ps, FF hold +3.8 ps) with the views against it: all PASS.
On the views, sign-off's own timing in that check read SS setup -0.1 ps, as top-release-34 did.

Status
------

Release 1.2 is not signed off. signoff/pending holds the miss with its figure. The runs that passed
on the layouts built stage by stage (part-signoff-30, top-signoff-33, part-release-33,
top-release-33, checks-33) stand as records 30 to 32 give them, for those layouts; the partition of
this run is the same as theirs, and passed here too.

A trial of the slow corner's ranking
-----------------------------------

trial-ref-1 ran the final stage's report step (final ECO, threshold swaps, GDS) again on a copy of
make-signoff-34's fill database, with flow/pcbf_top/port_reference.tcl changed to rank the
registers by their distance from the mean at the slow corner alone. The change is not in the tree.

* The final stage still chose ``u_ingest/input_channel[1]`` for ``clk`` in the threshold swaps, as
  with both corners; so the ranking over both corners is not why the final stage and sign-off
  choose different registers. The flow's own parasitics and session against sign-off's remain as
  the difference, not looked into further.
* The ECO's repairs read the same figures again, and its detailed route came out differently once
  more. The threshold swaps swapped 166 cells and ended at setup +13.6 ps, hold +11.6 ps at SS and
  +2.9 ps at the fast corner on the stage's own view.
* ``signoff run --only slack,electrical,clocks`` on it: setup +4.3 ps at SS on the same path from
  ``scan_in[0]``, against ``u_ingest/input_data[119]`` (clock at 584.7 ps); hold +19.4, +18.9 and
  +11.6 ps at SS, TT and FF; port skew 34.3 ps at SS; worst data slew 90.1 ps
  (``wire13722/A``). The slack check failed only on the pending row, which has nothing to hold on
  this layout.

Over three routes of the same fill database's ECO (top-final-38, make-signoff-34, trial-ref-1) the
path read +2.9, -0.1 and +4.3 ps, and sign-off's reference register for ``clk`` at SS arrived at
586.2, 588.3 and 584.7 ps.

Open
----

* The top's setup at SS on ``scan_in[0]`` into ``u_part0``: the final stage must time port paths
  against sign-off's reference register at SS, or leave them the spread between registers near the
  mean, and the next clean run must pass. Not mended in this record. Ranking at the slow corner
  alone did not change the final stage's choice (trial-ref-1). Setting the reference in the final
  stage from sign-off's own parasitics, or aiming the ECO's setup repair on port paths above the
  spread, are the ways left; neither was tried.
* Why the top's global route database differs between two runs from the same clock-tree database,
  and which of its differences moves the final ECO's route, was not looked for.
* ``scripts/stage_times.py`` reads release 1.1's folders only.
