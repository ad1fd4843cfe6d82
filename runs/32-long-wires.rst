Record 32: release 1.2, the long wires routed in the fill step
===============================================================

Record 31 left release 1.2's top (top-final-34) with one miss in top-signoff-32: ``wire21505/A``,
the far end of one of the five long wires in the 2.16 um margin under ``u_part1``, read 155.3 ps of
slew at SS against 100 ps. This record finds how that wire was routed, moves the long wires' route
from the final ECO to the fill step's session (flow/pcbf_top/long_wires.tcl), and lays the top's
final stage out again. The RTL, the constraints, the partition and the top's stages up to detailed
routing are those of record 30.

The route in the margin
-----------------------

The margin lies between the die's lower edge and ``u_part1`` (y = 0 to 2.16 um, x = 181.3 to
348.4 um). The top's database blocks M1 to M5 there, and no special net has a shape on M6 or M7
inside it, so only signal wires on M6 and M7 cross it. In top-final-34's final DEF the five long
wires are the only nets with wire there:

.. list-table:: M6 and M7 in the margin, top-final-34 (final DEF)
   :header-rows: 1

   * - Net (far end)
     - M6 (um)
     - M6 tracks used (y, um)
     - M7 (um)
   * - ``net18703`` (``wire18708/A``)
     - 171.6
     - 0.528
     - 0
   * - ``net18710`` (``wire18715/A``)
     - 166.6
     - 0.784, 1.680 and one piece at 1.424
     - 36.9 in 41 pieces
   * - ``net18721`` (``wire18726/A``)
     - 172.2
     - 1.040
     - 0
   * - ``net21500`` (``wire21505/A``)
     - 171.8
     - 0.272, 0.784, 1.936, 2.000 and one piece at 1.680
     - 87.6 in 67 pieces
   * - ``net21543`` (``wire13722/A``)
     - 168.6
     - 1.360 and 1.936
     - 0.6

``net21500`` changes track 67 times along its 172 um, each time through an M7 piece of up to
1.7 um at M7's default width of 0.032 um (12.5 ohm/um), since the rule widens M6 only; ``net18710``
jogs twice about every 8 um. The five wires crowd each other only: the margin holds room for seven
wires of the rule side by side (0.256 um apart on M6's 0.064 um tracks). In top-final-34 they were
routed with the ECO's 999 other nets; on top-final-32, with 71, all five ran straight.

trial-long-1 read top-final-34's fill database (6_1_fill.odb, the routed top before the final ECO)
in a session of its own at 4 threads, gave the five nets the rule before any detailed route,
removed their wires, and routed them again: an incremental global route, then the detailed router,
17 violations after its first iteration and none after its second, about 20 minutes in all. Each of
the five ran on a single M6 track through the margin, at y = 0.208, 0.528, 1.040, 1.360 and
1.680 um. Extracted with the flow's extraction and timed at SS as sign-off's session is (the same
Liberty, SDC and derates; the extraction without sign-off's cut resistances), four far ends read
61.0 to 63.3 ps. The fifth, ``wire13722/A``, read 95.3 ps: its load stands 26 um up the vertical
channel, and the net climbed there on M3 at 0.018 um (36.3 ohm/um against 2.4 ohm/um for the wide
M6), which left it 0.9 kohm of M3 against 0.4 kohm of M6.

The change
----------

* flow/pcbf_top/long_wires.tcl, in the fill step's session ahead of the clock-layer pass: every
  signal net whose pins lie more than ``LONG_WIRE_SPAN`` (120 um) apart takes the rule
  ``long_wire_m6`` (M6 0.16 um wide, 0.064 um spacing), loses its wires and is routed globally
  with M4 to M7 open to it; fill.tcl then runs one detailed route for these nets and the clock
  nets of clock_layers_eco.tcl, and any violation left stops the stage. The detailed router thus
  reads the rule at its first read of the database.
* flow/pcbf_top/final_eco.tcl no longer routes the long wires. It stops if a net longer than
  ``LONG_WIRE_SPAN`` lacks the rule or a rule net has no wire, holds the rule's nets and their
  cells dont_touch through its repairs, so that none of them is resized, buffered or moved, and
  reports each long wire's M6 and M7 in the margin after its detailed route.

Runs
----

top-final-37 opened only M6 and M7 to the long wires' global route, as the clock-layer pass does
for its nets. The global router stopped at once, before routing (GRT-0228, a horizontal gcell edge
at (313, 4) with a usage of 903 against 800). In a scratch session on the routed database, M5 to M7
stopped the same way, and M4 to M7 routed the five, with the climb of ``net21543`` on M7.

top-final-38, the final stage at 254d022:

* fill step: the long wires' global route (M4-M7) routed the five; the clock-layer pass then chose
  23 of 220 non-leaf clock nets, and its global route, with M6 and M7 open, routed 28 nets: its 23
  and the five long wires again, whose guides it therefore set. A global route of the five alone
  with M6 and M7 open stopped on top-final-37, but this one did not; the cause was not looked
  for. The detailed route of both lists went from 348 violations after its first iteration to none
  after its sixth. In the margin the five ran 168.6 to 172.8 um of M6 each and 0 to 7.7 um of M7
  (pieces between the M6 and the ends); ``net21543`` climbs the channel on 29.3 um of M7.
* final ECO: 5 long wires held with the 10 cells on them; 266 port skew stages; hold repair to
  +15.3 ps at SS and +5.0 ps at the fast corner on its own view; no delay stage; setup repair to
  +13.3 ps (flow's derates); four slew buffers (``place11215/A`` at 122.3 ps and three pins of
  93.7 to 98.6 ps, as on top-final-34), with ``wire13722/A`` at 92.7 ps left to its rule; 560
  cells placed and 995 of their nets routed again. The detailed route went from 908 violations
  after its first iteration to 6 in its 7th, stood at 6 and then 4 (M5 end-of-line and spacing)
  up to its 23rd, and ended with none after its 24th, in 18.5 minutes at 8 threads. The long
  wires' M6 and M7 in the margin were the same after it as after the fill step.
* threshold swaps: 196 cells; setup +5.1 ps, hold +18.7 ps at SS and +5.1 ps at the fast corner;
  ``wire13722/A`` at 90.1 ps after them, the only long wire's far end over their 85 ps aim; port
  skew by sign-off's measure 34.3 ps at SS and 25.6 ps at FF.

Sign-off of top-final-38
------------------------

signoff/pending was emptied of its six rows for ``wire21505/A`` before the run, since the threshold
swaps' slew report left that pin under their 85 ps aim. top-signoff-33 (``signoff run -j 6
--record`` on top-final-38): **SIGNOFF PASS**, 29 checks passed; frozen, antenna, rebuilt, faults
and record were not applicable. runs/signoff.csv holds its pcbf_top rows.

.. list-table:: The top against record 31's build
   :header-rows: 1

   * - Figure
     - top-signoff-32 (top-final-34)
     - top-signoff-33 (top-final-38)
   * - Setup at SS, TT, FF (ps)
     - +16.8, +153.2, +205.2
     - +2.9, +140.7, +189.1
   * - Hold at SS, TT, FF (ps)
     - +23.0, +18.9, +12.3
     - +20.7, +19.5, +12.5
   * - Port skew of ``clk`` at SS, TT, FF (ps)
     - 32.1, 21.8, 20.7
     - 34.3, 27.5, 25.2
   * - Worst data pin slew at SS (ps)
     - 155.3 (``wire21505/A``, missed)
     - 90.1 (``wire13722/A``)
   * - Worst clock pin slew at TT (ps)
     - 48.3
     - 48.3
   * - Cells, cell area (um2)
     - 29,639, 3,519.9
     - 29,640, 3,519.7
   * - Power at TT (mW), IR drop
     - 432.46, 1.72%
     - 432.44, 1.72%

Setup at SS now binds on ``scan_in[0]`` into ``u_part0`` in the functional mode (+2.9 ps), the path
that trial-final-1 of record 31 found at +3.95 ps when the port budgets counted from
``u_ingest/input_channel[1]``; the binding hold paths at FF are again the scan paths into the staged
ingest registers (``u_ingest/input_data[36]/SI``, +12.5 ps). Setup, hold and power rest on the
memories' typical-only views and are estimates.

Own checks and views
--------------------

checks-33 (``make -k check-floorplan-part check-floorplan-top final-checks THREADS=4`` on
part-final-12 and top-final-38): every check passed. SLVT 14.9% (9,559 of 64,094) and 12.0%
(3,570 of 29,640); channels 11.93 um; the four-state reset check 384 cycles with no unknown control
output; scan shift through 8 chains in 861 cycles and 12 in 3,060; clock layers 89.1% and 86.3%
(4,112.7 of 4,768.2 um on M6-M7 at the top, 592.5 um of the rest in pieces up to 2 um); flat
timing (top-flat-33) SS setup +6.3 ps, SS hold +9.1 ps, FF setup +189.1 ps, FF hold +3.8 ps, with
the views never reading better than flat.

views-33 (``make views``) wrote the hand-over package from part-final-12 and top-final-38: the
top's views at SS, TT and FF passed their checks, the notch trial passed, and check_package timed
the package alone in plain OpenSTA and passed (functional mode: setup +2.9 ps and hold +20.7 ps at
SS, setup +189.1 ps and hold +12.5 ps at FF).

With the release bars, beside each other at 6 threads each and each with its own output folder:
part-release-33 (``signoff run -j 6 --release signoff/pcbf_part.toml`` on part-final-12) gave
SIGNOFF PASS with 29 checks, and top-release-33 (the same on top-final-38) SIGNOFF PASS with 30
checks; in both, ``record`` found every figure equal to runs/signoff.csv.

CI was rehearsed with ``.ci/run`` in a fresh clone with an empty HOME: ci-36 on a3c568f passed in
14.6 minutes.

Open
----

* Setup at SS holds by 2.9 ps at the top, on ``scan_in[0]`` into ``u_part0``; the final ECO's
  setup repair aims 10 ps over its own view, and the threshold swaps 25 ps, but both time the port
  budgets from one reference register for both corners where sign-off takes one a corner.
* ``wire13722/A`` reads 90.1 ps of slew at SS: after its 172 um of wide M6 the wire climbs 29 um
  on M7 at the default width to its load up the vertical channel.
* The clock-layer pass's global route routes the long wires again with only M6 and M7 open, so
  their guides come from that route and not from long_wires.tcl's; a global route of the five
  alone on those layers stopped on top-final-37.
* The tree stage still balances port registers against their own mean; the final stage mends what
  that leaves.
* ``make signoff`` from an empty build folder has not been run on release 1.2.
