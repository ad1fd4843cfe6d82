Partition: causes of the sign-off misses
========================================

Causes found for two of the partition's misses in run part-signoff-1
(record 16), and what was done about each.

Gate-level simulation from a start of ones
------------------------------------------

No partition register misses its reset. Every failing run failed at the first
clock edge (1000 in the logs, the first rising edge after Verilator's rounding),
before any reset could act. ``rst_n`` reaches the logic through registered
copies (``core_reset_n`` at the pin, ``partition_reset_n`` at the array's
centre, one stage each, as the specification's "The partition boundary" has
it). Those copies start at ones, so at the first edge the whole ``clk`` domain
read as out of reset, and the RTL's assertions, guarded by the copies, judged
the simulator's start state. ``pcbf_combine`` then fired "partial power without
a channel step" on its all-ones arrival registers.

* The RTL bench starts every register at zero, and the four-state check started
  from unknowns, where Icarus takes ``if (x)`` as false; that check also read
  only its own PASS line, not the RTL's assertions.
* Fix (commit 2614ba1): each module with assertions keeps an assertion-only flag,
  set when its reset is sampled low, and its assertions wait for it. No
  register that the logic reads changes. Sign-off's gatesim allows this: it
  judges no output before reset has acted.
* The four-state check now also runs from a start of ones and fails on any
  failed RTL assertion: 22 failures on the RTL before the fix, none after. A
  new fault case (an enable that no reset clears) fails it.
* After the fix: ``signoff run --only lock,gatesim`` on the partition's final
  layout (part-final-1) passed all 22 gate-level runs (22 min at 2 jobs); the
  top's full run top-signoff-1 passed its 22 as well. The benches (14 and 15
  items), coverage and mutants passed again at both levels (``make bench
  mutants``, 31 min at 2 jobs).

Static IR drop
--------------

The grid's pitch and width are not the cause. pdngen left out the M2 to M5 via
stacks on one VDD follow-pin rail, the first rail above the halo of the south
banks (y 46.17 um):

* the core grid's M5 straps stop one M5 spacing short of each bank's macro-grid
  region (the bank and its 2.0 um halo), and the VDD rail at y 46.16 to 46.18
  lies in that gap; the VSS rail one rail higher keeps its stacks, so only VDD
  fails;
* over banks 5 and 6 the rail ran 39 um with no stack, and its 18 nm M1 and M2
  rails alone carried three BUFx12 leaf buffers; the drop along it rose from
  2.5 mV to 4.9 mV (the run's voltage files);
* the rail at y 120.15 below bank 0 has the same gap but a light load
  (0.35 mV).

OpenROAD's ``analyze_power_grid``, fed with the run's instance powers and every
M6 pin node as a source, read 4.89 mV (0.70%) on the unchanged grid, as
sign-off did, pin by pin within 1 uV. With 93 stacks added on the routed
database (``flow/scripts/supply_stacks.tcl``, target ``pcbf_part-stacks`` of
``flow/Makefile``: the VDD M5 straps extended over
the two rails, a stack like the grid's own on each crossing; five crossings
where M3 and M4 signal wires lie in the way are left out), it read 2.51 mV
(0.36%) on VDD, set by the register file, and the router's checker found no
marker in the two windows. A macro-grid halo of 1.8 um in
``flow/pcbf_part/pdn.tcl`` gives the same stacks at the floorplan (121 on the
rail at y 46.17 instead of 37 in a pdngen trial); it needs a new layout from
the floorplan.

Neither change has been through sign-off yet, so ``pcbf_part:ir`` stays in
signoff/pending with this cause.
