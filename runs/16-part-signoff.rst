Partition sign-off, first full run
==================================

Run part-signoff-1 is ``signoff run signoff/pcbf_part.toml -j 6`` on the
final layout of run part-final-1, started from commit 388186e; it took 45
minutes. Every item of every check is in ``16-part-signoff.csv``, and the
run's main figures in ``signoff.csv``, both written by
``scripts/signoff_csv.py`` from the run's report. The verdict is SIGNOFF
FAIL: 22 checks passed and 6 failed.

Passed: lock, placement, structure, design, grid, equiv, crossings, lvs,
parasitics, slack (36 of 36: setup and hold in both modes at SS, TT and FF,
with extracted parasitics and the long-life derates; SS setup +13.5 ps, SS
hold +2.2 ps, FF hold +5.0 ps), corners, macros, rtl, bench, coverage,
exceptions, constrained, sdc, power (95.4 mW in the workload), routing, drc
(no violation in 58 of the die's 289 windows; 54,287 markers of the 15 rules
that stock blocks break too are not judged) and mutants (29 of 30, 18 of 20
in control). Not applicable: frozen, rebuilt, antenna (the kit has no antenna
rules), levels, goals, faults.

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
  ``pcbf_combine``. That points to a register of the partition's
  partial-power path that ``rst_n`` does not clear, which RTL simulation,
  starting from zeros, does not show. The register is not found yet.

* record: runs/signoff.csv was then a table of checks, and the record check
  wants the run's figures as name, figure and value. It now holds them, and
  the table of checks is ``16-part-signoff.csv``.

Each other failure stands in signoff/pending with its figure and cause.
