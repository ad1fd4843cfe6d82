The top's last misses: port reference, scan links and clock layers
==================================================================

Record 26 left the top (top-final-9, top-signoff-9) with three open items: setup -10.6 ps at SS on
three paths from ``scan_in`` into u_part0, flat timing -3.6 ps on the same paths, and 83.3% of the
non-leaf clock wire on M6-M7 against 85%. This record gives the trials on top-final-9's databases
that found the causes, the changes of commit fe70fe4, and the clean run that followed.

Trials are scripts in a scratch folder on copies of top-final-9's databases, at 4 threads, and the
final stage run twice in a copy of the clean build with the changes as they stood (top-trial-27a
and top-trial-27b). Their figures are the flow's own, on its extraction, at SS with the aged clock
derate, and with the port budgets against the registers that sign-off's SDC helper chooses.

Clock layers
------------

The nets with the longest runs off M6-M7 do not drive clock gates, as record 26 supposed. They are
the clock split nets into the leaf buffers of the centre, which the global router treats as non-leaf
clock nets. Their guides run vertical legs of 20 to 37 um on M5 beside the vertical channel (x = 349.4
to 350.0 um), where M7 is full; on ``clknet_2_2_0_clk`` the guide is on M7 and the detailed router
drew the leg on M5.

.. code-block:: text

   clock_split_33_net  M5 36.2 um at (350.5, 133.3), M2 10.3 um   guides M5 3, M6 3, M7 1
   clock_split_18_net  M5 20.5, 7.7, 2.5 um                       guides M5 23, M6 7
   clknet_2_2_0_clk    M5 11.0, 5.4, 4.7, 2.9 um                  guides M7 only

Three ways to route them again were tried on 24 nets, those with a run longer than 2 um off M6-M7
(331.1 um in all):

* an incremental global route in the final stage, with the lower layers closed: the guides came out
  as they were, and the share was 83.6% (top-trial-27a);
* the same with the layers closed before the incremental route starts: the guides again unchanged;
* a global route of the 24 nets alone in a fresh session, with every layer below M6 closed, then the
  detailed router: 0 violations after 20.6 minutes, and **90.7%** of the non-leaf clock wire on
  M6-M7 (3,515.2 of 3,874.4 um; 62.5 um left in runs longer than 2 um).

The third is now the top's fill step (``flow/pcbf_top/fill.tcl`` and ``clock_layers_eco.tcl``): the
step copies the routed database, routes the chosen nets again in its own session, and writes the
database that the final stage reads. In top-trial-27b the step took 10.8 minutes at 8 threads.

Port reference
--------------

The final stage read its port budgets from the SDC that ``write_sdc`` wrote after the tree, whose
reference registers are those that the helper chose there (``u_out_stream/m_axis_tdata[0]`` for
``clk``). On top-final-9's ECO database, asking the helper again (``port_reference.tcl``) gives
``u_ingest/input_data[40]``, and the port paths read:

.. code-block:: text

                       frozen reference   sign-off's helper on these wires
   scan_in[0]                -4.9 ps            -23.2 ps
   scan_in[5]                +3.9 ps            -14.4 ps
   m_axis_tready             +5.4 ps            -13.0 ps
   hold, SS and FF     +16.6, +5.1 ps       +18.8, +6.4 ps

Hold grew as setup fell, so the new reference replaces the old one rather than adding to it. The
final stage now asks the helper before its ECO and again before the threshold swaps. The helper takes
one register for both corners loaded in the flow's session; sign-off takes one a corner.

Scan links into u_part0
-----------------------

With the reference right, the flow sees the misses that sign-off saw, and repair has little to work
with. The chains enter at ports on the south edge (``scan_in[0]`` at x = 171.7 um) and run 140 um up
the channel between u_part0 and u_part1 to the partition's pins at y = 140 um, on M3, the last hop
72 um long:

.. code-block:: text

   scan_in[0] -> wire5509 (171.9, 2.4) -> place13303 (172.2, 21.3) -> wire21909 (172.4, 37.3)
              -> wire21908 (172.4, 69.4) -> 72 um of M3 -> u_part0/scan_in[0] (169.3, 141.5)

* A setup repair in the final ECO (``repair_timing -setup -sequence sizeup,buffer`` to 10 ps) took
  the worst from -22.1 to -6.0 ps by sizing 126 cells; after the threshold swaps the stage ended at
  -9.2 ps, every buffer on the link a BUFx12f in SLVT (top-trial-27a).
* A buffer 8 um from each pin short of setup gained nothing (top-trial-27b): the 72 um hop remains,
  now into the buffer, which took 41.2 ps with its input wire. It is not kept.

The view's setup constraint at these pins is 89.2 to 98.2 ps, and the top's budgets count from
registers about 445 ps after the partitions' clock pins. On top-final-9 the paths out of the
partitions had 133.7 ps of setup to spare at SS, those into them 32.4 ps of hold at FF, and those out
of them 7.8 ps of hold at FF. The tree now puts the partitions' pins 20 ps after the point that
balances them with their partner registers (``PARTITION_CLOCK_LATE``): the links into the partitions
gain that setup, the hold into them loses it, and the hold out of them gains it. In the clean run
the trunk set them at 194.6 ps on the tree's estimates, with one delay stage at the root, against
172.0 ps before.

Long wires past u_part1
-----------------------

The five nets that cross the margin under u_part1 get a 0.16 um M6 rule. Their far ends read 70 to
82 ps on top-final-9, but in top-trial-27a two of them ran side by side at the layer's spacing, their
coupling rose from 4.6 to 15.5 fF and their far ends read 122 to 131 ps. At three times the spacing
(top-trial-27b), one net took a 111 um detour on M7 and read 178 ps. The rule now keeps twice the
spacing; no trial ran with it.

Changes (commit fe70fe4)
------------------------

* Fill step: the non-leaf clock nets with runs off M6-M7 routed again in a session of their own.
* Final stage: port budgets against the helper's registers; a setup repair at SS to 10 ps before
  the threshold swaps, whose 25 ps target stays.
* Clock tree: the partitions' clock pins 20 ps later.
* Long wires: the rule's spacing 0.064 um.

The clean run
-------------

A fresh clone with build/ linked to an empty folder built both levels. The partition's stages
(``make -f flow/Makefile pcbf_part-final pcbf_part-views``) and the top's synthesis, floorplan,
placement and a first clock tree ran at commit c21d7b2. The changes above then landed as fe70fe4, and
``make signoff THREADS=6 SIGNOFF_ARGS=--record`` ran in the same clone: the top's clock tree, routing
and final stage ran again, since their digests had changed, and nothing else did. The top's stages up
to placement read no file that fe70fe4 changed.

The partition came out the same byte for byte as part-final-5 (synthesized netlist, placed
database, final netlist, DEF and the three timing views), and so did the top's synthesized netlist,
placed database and first clock tree against top-final-9's.

.. list-table:: Stage times (minutes), from the ORFS logs of each stage
   :header-rows: 1

   * - Level
     - Synthesis
     - Floorplan
     - Placement
     - Clock tree
     - Routing
     - Final
     - Whole (wall)
   * - ``pcbf_part`` (6 threads, routing 10)
     - 1.7
     - 0.8
     - 6.6
     - 3.8
     - 33.0
     - 5.3
     - 54
   * - ``pcbf_top`` (4 threads, routing and final 8)
     - 0.4
     - 0.6
     - 3.4
     - 2.1
     - 41.9
     - 27.5
     - 76

The partition's views took 3 minutes, its sign-off 18 minutes beside the top's clock tree and
routing, and the top's sign-off 38 minutes, beside its release run (56 minutes). The top's final stage now includes the fill step's
clock-layer route (10 minutes).

In the final stage the port budgets counted from ``u_ingest/input_data[40]`` for ``clk``. The ECO's
setup repair took the flow's worst from -23.2 to +1.8 ps, and the threshold swaps ended at +5.6 ps:

.. code-block:: text

   port_reference: final ECO: clk against u_ingest/input_data[40]$_DFF_P_/CLK (690 port delays set again)
   final_eco: setup repaired: hold 14.6 ps slow, 5.0 ps fast (flow's derates), 10.0 ps slow (aged clock);
     setup 6.9 ps (flow's), 1.8 ps (aged clock)
   vt_swap: round 1, 145 swapped, 0 undone for hold: setup 5.6 ps, hold 9.9 ps slow, 3.9 ps fast
   vt_swap: port skew at the end 46.7 ps

No pin was left over the slew target, the five long wires among them.

Sign-off
--------

* Partition (part-final-6): **SIGNOFF PASS**, 28 checks (part-signoff-10), with runs/signoff.csv
  unchanged, and ``signoff run --release`` passes with 29 checks (part-release-2).
* Top (top-final-10): the sign-off inside ``make signoff`` passed every check it reached but slack,
  which failed only because the pending row for the old setup miss matched nothing
  (``nothing fails under the pending row pcbf_top:slack:setup/func/SS: remove the row``). It was
  stopped during drc, the two rows that the run had met were removed from signoff/pending
  (commit 05caa23), and the top's sign-off ran again alone, as ``signoff run -j 6 --record
  signoff/pcbf_top.toml``: **SIGNOFF PASS**, 29 checks (top-signoff-10). ``signoff run --release``
  ran beside it and passed with 30 checks (top-release-1).

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-9 (record 26)
     - top-signoff-10
   * - Setup at SS, TT, FF (ps)
     - -10.6, -, -
     - +5.4, +145.1, +195.7
   * - Hold at SS, TT, FF (ps)
     - +14.4, -, +12.3
     - +10.0, +20.4, +13.4
   * - Port skew (ps)
     - 48.5
     - 46.0
   * - Clock pin slew (ps)
     - 56.0
     - 52.1
   * - IR drop
     - 1.72%
     - 1.72%
   * - Cells, cell area (um2)
     - 29,409, 3,503.5
     - 29,421, 3,512.7
   * - Die (um2)
     - 186,257
     - 186,257
   * - SLVT share
     - 12.7%
     - 12.7%
   * - Non-leaf clock wire on M6-M7
     - 83.3%
     - 92.0%

Own checks in ``make signoff`` on the final databases, all passing: floorplan at both levels, SLVT
share (partition 14.9%, top 12.7%), channels, the four-state reset check from unknown and from ones,
scan shift through the partition's 8 chains in 861 cycles and the top's 12 chains in 3,060, clock
layers (partition 89.1%, top 92.0%, 3,556.9 of 3,867.7 um), and flat timing with the views compared
against it (top-flat-27):

.. code-block:: text

   slow setup worst slack 5.4 ps, total negative 0.0 ps
   slow hold worst slack 9.1 ps, total negative 0.0 ps
   fast setup worst slack 195.7 ps, total negative 0.0 ps
   fast hold worst slack 3.8 ps, total negative 0.0 ps
   input  setup views - flat at most   -7.5 ps (u_part0/bc_data[98]: 465.3 on the views, 472.9 flat)
   input  hold  views - flat at most   -9.6 ps (u_part3/bc_data[40]: 102.7 on the views, 112.3 flat)
   view_vs_flat: PASS

``make signoff`` itself ended with an error, because its top sign-off had been stopped; every other
target in it passed. ``make views`` then ran in the same clone and passed whole: the top's views at
three corners, the abstract and the trial in the notch, the SDCs for integration, and
``check_package.sh``, which timed the package alone at +5.4 ps of setup at SS. signoff/pending now
holds no row.

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` then ran again, whole, in the same clone at commit
d54a4a3, which changes only documents after fe70fe4. No stage was built again, since no digest had
changed. It ended with no error in 68 minutes: SIGNOFF PASS at both levels (28 checks for the
partition, 29 for the top), every own check passing with the figures above, and runs/signoff.csv
unchanged.
