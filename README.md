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

**Release 1.2 is not signed off.** The requirements sign a release off by one `make signoff` run from a clean
checkout whose build folder is empty. The one such run, make-signoff-34 on 0d740ed (record 33), gave SIGNOFF PASS
for the partition and SIGNOFF FAIL for the top: setup at SS missed by 0.1 ps on `scan_in[0]` into `u_part0`; every
own check passed. Its partition is the same as part-final-12, and its top the same as top-final-38 up to the final
ECO, whose detailed route came out differently.

Release 1.2's layouts of records 30 to 32 (part-final-12, top-final-38) also break the 60 ps limit on clock nets:
leaf buffers' inputs read up to 79.8 ps at SS in the partition and 77.3 ps at the top. OpenSTA 3.1.0 leaves the
SDC's clock-path limit out of its slew checks, so sign-off's `electrical` check does not see these pins, and its
`clocks` check reads only the registers' clock pins. The release note, doc/release.rst, lists each miss by its
name. The own check `scripts/clock_slew.tcl` (`make clock-slew-part`, `make clock-slew-top`, in `make
final-checks`) stands in for the missing check: it holds every pin of the clock network to the SDC's clock-path
limit in both modes at SS, TT and FF. Record 34 adds a clock-path slew repair after the tree and clusters the clock
gates within 30 um, and rebuilt both levels on it (make-signoff-35, on a build folder that held the partition's
stages up to routing):

- Partition (part-final-13): **SIGNOFF PASS** in part-signoff-31 (28 checks, with `--record`). The own clock-slew
  check passes, worst 38.8 ps at SS (clock-slew-part-13).
- Top (top-final-39): SIGNOFF FAIL in top-signoff-34 (`--record`) only on the row that signoff/pending still
  held for make-signoff-34, which nothing matched any more; with the row removed, **SIGNOFF PASS** in
  top-signoff-35 (30 checks, `record` equal to runs/signoff.csv). Setup is +4.6 ps at SS, again on `scan_in[0]`
  into `u_part0`. The own clock-slew check passes, worst 56.7 ps at SS on `clock_split_29/A` (clock-slew-top-39).
- Own checks on both final layouts (checks-35): all pass (floorplan, SLVT share, channels, the four-state reset
  check, scan shift through every chain, clock layers, flat timing and the views against it, clock-path slew at
  both levels, and the clock-slew check's fault case).
- These layouts are not the product of one `make signoff` run from an empty build folder, and `make views` has not
  been run on them.

Release 1.2 is release 1.1 with one fault of the AXI4-Lite slave mended: an access presented in the first cycle of
`s_axil_aclk` after `rst_n` rises was taken after a table access or counter write that waited for the rise, when
`rst_n` rose between two edges of `s_axil_aclk`. rtl/ holds ECO 1 and the mend, and the bench tests both phases of
the rise. The partition was rebuilt from release 1.1's RTL and flow, and the top was laid out again on it in a new
run. The partition and the top's stages up to detailed routing were built at commit 0d35c10, and the top's final
stage at 254d022: its fill step routes the five long wires under `u_part1` on their wide M6 rule, and its ECO on the
routed top adds delay stages on the clock pins of early port registers and buffers on long nets over 90 ps of slew,
and keeps the long wires as the fill step routed them.

- Partition (part-final-12): **SIGNOFF PASS** in part-signoff-30 (28 checks), with every figure equal to release
  1.1's.
- Top (top-final-38): **SIGNOFF PASS** in top-signoff-33 (29 checks, with `--record`), with signoff/pending
  empty for that run. Setup is +2.9 ps at SS, on `scan_in[0]` into `u_part0`.
- Own checks on both final layouts (checks-33): all pass (floorplan, SLVT share, channels, the four-state reset
  check, scan shift through every chain, clock layers, flat timing and the views against it).
- `make views` wrote and checked the hand-over package from top-final-38 (views-33), check_package included.
- With the release bars (`signoff run --release`) on the same layouts: SIGNOFF PASS at both levels
  (part-release-33, 29 checks; top-release-33, 30 checks), each with its figures equal to runs/signoff.csv.
- These runs were made on layouts built stage by stage (records 30 to 32), not by one `make signoff` run from an
  empty build folder. The release note, doc/release.rst, gives the known limits.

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

Figures of the layouts rebuilt with the clock-path slew repair: part-final-13 and top-final-39 (record 34), signed
off in part-signoff-31 and top-signoff-35. Figures marked (est.) rest on the memories' typical-only views.

| Target | Specification | Measured | Run |
|---|---|---|---|
| `clk` at SS with the long-life derates | 1.0 GHz, setup uncertainty 30 ps | partition +8.2 ps, top +4.6 ps (est.) | part-signoff-31, top-signoff-34 |
| Hold at FF fresh and SS aged | met, uncertainty 8 ps | partition +9.3 ps at FF, +17.0 ps at SS; top +14.5 ps at FF, +9.8 ps at SS (est.) | part-signoff-31, top-signoff-34 |
| Flat timing of the hierarchy | met at both corners | SS setup +8.2 ps, SS hold +9.8 ps, FF hold +9.3 ps; the views never read better than flat (est.) | checks-35 |
| Max transition | 60 ps clock, 100 ps data | clock nets, every pin in both modes at SS, TT and FF: partition 38.8 ps, top 56.7 ps (`clock_split_29/A`, SS); data pins: partition 90.5 ps, top 86.0 ps | clock-slew-part-13, clock-slew-top-39; part-signoff-31, top-signoff-34 |
| Port skew | at most 50 ps | partition 31.6 ps; top 41.5 ps for `clk` at SS | part-signoff-31, top-signoff-34 |
| Power at TT on the workload | none | partition 96.29 mW, top 433.05 mW with its partitions (est.) | part-signoff-31, top-signoff-34 |
| SLVT share | at most 25% of cells | partition 15.0% (9,612 of 64,016), top 12.1% (3,559 of 29,372) | checks-35 |
| Partition utilization | 52% | 52.8% of the core (13,927 um2 of cells and macros) | part-final-6 |
| Outline | partition at most 28,100 um2, top at most 188,000 um2 | 27,806 um2 and 186,257 um2 | part-signoff-31, top-signoff-34 |
| Channels between partitions | at most 12 um | 11.93 um | checks-35 |
| Non-leaf clock wire on its layers | at least 85% | partition 89.1% on M5-M6, top 92.5% on M6-M7 | checks-35 |
| Static IR drop | 0.5% partition, 2.0% top | 0.36% and 1.73% | part-signoff-31, top-signoff-34 |
| Scan | full scan, 8 chains a partition, the top's own chains by clock | 12 chains at the top shift intact patterns in 3,060 cycles, chains 0-7 through the partitions | checks-35 |
| 256-beam sweep | inside the shortest dump, 160 us at two lanes, scaling as 2/lanes | 279,647 cycles at one lane, 139,823.5 scaled to two | bench `workload`, top-signoff-34 |
| Sizes at one beam lane | partition about 26,000 cells, top about 14,000 | 64,016 and 29,372 cells without taps and fill | part-signoff-31, top-signoff-34 |
| Coverage | 90% of lines and branches | top 98.7% and 97.6%, partition 100% and 100% | top-signoff-34, part-signoff-31 |
| Sign-off | SIGNOFF PASS at both levels from one `make signoff` run on a clean checkout | not yet: make-signoff-34 (release 1.2's flow) gave partition PASS, top FAIL; the rebuilt layouts pass in part-signoff-31 and top-signoff-35, not built from an empty build folder | make-signoff-34; make-signoff-35 |

checks-35 names the own checks that ran on these layouts by `make signoff`'s targets (`make -k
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
