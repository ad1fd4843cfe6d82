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

Release 1.2 is in work (record 30): release 1.1 with one fault of the AXI4-Lite slave mended, an access presented
in the first cycle of `s_axil_aclk` after `rst_n` rises being taken after the one that waited for the rise. rtl/
holds ECO 1 and the mend, the partition is rebuilt from release 1.1's RTL and flow, and the top is laid out again on
it in a new run. Until release 1.2 is signed off, release 1.1 is the signed-off design, and the figures below are
release 1.1's. Release 2.0's area and power work (record 29) is set aside until the defects are closed. Its flow
left the build and stands at commit e8168db.

**Signed off: release 1.1, commit aca109b** (ECO 1, counter clears by a write). Release 1.1 is release 1.0's
partition with the top of ECO 1 (top-eco1-12), built by `make eco1` of that commit on release 1.0's routed top. The ECO's layout
was built at 396cd3b; aca109b adds only the recorded figures. Later commits change documents, and the CI-only target that
synthesizes the top for CI's early check, which no stage of `make flow` or `make signoff` reads. `make signoff`
with `SIGNOFF_ARGS=--release` ran on aca109b from an empty build folder in 4 h 17 min (make-signoff-29): it rebuilt
the partition, release 1.0's top and the ECO, all the same as the signed-off build byte for byte (dates and source
paths aside), and gave SIGNOFF PASS at both levels (part-release-4, eco-release-2) with every own check passing.
Record 28 gives each stage's time.

- Partition (part-final-7, release 1.0's): **SIGNOFF PASS** with `--release` (part-release-3, 29 checks; again in
  part-release-4 from an empty build folder, 28 checks, where the lock check found no lock beside that clone and
  passed when run alone).
- Changed top (top-eco1-12): **SIGNOFF PASS** (eco-signoff-2, with `--record`) and with `--release` (eco-release-1 and, from an empty build folder, eco-release-2, 31 checks),
  with its frozen table against release 1.0's database and equivalence to the patched RTL's netlist. The ECO adds
  298 cells (goal at most 300), removes 106 and moves none.
- Own checks on the changed top in `make signoff`: all pass. `make views` wrote and checked the package from the
  changed top (views-28); its abstract is release 1.0's byte for byte.
- signoff/pending holds no row. The release note, doc/release.rst, gives what changed and the known limits; record 28
  the ECO.

**Release 1.0, commit 3051346**, stays signed off as built (record 27): `make signoff-top` signs off its top alone.
Release 1.0 was built again from an empty build folder on a new machine with equal figures (record 28,
part-signoff-11).

## Targets

Figures of release 1.1: the partition is release 1.0's, built again in part-final-7; the top is ECO 1's changed top.

| Target | Specification | Measured | Run |
|---|---|---|---|
| `clk` at SS with the long-life derates | 1.0 GHz, setup uncertainty 30 ps | partition +6.3 ps, top +5.3 ps | part-signoff-11, eco-signoff-2 |
| Hold at FF fresh and SS aged | met, uncertainty 8 ps | partition +3.8 ps; top +13.4 ps at FF, +8.9 ps at SS | part-signoff-11, eco-signoff-2 |
| Flat timing of the hierarchy | met at both corners | SS setup +5.3 ps, SS hold +8.9 ps, FF hold +3.8 ps; the views never read better than flat | top-flat-28 |
| Max transition | 60 ps clock, 100 ps data | none over either limit at either level, top's worst clock pin 52.1 ps and data pin 86.5 ps | part-signoff-11, eco-signoff-2 |
| SLVT share | at most 25% of cells | partition 14.9%, top 12.8% (3,776 of 29,613 cells) | part-final-7, make-signoff-28 |
| Partition utilization | 52% | 52.8% of the core (13,927 um2 of cells and macros) | part-final-6 |
| Outline | partition at most 28,100 um2, top at most 188,000 um2 | 27,806 um2 and 186,257 um2 | part-signoff-11, eco-signoff-2 |
| Channels between partitions | at most 12 um | 11.93 um | make-signoff-28 |
| Non-leaf clock wire on its layers | at least 85% | partition 89.1% on M5-M6, top 92.0% on M6-M7 | make-signoff-28 |
| Static IR drop | 0.5% partition, 2.0% top | 0.36% and 1.72% | part-signoff-10, eco-signoff-2 |
| Scan | full scan, 8 chains a partition, the top's own chains by clock | 12 chains at the top shift intact patterns in 3,060 cycles, chains 0-7 through the partitions | make-signoff-28 |
| 256-beam sweep | inside the shortest dump, 160 us at two lanes, scaling as 2/lanes | 279,647 cycles at one lane, 139,823.5 scaled to two | bench `workload`, eco-signoff-2 |
| Sizes at one beam lane | partition about 26,000 cells, top about 14,000 | 64,094 and 29,613 cells without taps and fill | part-final-7, top-eco1-12 |
| ECO 1 | no start cell moved, at most 300 cells added | 0 moved, 298 added, 106 removed | eco-signoff-2 |
| Coverage | 90% of lines and branches | top 98.7% and 97.6% on the patched RTL, partition 100% and 100% | eco-signoff-2, part-signoff-11 |
| Sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels, and with `--release` | part-release-3, eco-signoff-2, eco-release-1 |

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
  SLVT share, channels, floorplan). `SIGNOFF_ARGS=--record` renews runs/signoff.csv, and `SIGNOFF_ARGS=--release`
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
