Record 31: release 1.2, the top's port skew and one slew pin
=============================================================

Record 30 left release 1.2's top (top-final-32) with two misses in top-signoff-31: the port skew of
``clk`` at SS, 64.3 ps against at most 50 ps, and ``place11215/A`` at 116.2 ps of slew against
100 ps. This record finds both causes, adds two steps to the final stage's ECO on the routed top
(flow/pcbf_top/port_skew.tcl and final_eco.tcl), and lays the top's final stage out again. The
RTL, the constraints, the partition and the top's stages up to detailed routing are those of
record 30.

How sign-off measures port skew
-------------------------------

The study skew-study-31 loaded top-final-32 as sign-off's timing session at SS does (the same
Liberty, database, SPEF and SDC as top-signoff-31, clocks propagated) and read each register's
latency with the SDC helper's ``::clock_arrival::latencies``. It gave sign-off's figures exactly:
a mean of 533.3 ps over the 2,862 registers of ``clk`` (blocks aside), each register taken midway
between its early and late latency, ``u_ingest/input_data[49]`` 64.3 ps ahead of it, and 125 of
the 221 port registers more than 50 ps away.

.. list-table:: Port registers of ``clk`` against the mean of all its registers, SS, top-final-32
   :header-rows: 1

   * - Registers
     - Count
     - Distance from the mean (ps)
   * - ``u_ingest/input_data``
     - 128
     - -64.3 to -41.2
   * - ``u_ingest/input_channel``, ``input_valid``
     - 6
     - -59.6 to -51.3
   * - ``core_reset_n``
     - 1
     - -53.3
   * - ``u_combine/centre_partial``
     - 6
     - -41.8 to -38.6
   * - ``u_broadcast/partition_reset_n``
     - 1
     - -32.2
   * - ``u_out_stream/m_axis_tdata``
     - 64
     - -22.0 to +36.2
   * - the rest of ``u_out_stream``
     - 15
     - +22.8 to +33.1

The tree stage (clock_trunk.tcl) balances the port registers against the mean of the port
registers alone, on late arrivals and placement estimates: it read that mean as 527.1 ps and gave
142 of them a BUFx2 stage each. That mean lies between the sample stream's input registers by the
notch and the output stream's registers at the south edge, about 100 ps apart at sign-off, so
balancing against it left the first group early against the mean that sign-off uses. The threshold
swaps' guard (``VT_SWAP_PORT_SKEW``) uses the tree stage's measure, and read 73.1 ps where sign-off
read 64.3 ps.

The tree stage is left as it is, since changing it lays the top out again from the tree. The final
stage's ECO now measures port skew as sign-off does and mends it there.

What was tried on the study
---------------------------

All on skew-study-31, with sign-off's SS timing and without routing the change:

* A BUFx2 stage on the clock pin of each of the 141 registers more than 35 ps early moved them
  16 ps (earliest -48.0 ps, latest +35.3 ps, 123 still over 35 ps); a second stage on those left
  the earliest at -34.9 ps and the latest at +34.6 ps, with 264 stages in all. Hold at SS then
  read -8.5 ps on ``u_combine/centre_partial[0][34]/SI`` and down to -1.0 ps on three input paths
  into the ingest registers; setup did not move.
* The tree stage's BUFx2 in front of each early register swapped for the kit's hold buffers
  HB1xp67 to HB4xp67 (LVT), with no new cell: the earliest register read -63.4, -52.3, -40.7 and
  -34.5 ps, and the worst clock pin among them 70.8, 72.7, 75.6 and 79.0 ps of slew at SS (27.4 ps
  with the BUFx2). Not taken: sign-off holds clock pins to 60 ps of slew, and the flow bars these
  cells (``*xp*``).
* ``place11215/A``: its net carries 19.3 fF of wire over 69 um, so the wire sets the slew. With
  the driver ``u_combine/_3729_`` at INVx5, INVx6, INVx8, INVx11 and INVx13 in SLVT the pin read
  110.2, 106.7, 102.7, 100.2 and 100.3 ps, and the driver's own input slew rose to 82 to 138 ps.

The ECO's new steps
-------------------

* Step 0, port skew (port_skew.tcl), ahead of hold repair: each port register more than
  ``FINAL_ECO_PORT_SKEW`` = 35 ps ahead of its clock's mean at either corner, by sign-off's
  measure, gets BUFx2 stages on its clock pin, as many as its distance over 35 ps needs at the
  stage delay of the round before, and the measure is taken again, three rounds at most. The
  measure uses sign-off's clock derate of each corner: 1.124 at the slow one, 1.05 at the fast one.
* Step 1, hold repair, gives the clock pins of the staged registers 8 ps more hold uncertainty
  than their clock (``FINAL_ECO_STAGED_HOLD``).
* Step 4, after setup repair: each load pin over ``FINAL_ECO_SLEW_TARGET`` = 90 ps at SS more
  than 20 um from its driver gets a BUFx4 halfway between the two. Nets that the long-wire rule
  takes are left to it.
* The long wires under ``u_part1`` take their wide M6 rule and are routed again alone, after the
  ECO's other nets.
* The final stage reads port skew again after the threshold swaps, for the log.

Runs
----

trial-final-1 ran the final stage's report step (the ECO and the threshold swaps) on a copy of the
build, with steps 0 and 4 as first written. A second copy of the same step was started in the same
folder five minutes later and stopped once the first had ended. The first's log is complete, but
both wrote the same files from the same inputs, so its final database may hold some that the second
wrote. Timed like sign-off on its final database and extraction (SS and FF,
sign-off's SDC):

* port skew 34.3 ps at SS and 25.2 ps at FF, and no pin over 90 ps of slew;
* setup +3.95 ps at SS, on ``scan_in[0]`` into ``u_part0``, against +23.0 ps in top-signoff-31. The
  data path is the same cell for cell. The port budgets count from the register nearest the mean,
  which moved from ``u_out_stream/m_axis_tdata[17]`` (17.7 ps before the mean) to
  ``u_ingest/input_channel[1]`` (1.2 ps from it), whose late latency is 19.6 ps longer;
* hold +10.6 ps at SS and +2.8 ps at FF, the latter on scan paths into the staged ingest
  registers. The ECO had repaired hold to +5.0 ps at the fast corner on its own view; after routing
  the threshold swaps read -3.0 ps there;
* three of the slew buffers had been put halfway along long wires under ``u_part1``, where no row
  is, and legalizing moved them 86 um away.

That led to the hold uncertainty of step 1 and to leaving the long wires out of step 4.

top-final-33 stopped in step 0: ``insert_buffer`` appends a number to the net name that it is
given, so the new net was not found by that name. The step now takes the net from the clock pin.

top-final-34, the stage as committed at 4056896:

* step 0: 266 stages on 141 registers in two rounds, 16.7 ps a stage at SS;
* hold repair: +22.7 ps at SS and +5.0 ps at the fast corner on the ECO's view; setup repair
  reached +4.5 ps (flow's derates) against its margin of 10 ps;
* step 4: four buffers (``place11215/A`` at 122.3 ps before the threshold swaps, and three pins
  of 93.7 to 98.6 ps on nets of 63 to 85 um); four pins on long wires left to their rule;
* 563 cells placed, 999 nets routed again, detailed routing with no violation;
* the threshold swaps moved a clock branch of 13 cells at the root of the top's tree to SLVT for
  hold at SS (-3.4 ps before it, +23.0 ps after it), which moved the mean of ``clk`` at SS from
  534.9 ps in the ECO to 494.5 ps; port skew after them 32.1 ps at SS and 20.9 ps at FF.

Timed like sign-off: setup +16.8 ps at SS, hold +23.0 ps at SS and +12.3 ps at FF, port skew 32.1 ps
and 20.7 ps, and two pins over 90 ps of slew: ``wire21505/A`` at 155.3 ps and ``wire18715/A`` at
99.9 ps. Both are the far ends of long wires under ``u_part1``. In the DEF, inside the 2.16 um margin,
their nets ran 87.6 um and 35.6 um of M7 beside their M6; on top-final-32 none of the five long wires
had any M7 there. They had been routed in one pass with the ECO's 999 other nets, against 71 on
top-final-32. That led to top-final-35 and top-final-36 below.

so34 ran ``signoff run -j 6`` on a copy of top-final-34, in a clone of 4056896 whose pending list
kept only the two slew rows: SIGNOFF FAIL, 29 checks passed, ``electrical`` failed on
``wire21505/A`` alone (155.3 ps at SS, 151.6 ps at TT, 150.5 ps at FF). ``clocks`` passed with it
(port skew within 50 ps at every corner), as did ``slack`` (setup +16.8 ps, hold +12.3 ps), drc, lvs,
equiv, ir, gatesim, bench, coverage and mutants; cell area 3,519.9 um2, power 432.46 mW.

top-final-35 routed the long wires again alone after the ECO's other nets, with their rule
created and assigned only then. The five came out straight on M6 inside the margin, but the DEF
gives their M6 segments no extension, where top-final-32's and top-final-34's carry 80 nm, half the
rule's width, and three of them lay 0.064 um apart centre to centre, closer than the rule's width
allows, so at least those three were routed narrower than the rule. Those three read 119.0 to
203.9 ps at SS with 26.2 to 38.8 fF of wire (16.8 to 19.2 fF on top-final-32); the other two read
61.5 and 61.8 ps, as on top-final-32. The scan links among them left setup at -22.7 ps on the flow's
timing. The likely cause, not shown apart from this run: the detailed router had read these nets in
the session's first route, before they had a rule, and did not read it afterwards.

top-final-36 (869b164) assigned the rule ahead of the first route, at 0.16 um of spacing (the least
gap between the five on top-final-32) in place of 0.064 um, kept the five's old wires through the
first pass and routed them again alone in the second. The first pass's detailed route stood at 8
violations (M5 end-of-line and spacing, two of M6 spacing) from its 6th iteration to its 17th, and
was stopped in its 18th, about 50 minutes into the route.

Both changes were taken back: final_eco.tcl is again as at 4056896, and the build is top-final-34,
restored from the copy that so34 had run on (the final stage's digest is the same, so make left it
as it was).

Sign-off of top-final-34
------------------------

top-signoff-32 (``signoff run -j 6 --record`` on top-final-34, from this checkout): SIGNOFF OPEN,
28 checks passed and ``electrical`` open, failed on ``wire21505/A`` alone, the pin that
signoff/pending lists; ``record`` was not compared, since the run wrote the figures.
runs/signoff.csv holds its pcbf_top rows.

.. list-table:: The top against record 30's build
   :header-rows: 1

   * - Figure
     - top-signoff-31 (top-final-32)
     - top-signoff-32 (top-final-34)
   * - Setup at SS, TT, FF (ps)
     - +23.0, +161.2, +199.7
     - +16.8, +153.2, +205.2
   * - Hold at SS, TT, FF (ps)
     - +7.7, +20.4, +13.0
     - +23.0, +18.9, +12.3
   * - Port skew of ``clk`` at SS, TT, FF (ps)
     - 64.3 (missed), 48.3, 40.9
     - 32.1, 21.8, 20.7
   * - Worst data pin slew at SS (ps)
     - 116.2 (``place11215/A``, missed)
     - 155.3 (``wire21505/A``, missed)
   * - Worst clock pin slew at TT (ps)
     - 48.1
     - 48.3
   * - Cells, cell area (um2)
     - 29,112, 3,481.5
     - 29,639, 3,519.9
   * - Power at TT (mW), IR drop
     - 431.94, 1.72%
     - 432.46, 1.72%

Setup now binds on ``m_axis_tready`` into ``u_out_stream/count[3]`` at SS, and hold at FF on scan
paths into the staged ingest registers (``u_ingest/input_data[86]/SI``). Setup, hold and power rest
on the memories' typical-only views and are estimates.

Own checks
----------

checks-32 (``make -k check-floorplan-part check-floorplan-top final-checks THREADS=4`` on
part-final-12 and top-final-34): every check passed. SLVT 14.9% (9,559 of 64,094) and 12.0%
(3,558 of 29,639); channels 11.93 um; the four-state reset check 384 cycles with no unknown control
output; scan shift through 8 chains in 861 cycles and 12 in 3,060; clock layers 89.1% and 85.8%;
flat timing (top-flat-32) SS setup +6.3 ps, SS hold +9.1 ps, FF setup +205.2 ps, FF hold +3.8 ps,
with the views never reading better than flat.

The top's clock layers fell from 91.3% to 85.8%, 0.8 points over the limit. The port skew stages
make 266 more short nets non-leaf (486 non-leaf clock nets against 220), and 600 of the 682 um off
M6-M7 are pieces of 2 um or less down to pins.

CI was rehearsed with ``.ci/run`` in a fresh clone with an empty HOME: ci-35 on 75544bc passed in
12.2 minutes. Later commits change documents and records only.

Open
----

* ``wire21505/A`` (signoff/pending). The long wires need a route that keeps them straight and
  apart on M6 whatever else the ECO routes. Two ways were tried and taken back (top-final-35 and
  top-final-36). trial-final-2 ran the report step on a copy of top-final-34's build, at 4 threads,
  with the rule at 0.16 um assigned ahead of the first route and the five's wires destroyed in the
  first pass as well: the first pass ended with no violation in its 22nd iteration, and the second,
  the five alone, began at 587 violations and was stopped there when this record closed. Ways not
  yet tried: the rule at 0.064 um assigned ahead of the first route with the five routed alone in a
  second pass, and the ECO's other nets routed with the five's wires of the routed database held.
* The tree stage still balances port registers against their own mean; the final stage now mends
  what that leaves. Moving sign-off's measure into clock_trunk.tcl lays the top out again from
  the tree.
* ``make views``, ``--release`` and ``make signoff`` from an empty build folder have not been run
  on release 1.2.
