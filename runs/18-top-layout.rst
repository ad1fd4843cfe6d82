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

The remaining checks (drc, levels, record) are given in the closing lines of
this record when the run ends.
