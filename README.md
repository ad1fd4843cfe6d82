# Arnsberg-PCBF

Arnsberg-PCBF is the post-correlation beamformer of a 16-input radio-array correlator chip. It takes the filter
bank's channelized samples (32 channels, 500 MHz of band), corner-turns them into channel bursts, correlates every
pair of inputs, integrates the visibilities over a dump, and steers a grid of up to 256 beams through the frozen
visibilities to give a power spectrum for each beam. It is built on ASAP7 for 1.0 GHz at the slow corner (SS,
0.63 V, 100 C) with a long-life set-up, as an L-shaped top (`pcbf_top`) with four copies of one hardened partition
(`pcbf_part`).

<img src="runs/pcbf_top-final.png" alt="Final top" width="480">

The picture is the final top of run top-final-39 (record 34): the four partitions in a 2 x 2 array with 11.9 um
channels, the filter bank's notch in the north-east corner, the four corner-turn SRAMs beside it, and the hub's own
cells in the foot.

## Status

**Release 1.2 is signed off.** The requirements sign a release off by one `make signoff` run from a clean checkout
whose build folder is empty. make-signoff-36 (record 35) is that run: `make signoff THREADS=8
SIGNOFF_ARGS=--release` on dfae66e, in a fresh clone whose build folder was linked to a new, empty folder, took
4 h 40 min and exited 0.

- Partition: **SIGNOFF PASS** in part-release-36 (29 checks, `lock` and `record` among them).
- Top: **SIGNOFF PASS** in top-release-36 (30 checks). Setup is +4.6 ps at SS, on `scan_in[0]` into `u_part0`.
- Own checks (checks-36): all pass (floorplan, SLVT share, channels, the four-state reset check, scan shift
  through every chain, clock layers, flat timing and the views against it, clock-path slew at both levels, and
  the clock-slew check's fault case).
- `make views` wrote and checked the hand-over package from that build (views-36), check_package included.
- The layouts are part-final-13 and top-final-39 of record 34 byte for byte (`scripts/compare_builds.py --release
  1.2`, 25 of 25 files the same, the SPEF's and GDS's dates aside), so every figure of record 34 holds for the
  release.

The own check `scripts/clock_slew.tcl` (`make clock-slew-part`, `make clock-slew-top`, in `make final-checks`)
holds every pin of the clock network to the SDC's clock-path limit in both modes at SS, TT and FF. It stands in for
a check that sign-off lacks: OpenSTA 3.1.0 leaves the SDC's clock-path limit out of its slew checks, so sign-off's
`electrical` check holds clock pins only to the 100 ps limit of data nets, and its `clocks` check reads only the
registers' clock pins (record 34). The worst clock pin reads 38.8 ps at SS in the partition and 56.7 ps at the top
(`clock_split_29/A`).

Release 1.2 is release 1.1 with one fault of the AXI4-Lite slave mended, and with both levels laid out again with
a clock-path slew repair:

- the slave: an access presented in the first cycle of `s_axil_aclk` after `rst_n` rises was taken after a table
  access or counter write that waited for the rise, when `rst_n` rose between two edges of `s_axil_aclk`. rtl/
  holds ECO 1 and the mend, and the bench tests both phases of the rise (record 30);
- the top's final stage: its fill step routes the five long wires under `u_part1` on their wide M6 rule, and its
  ECO on the routed top adds delay stages on the clock pins of early port registers and buffers on long nets over
  90 ps of slew, and keeps the long wires as the fill step routed them (records 31 and 32);
- the clock tree at both levels: clock drivers of heavy loads are sized up and long loads get repeaters after the
  tree, and the clock gates are clustered within 30 um (record 34).

Every setup, hold and flat-timing figure and every power figure below rests on the kit's fakeram and fakeregfile
views, which are characterised at one point only (0.7 V, 25 C) with 50 ps of setup and hold throughout, so these
figures are estimates. Chip integration must time the block again with real views of the memories.

Release 2.0's area and power work (record 29) is set aside until the defects are closed. Its flow left the build and
stands at commit e8168db.

**Release 1.1, commit aca109b** (ECO 1, counter clears by a write), passed `make signoff` as it then stood, which
did not check the 60 ps limit on clock nets; its partition comes from the same RTL and flow as part-final-12, which
breaks that limit, so release 1.1 is not shown to meet the long-life set-up. It also has the slave's fault above.
Release 1.1 is release 1.0's partition with the top of ECO 1 (top-eco1-12), built by `make eco1` of that commit on
release 1.0's routed top. `make signoff` with `SIGNOFF_ARGS=--release` ran on aca109b from an empty build
folder in 4 h 17 min (make-signoff-29) and gave SIGNOFF PASS at both levels (part-release-4, eco-release-2) with
every own check passing (record 28). `make views` wrote and checked its package (views-28).

**Release 1.0, commit 3051346**, passed `make signoff` as it then stood (record 27), which did not check the 60 ps
limit on clock nets; its partition comes from the same RTL and flow as part-final-12, which breaks that limit, so
release 1.0 is not shown to meet the long-life set-up.

## Targets

Figures of release 1.2 as make-signoff-36 built and signed it off (record 35): part-release-36 and top-release-36
with the release bars, and the own checks of checks-36. Its layouts are part-final-13 and top-final-39 of record 34
byte for byte. Figures marked (est.) rest on the memories' typical-only views.

| Target | Specification | Measured | Run |
|---|---|---|---|
| `clk` at SS with the long-life derates | 1.0 GHz, setup uncertainty 30 ps | partition +8.2 ps, top +4.6 ps (est.) | part-release-36, top-release-36 |
| Hold at FF fresh and SS aged | met, uncertainty 8 ps | partition +9.3 ps at FF, +17.0 ps at SS; top +14.5 ps at FF, +9.8 ps at SS (est.) | part-release-36, top-release-36 |
| Flat timing of the hierarchy | met at both corners | SS setup +8.2 ps, SS hold +9.8 ps, FF hold +9.3 ps; the views never read better than flat (est.) | checks-36 |
| Max transition | 60 ps clock, 100 ps data | clock nets, every pin in both modes at SS, TT and FF: partition 38.8 ps, top 56.7 ps (`clock_split_29/A`, SS); data pins: partition 90.5 ps, top 86.0 ps | checks-36; part-release-36, top-release-36 |
| Port skew | at most 50 ps | partition 31.6 ps; top 41.5 ps for `clk` at SS | part-release-36, top-release-36 |
| Power at TT on the workload | none | partition 96.29 mW, top 433.05 mW with its partitions (est.) | part-release-36, top-release-36 |
| SLVT share | at most 25% of cells | partition 15.0% (9,612 of 64,016), top 12.1% (3,559 of 29,372) | checks-36 |
| Partition utilization | 52% | 52.8% of the core (13,930 um2 of cells and macros, from the cell and macro areas of part-release-36) | part-release-36 |
| Outline | partition at most 28,100 um2, top at most 188,000 um2 | 27,806 um2 and 186,257 um2 | part-release-36, top-release-36 |
| Channels between partitions | at most 12 um | 11.93 um | checks-36 |
| Non-leaf clock wire on its layers | at least 85% | partition 89.1% on M5-M6, top 92.5% on M6-M7 | checks-36 |
| Static IR drop | 0.5% partition, 2.0% top | 0.36% and 1.73% | part-release-36, top-release-36 |
| Scan | full scan, 8 chains a partition, the top's own chains by clock | 12 chains at the top shift intact patterns in 3,060 cycles, chains 0-7 through the partitions | checks-36 |
| 256-beam sweep | inside the shortest dump, 160 us at two lanes, scaling as 2/lanes | 279,647 cycles at one lane, 139,823.5 scaled to two | bench `workload`, top-release-36 |
| Sizes at one beam lane | partition about 26,000 cells, top about 14,000 | 64,016 and 29,372 cells without taps and fill | part-release-36, top-release-36 |
| Coverage | 90% of lines and branches | top 98.7% and 97.6%, partition 100% and 100% | top-release-36, part-release-36 |
| Sign-off | SIGNOFF PASS at both levels from one `make signoff` run on a clean checkout | PASS at both levels with the release bars, every own check passing | make-signoff-36 |

checks-36 names the own checks that ran on these layouts by `make signoff`'s targets (`make -k
check-floorplan-part check-floorplan-top final-checks`), flat timing among them.

Runs and their records are listed in runs/README.md.

## Build and sign-off

Tools: the `signoff` command (the project's sign-off, required), OpenROAD-flow-scripts in `$FLOW_HOME` with the
ASAP7 platform, OpenROAD and OpenSTA, Yosys with its built-in slang front end, Verilator and Icarus Verilog, as
installed on the project's machines. Link build/ to a folder under /var/cache first.

- `make ci` is the test command, run by `.ci/run`: benches and coverage at both levels, mutants, the partition's
  flow through placement with sign-off's early, macro and grid checks, the top's early check, and the own checks
  with their fault cases.
- `make flow` builds both levels to GDS, the top on the routed partition's views.
- `make signoff` builds both levels, signs off the partition and the top, and runs the own checks on their final
  layouts (scan shift, the four-state reset check, flat timing with the views compared against it, clock layers,
  clock-path slew, SLVT share, channels, floorplan). The clock-path slew check stands in for sign-off, whose timer
  leaves the SDC's clock-path limit out (record 34). `SIGNOFF_ARGS=--record` renews runs/signoff.csv, and `SIGNOFF_ARGS=--release`
  applies the release bars. `make signoff-top` signs off the top on its own.
- `make -f flow/Makefile pcbf_top-eco ECO_NAME=eco2 ECO_PATCH=file` applies a logic ECO, given as a patch on rtl/
  and tb/, to the routed top (flow/pcbf_top/eco.tcl), in a variant of its own. No target of `make ci`, `make flow`
  or `make signoff` reaches it.
- `make views` writes the hand-over package of the top under build/handoff/ and checks it: the top's abstract by
  a chip-level trial in the notch, its SDCs for integration by timing the package alone in plain OpenSTA.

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
rtl/ holds ECO 1 (the counter clears, record 28) and the slave's mend of release 1.2 (record 30). ECO 1's patches
(eco/), design file (designs/pcbf_top_eco.json) and sign-off configuration (signoff/pcbf_top_eco.toml with its
frozen table) stay in the tree outside the build and CI. They run at aca109b, whose `make eco1` applies them to
release 1.0's top.

Earlier releases build from their own commits: `git checkout 3051346 && make signoff` builds and signs off release
1.0, and `git checkout aca109b && make signoff SIGNOFF_ARGS=--release` builds release 1.0's layouts, applies ECO 1
to the top and signs off release 1.1 (record 28, make-signoff-29), each in a checkout whose build/ is linked to an
empty folder.
