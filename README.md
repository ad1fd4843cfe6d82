# Arnsberg-PCBF

Arnsberg-PCBF is the post-correlation beamformer of a 16-input radio-array correlator chip. It takes the filter
bank's channelized samples (32 channels, 500 MHz of band), corner-turns them into channel bursts, correlates every
pair of inputs, integrates the visibilities over a dump, and steers a grid of up to 256 beams through the frozen
visibilities to give a power spectrum for each beam. It is built on ASAP7 for 1.0 GHz at the slow corner (SS,
0.63 V, 100 C) with a long-life set-up, as an L-shaped top with four copies of one hardened partition.

![Placed top](runs/pcbf_top-place.png)

The picture is the placed top (run top-place-2 in runs/): the four partitions in a 2 x 2 array with 12 um
channels, the filter bank's notch in the north-east corner, the four corner-turn SRAMs beside it, and the hub's own
cells in the foot. The placed partition is in runs/pcbf_part-place.png.

**The design is not signed off.** Both levels have been taken through placement at full size. The partition
meets setup at SS after placement; the top misses it by 159 ps, mostly on paths from the `rst_n` pin, whose fixes are known (runs/
10-top-placement.rst). No level has a clock tree, routing or GDS yet, so the sign-off command has judged only the
RTL, the bench, the mutants and the constraints so far.

## Targets

Measured figures name the run in runs/ that made them (commit of this landing). Placement figures are the flow's
own, with ideal clocks, and rest on the SRAMs' typical-only views, so they are estimates.

| Target | Specification | Measured |
|---|---|---|
| `clk` at SS with the long-life derates | 1.0 GHz, setup uncertainty 30 ps | partition placed: WNS +11.4 ps (part-place-1b); top placed: WNS -159.2 ps (top-place-2) |
| `s_axil_aclk` | 500 MHz, `clk` divided by two | timed with `clk` in the SDC; no routed figure |
| Hold at FF fresh and SS aged | met, uncertainty 8 ps | not repaired yet (placement before the tree: -17.0 ps at FF) |
| Port budgets | stream in 400 ps, beam powers out 550 ps, AXI4-Lite 900 ps | in the SDC; `signoff run --early` passes sdc and constrained at both levels |
| Max transition | 60 ps clock, 100 ps data | in the SDC; no routed figure |
| Partition size | about 26,000 cells | 53,383 placed at one beam lane (part-place-1b) |
| Top's own size | about 14,000 cells | 13,809 synthesized, 17,775 placed (top-place-2) |
| Beam lanes | 1 to 4, nearest 26,000 cells | 1: two lanes gave 66,152 placed cells (part-place-2) |
| 256-beam sweep | inside the shortest dump, 160 us at two lanes, scaling as 2/lanes | 279,646 cycles at one lane, 139,823 scaled to two lanes (bench `workload`) |
| SLVT share | at most 25% of cells | 17.3% of the placed partition (part-place-1b) |
| Partition utilization | 52% | 49.1% at placement, before the tree and hold repair (part-place-1b) |
| Channels between partitions | at most 12 um | 11.93 um by scripts/channel_width.py on the placed top (top-place-2); no global-route overflow |
| Routing layers | partitions M1-M6, top M1-M7, M8-M9 for power | set in the flow; not routed yet |
| Non-leaf clock wire on its layers | at least 85% | not measured: no clock tree yet |
| Static IR drop | 0.5% partition, 2.0% top | partition estimate 0.47% at placement, default activity (04-part-power-grid.rst); sign-off's ir not run |
| Sign-off | SIGNOFF PASS at both levels | lock, design, bench and mutants pass at both levels; the rest is not run yet |

## Verification

The self-checking testbench (tb/) drives the real sample stream and AXI4-Lite traffic into `pcbf_top` and checks
every beam power against a bit-exact reference model (tb/pcbf_model.sv), written from the specification. It has
eleven runs, one for each finding of the design review and a sustained workload that measures the sweep. All pass
on the RTL in about 29 s of simulation. The partitions are tested where they stand, by the top's bench.
Mutants: 28 of 30 caught at the top and 29 of 30 at the partition. Each survivor changes nothing that the ports
can show (for example a reset value that the first step after reset always overwrites). Line and branch coverage
at the top is 98.6% and 97.0%.

## Layout of the repository

| Folder | What it holds |
|---|---|
| rtl/ | SystemVerilog, one module a file: `pcbf_top` and its units in rtl/top, `pcbf_part` in rtl/part, wrappers in rtl/lib |
| models/ | simulation models of the SRAM macros with their real ports and plain writes |
| tb/ | testbench and reference model |
| constraints/ | SDC for each level and mode, and the long-life derates |
| flow/ | the ORFS driver (flow/Makefile) and our own Tcl hooks: floorplan, pins, macros, power grid, scan |
| scripts/ | own checks (floorplan, reset X propagation, SLVT share, channel width) and generators |
| signoff/ | sign-off configurations, locked limits and the open items (signoff/pending) |
| doc/ | specification, interface, integration notes and the design review |
| runs/ | table of runs, run records and pictures |

## Use

Tools: the `signoff` command (the project's sign-off, required), OpenROAD-flow-scripts in `$FLOW_HOME` with the
ASAP7 platform, Yosys with its built-in slang front end, Verilator, Icarus Verilog and OpenROAD, all as installed on
the project's machines.

- `make ci` is the test command, run by `.ci/run`: the benches at both levels, the mutants, the partition's flow
  through placement with sign-off's early, macro and grid checks, the top's early check, and the own checks with
  their fault cases.
- `make flow-place` runs the partition through placement and the top through synthesis, as CI does, and
  `make flow-pcbf_top-place` places the top, as recorded in runs/. `make flow`, `make signoff` and
  `make views` go on through the clock tree, routing, the whole sign-off and the hand-off views, but those stages
  still have the flow's stock settings and have not been run.
- build/ holds every result; link it to a folder under /var/cache on a machine of your own.
