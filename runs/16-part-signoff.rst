Partition sign-off, first full run
==================================

Run part-signoff-1 is ``signoff run signoff/pcbf_part.toml -j 6`` on the
final layout of run part-final-1, started from commit 388186e. Its checks in
the order they finished are in ``signoff.csv``, written by
``scripts/signoff_csv.py`` from the run's console log. The run had not ended
when this record was written: mutants, drc, levels, goals, faults and record
were still running or waiting, so the run has no verdict yet, and those checks
are neither passed nor failed here.

Passed: lock, placement, structure, design, grid, equiv, crossings, lvs,
parasitics, slack (36 of 36: setup and hold in both modes at SS, TT and FF,
with extracted parasitics and the long-life derates), corners, macros, rtl,
bench, coverage, exceptions, constrained, sdc, power, routing. Not applicable: frozen,
rebuilt, antenna (the kit has no antenna rules).

Failed:

* size: only on a row that signoff/pending listed ahead of the run for it;
  the check's own items passed, and the row has been removed.
* electrical: 29 pins over the 100 ps slew limit at SS, 10 at TT and 8 at FF,
  in both modes, the worst 193.6 ps at ``clkbuf_leaf_6_clk_regs/A``. All are
  on the clock nets where the SRAMs hang (record 15).
* clocks: port skew 80.3 ps at SS against 50 ps, 37 of 939 port registers
  over, the worst ``u_vis_banks/g_bank[0].enable`` at 411.9 ps against a mean
  of 331.5 ps. The stock tree's spread between its branches (record 11)
  reaches the port registers.
* ir: static drop 0.698% of VDD against the partition's 0.5%, 4.89 mV at
  ``clkbuf_leaf_27_clk``, with the workload's activity and ideal supplies on
  the 60 M6 pin shapes. The placement estimate, at default activity, was 0.47%.
  The cause is not analysed yet.

* gatesim: all 22 runs (the bench's 11 on the synthesized and on the final
  netlist) fail when the netlist's registers start at ones. After reset the
  top's assertion "partial power without a channel step" fires in
  ``pcbf_combine``: some register on the partition's partial-power path is
  not cleared by ``rst_n``, which RTL simulation, starting from zeros, does not
  show. The register is not found yet, and the fix is an RTL change.

Each failure stands in signoff/pending with its figure and cause.
