Constraints of both levels in sign-off's early run
==================================================

``signoff run ... --early`` reads each mode's SDC at every corner with ideal
clocks and judges the constraints against the limits. The partition was run on
its placed database, the top on a synthesized netlist of its own RTL with the
partitions as black boxes.

Partition budgets
-----------------

The partition's limits are not locked and hold no port budgets, so the first
run failed every port of the partition in both modes:

.. code-block:: text

   FAIL  sdc          14 of 22 items passed, 115 s
           fail input_delay/func: bc_channel[0], bc_channel[1], bc_channel[2] and 199 more: no [[timing.port]] gives input_ns (the SDC has [0, 0.6] ns as written at SS)
           fail driver/func: bc_channel[0], bc_channel[1], bc_channel[2] and 200 more: driven by BUFx4_ASAP7_75t_L, and no [[timing.port]] gives its driver
           fail load/func: bp_data[0], bp_data[10], bp_data[11] and 79 more: no [[timing.port]] gives load_ff (the SDC has 10)

The budgets come from the SDC's own derivation: every partition port meets a
register at the partition's pins on one side and in the top's centre logic on
the other, and the top takes 600 ps of the 970 ps that uncertainty leaves.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Input (ns)
     - Output (ns)
     - Driver
     - Load (fF)
   * - ``rst_n``, ``id_strap``, ``bc_*``, ``cfg_*``, ``bp_*``, ``scan_*``
     - func
     - 0 to 0.6
     - 0 to 0.6
     - BUFx4_ASAP7_75t_L
     - 10
   * - all but ``clk``
     - shift
     - 0 to 3.0
     - 0 to 3.0
     - BUFx4_ASAP7_75t_L
     - 10

With these as ``[[timing.port]]`` entries, first in a copy of the partition's
configuration and then in the configuration itself, the same database passed:

.. code-block:: text

   PASS  placement    2 of 2 items passed, 15 s
   PASS  exceptions   3 of 3 items passed, 130 s
   PASS  constrained  19 of 19 items passed, 130 s
   PASS  sdc          22 of 22 items passed, 131 s
   figures: timed_endpoints=26216 exceptions=2 excepted_endpoints=0

The two exceptions are the case analysis on ``scan_en`` in the two modes.

Top
---

The top's constraints passed against its locked limits at the first run:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 162 s
   PASS  constrained  19 of 19 items passed, 162 s
   PASS  sdc          23 of 23 items passed, 163 s
   figures: timed_endpoints=9132 exceptions=2 excepted_endpoints=0

Unchecked: the early run leaves out slack, reference pins and what a port
delay counts from. Those need the built clock tree and the whole run.
