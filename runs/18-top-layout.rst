Top: routing, GDS and the first full sign-off run
=================================================

Run top-route-4
---------------

From the tree of run top-cts-3 (record 17), at 8 threads for detailed
routing and 4 otherwise:

* global routing with the layer adjustment of 0.15 set ahead of it: no
  overflow; repair at global route then inserted 711 buffers on 227 nets for
  slew and 211 hold buffers, and left setup at +5.2 ps and hold at +5.0 ps on
  global-route estimates (14 min 26 s);
* detailed routing: 6,524 violations after the first pass, 905, 573 and 46
  after the next three, then 6 on M5 (end of line and spacing) for a dozen
  passes, and 0 after the last (1 h 36 min, peak 13.3 GB); 245,311 um of wire
  and 217,784 vias.

Runs top-final-1 and -2
-----------------------

The first final run read its own SPEF with 362 warnings (STA-1652): the tree
hooks had named each new net after the buffer that drives it, and the reader
took a node ``clock_trunk_1:40`` for pin 40 of the instance. It was stopped.
``flow/pcbf_top/net_names.tcl``, run before the final report, renames the 8
such nets, and the second run read every node. Its GDS merge stopped on the
partition's missing layout, which ``ADDITIONAL_GDS`` in ``final.mk`` now
gives, and the GDS step was run again. The RTL had changed by then (commit
2614ba1, assertions only), so the final stage was run with the stage's own
ORFS command rather than through ``flow/Makefile``, whose digests would have
rebuilt both levels from synthesis.

The flow's final report (both corners in one session, unaged clock derate):
setup -58.7 ps, TNS -1,228 ps, on the ``axil_clk`` to ``clk`` path from the
AXI4-Lite slave's table request to the configuration bridge's hub registers
at the array's centre, across the die. Utilization 66% of the top's rows.

Run top-signoff-1
-----------------

``signoff run -j 6 signoff/pcbf_top.toml`` on top-final-2, from commit
aaaf14b, with the partition as its views of part-final-1. Passed: lock, size,
design, equiv, grid, crossings, parasitics, corners, placement, bench (15 of
15), exceptions, constrained, sdc, coverage, macros, power, gatesim (22 of 22,
from ones and from random starts), routing, lvs, mutants. Failed:

* structure: two constant outputs (the responses' low bit) and four unread
  inputs (address bits 1..0), each as the interface specification has it;
  now listed under ``[[allow]]`` with its reason.
* electrical: 317 pins over the 100 ps slew limit at SS, the worst 685.6 ps at
  ``u_combine/wire13260/A``: long data wires across the hub, buffered at global
  route on estimates.
* slack: setup -92.7 ps at SS in func (66 of 7,740 endpoints; the path above),
  output setup -12.2 ps at ``scan_out[8]``, hold -22.8 ps at SS (47 endpoints,
  the AXI4-Lite inputs) and -29.4 ps at FF (35 endpoints); 30 of 36 items met.
* clocks: port skew 71.8 ps at SS against 50 ps, at the partitions' copy of
  ``rst_n`` at the array's centre (436.5 ps against a mean of 508.3 ps), where
  the top's tree is shallowest; 5 of 221 port registers over at SS.
* ir: 2.03% on VDD and 2.25% on VSS against the top's 2.0%, at the middle of
  ``u_part1`` and ``u_part0``. The M7 straps (0.544 um every 10.8 um) carry
  each partition's 95 mW from M8 to its M6 pins.
* rtl: 5 of 110 outputs and 235 of 3,001 registers unproved against the RTL,
  with 94 RTL registers and 93 netlist registers unpaired (the AXI4-Lite
  slave's state machine, register bank and working copy). The same check on
  the RTL of the layout (commit 6125dfb, before the assertion change; 253 s)
  gave the identical list, so the assertion change is not the cause. The
  bench passes on both netlists (gatesim). The likely cause is Yosys's
  recoding of the state machine and its merged registers, which this check
  could not pair; not proved.

* levels: the partition's run part-signoff-1 says FAIL, and the partition's
  RTL has changed since (the assertion change).
* record: runs/signoff.csv had no row for the top. Its rows now hold this
  run's figures (``scripts/signoff_csv.py --figures``).

drc passed: no marker in the 378 windows drawn of the die's 1,890, where
340,932 markers of the 17 rules that stock blocks break too are not judged.
The run took 1 h 48 min at 6 jobs, most of it in drc. Verdict: SIGNOFF FAIL, 22 checks passed, 8 failed, 4 not
applicable (frozen, antenna, rebuilt, faults). Every item is in
``18-top-signoff.csv``.

Own checks on top-final-2
-------------------------

* ``scripts/scan_shift.sh``: PASS, 12 chains in 3,060 cycles; chains 0 to 7 of
  2,932 flops through the four partitions, 8 to 10 of 954 and 955, 11 of 298
  on ``axil_clk``, every pattern intact.
* ``scripts/clock_layers.py``: PASS, 90.6% of the non-leaf clock wire on M6-M7
  (3,264.7 of 3,603.8 um).
* ``scripts/slvt_share.py``: PASS, 12.3% (2,837 of 23,017 cells).
* ``scripts/channel_width.py``: PASS, 11.93 um.
* ``scripts/flat_timing.sh`` (both netlists, the flow's SPEF of each, the
  partition's for each copy): FAIL, SS setup -92.7 ps, SS hold -22.8 ps, FF
  hold -29.4 ps, no driver without parasitics. The same worst paths as
  sign-off's run on the views: none inside a partition is worse.

Run top-eco-1
-------------

``flow/scripts/top_eco.tcl`` on top-final-2 with sign-off's SS and FF SPEF of
top-signoff-1, at 4 threads. Its own timing of the routed top matched
sign-off's (setup -92.7 ps, hold -22.7 ps at SS; hold -38.1 ps at FF, where the
session also carries the aged clock derate). It gave the partitions' ``rst_n``
copy three delay stages on its clock pin (55 ps early by this session's mean),
fixed 158 slew nets with 257 buffers, and left setup at +2.1 ps and hold at
+6.0 ps (SS) and +5.0 ps (FF) with 675 hold buffers, before routing; 1,209 cells
were placed. A first try stopped in legalization, since resized cells had been
held locked; resized cells now move. Detailed routing of the 2,289 nets was at
90% of its first pass with 4,849 violations after 45 min on a loaded machine
when it was stopped, to land. The repair is therefore not in the layout.
