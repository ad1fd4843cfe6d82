# Arnsberg-PCBF

Arnsberg-PCBF is the post-correlation beamformer of a 16-input radio-array correlator chip. It takes the filter
bank's channelized samples (32 channels, 500 MHz of band), corner-turns them into channel bursts, correlates every
pair of inputs, integrates the visibilities over a dump, and steers a grid of up to 256 beams through the frozen
visibilities to give a power spectrum for each beam. It is built on ASAP7 for 1.0 GHz at the slow corner (SS,
0.63 V, 100 C) with a long-life set-up, as an L-shaped top (`pcbf_top`) with four copies of one hardened partition
(`pcbf_part`).

<img src="runs/pcbf_top-final.png" alt="Final top" width="480">

The picture is the final top of run top-final-10 (record 27): the four partitions in a 2 x 2 array with 11.9 um
channels, the filter bank's notch in the north-east corner, the four corner-turn SRAMs beside it, and the hub's own
cells in the foot.

## Status

**Signed off: release 1.0, commit 3051346.** `make signoff` ran from an empty build folder (record 27); the
layouts were built at commit fe70fe4, and no layout input changed after it. Later commits change only documents;
`make signoff` ran again whole at d54a4a3 on the same layouts and ended with no error.

- Partition (part-final-6, the same byte for byte as part-final-5): **SIGNOFF PASS**, 28 checks
  (part-signoff-10), and `signoff run --release` passes, 29 checks (part-release-2).
- Top (top-final-10): **SIGNOFF PASS**, 29 checks (top-signoff-10), and `signoff run --release` passes, 30 checks
  (top-release-1).
- Own checks in `make signoff`: all pass, flat timing at both corners among them, with the views never reading
  better than flat. `make views` writes and checks the whole hand-over package.
- signoff/pending holds no row. The release note, doc/release.rst, gives the contents and the known limits.

**In progress: release 1.1 (ECO 1, counter clears by a write).** The RTL and testbench patches, the
interface, the review rows E1 to E4 and the ECO's stage (`make eco1`) have landed, and the bench,
coverage and mutants pass on the patched RTL in CI. The changed top is routed with no violation,
but its fill step did not end, and it misses setup by 5.7 ps on the clears into `CHANNEL_ERRORS`
on its own extraction (top-eco1-4). It has not been through sign-off, so every figure below is
release 1.0's. Record 28 gives the state and the open items. Release 1.0 was built again from an
empty build folder on a new machine, and its figures came out equal (part-signoff-11: SIGNOFF PASS).

The top's last misses of record 26 were closed at their causes: the final stage now counts the port budgets from
the registers that sign-off chooses, the partitions' clock pins lie 20 ps later for the scan links into u_part0,
and the fill step routes the clock nets that had legs on M5 again on M6-M7.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| `clk` at SS with the long-life derates | 1.0 GHz, setup uncertainty 30 ps | partition +6.3 ps, top +5.4 ps | part-signoff-10, top-signoff-10 |
| Hold at FF fresh and SS aged | met, uncertainty 8 ps | partition +3.8 ps; top +13.4 ps at FF, +10.0 ps at SS | part-signoff-10, top-signoff-10 |
| Flat timing of the hierarchy | met at both corners | SS setup +5.4 ps, SS hold +9.1 ps, FF hold +3.8 ps; the views never read better than flat | top-flat-27 |
| Max transition | 60 ps clock, 100 ps data | none over either limit at either level, top's worst clock pin 52.1 ps | part-signoff-10, top-signoff-10 |
| SLVT share | at most 25% of cells | partition 14.9%, top 12.7% | part-final-6, top-final-10 |
| Partition utilization | 52% | 52.8% of the core (13,927 um2 of cells and macros) | part-final-6 |
| Outline | partition at most 28,100 um2, top at most 188,000 um2 | 27,806 um2 and 186,257 um2 | part-signoff-10, top-signoff-10 |
| Channels between partitions | at most 12 um | 11.93 um | top-final-10 |
| Non-leaf clock wire on its layers | at least 85% | partition 89.1% on M5-M6, top 92.0% on M6-M7 | part-final-6, top-final-10 |
| Static IR drop | 0.5% partition, 2.0% top | 0.36% and 1.72% | part-signoff-10, top-signoff-10 |
| Scan | full scan, 8 chains a partition, the top's own chains by clock | 12 chains at the top shift intact patterns in 3,060 cycles, chains 0-7 through the partitions | top-final-10 |
| 256-beam sweep | inside the shortest dump, 160 us at two lanes, scaling as 2/lanes | 279,647 cycles at one lane, 139,823.5 scaled to two | bench `workload` |
| Sizes at one beam lane | partition about 26,000 cells, top about 14,000 | 64,094 and 29,421 cells without taps and fill | part-final-6, top-final-10 |
| Coverage | 90% of lines and branches | top 98.6% and 97.6%, partition 100% and 100% | top-signoff-10, part-signoff-10 |
| Sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels, and with `--release` | part-signoff-10, top-signoff-10, part-release-2, top-release-1 |

Runs and their records are listed in runs/README.md.

## Build and sign-off

Tools: the `signoff` command (the project's sign-off, required), OpenROAD-flow-scripts in `$FLOW_HOME` with the
ASAP7 platform, OpenROAD and OpenSTA, Yosys with its built-in slang front end, Verilator and Icarus Verilog, as
installed on the project's machines. Link build/ to a folder under /var/cache first.

- `make ci` is the test command, run by `.ci/run`: benches and coverage at both levels, mutants, the partition's
  flow through placement with sign-off's early, macro and grid checks, the top's early check, and the own checks
  with their fault cases.
- `make flow` builds both levels to GDS, the top on the routed partition's views.
- `make signoff` builds both levels and runs the whole sign-off and the own checks on the final databases (scan
  shift, the four-state reset check, flat timing with the views compared against it, clock layers, SLVT share,
  channels, floorplan). `SIGNOFF_ARGS=--record` renews runs/signoff.csv.
- `make views` writes the hand-over package under build/handoff/ and checks it: the top's abstract by a chip-level
  trial in the notch, its SDCs for integration by timing the package alone in plain OpenSTA. It now writes the
  package from ECO 1's top, which has not yet been completed.
- `make eco1` applies ECO 1 to the routed top (eco/ holds its patches); `make signoff-top` signs off release 1.0's
  top on its own, and `make signoff` the partition and the changed top.

## Repository

| Folder | What it holds |
|---|---|
| rtl/ | SystemVerilog: `pcbf_top` and its units in rtl/top, `pcbf_part` in rtl/part, wrappers in rtl/lib |
| models/ | simulation models of the SRAM macros |
| tb/ | testbench and reference model |
| constraints/ | SDC for each level and mode, and the long-life derates |
| flow/ | the ORFS driver (flow/Makefile) and our own hooks |
| scripts/ | own checks, the hand-over scripts and generators |
| signoff/ | sign-off configurations, locked limits and open items (signoff/pending) |
| doc/ | specification, interface, integration notes and the design review |
| runs/ | run table, run records and pictures |

The RTL is frozen at commit cbc894c; a change needs a reason from a report, a review finding or a failing test.
