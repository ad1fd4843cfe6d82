# Arnsberg-PCBF

Arnsberg-PCBF is the post-correlation beamformer of a 16-input radio-array correlator chip. It takes the filter
bank's channelized samples (32 channels, 500 MHz of band), corner-turns them into channel bursts, correlates every
pair of inputs, integrates the visibilities over a dump, and steers a grid of up to 256 beams through the frozen
visibilities to give a power spectrum for each beam. It is built on ASAP7 for 1.0 GHz at the slow corner (SS,
0.63 V, 100 C) with a long-life set-up, as an L-shaped top with four copies of one hardened partition.

![Final top](runs/pcbf_top-final.png)

The picture is the final top (run top-final-7 in runs/): the four partitions in a 2 x 2 array with 12 um
channels, the filter bank's notch in the north-east corner, the four corner-turn SRAMs beside it, and the hub's own
cells, with fill, in the foot. The final partition (part-final-4) is in runs/pcbf_part-final.png, the placed top
in runs/pcbf_top-place.png.

**Both levels are signed off** (records 23 and 24), both made by the flow of commit 7b82434, which the current flow equals.

- Partition (part-final-4): **SIGNOFF PASS** in part-signoff-6 and again in part-signoff-7, after its final stage
  ran again with the same result: 27 checks passed, among them slack (setup +6.3 ps, hold +3.8 ps), electrical,
  clocks, routing, drc, lvs, ir, gatesim, bench, rtl, equiv and mutants.
- Top (top-final-7): **SIGNOFF PASS** in top-signoff-7: 29 checks passed, among them slack (setup +7.2 ps at SS,
  hold +16.9 ps at FF), electrical (worst data pin 95.0 ps), clocks (port skew 32.1 ps), drc, lvs, routing, ir
  (1.72%), levels, rtl, gatesim, bench and mutants. The final stage now holds an ECO before the threshold swaps:
  hold repair with buffers, delay stages on `clk`'s port paths, and the five long wires past u_part1, where no
  buffer can stand, on 0.16 um M6; the swaps keep port skew within 40 ps.
- Own checks on the final databases all pass: flat timing at both corners (SS hold +6.4 ps), scan shift through
  all 12 chains, clock layers (85.9% at the top, 89.1% in the partition), SLVT share, channels and the four-state
  reset check.

Earlier layouts and their misses are in runs/ (records 11 to 24); signoff/pending is empty.

## RTL freeze

The RTL is frozen at commit cbc894c of 2026-12-21 ("Take the rst_n pin only into plain registers, and centre
data into plain hub registers"). From here on, an RTL change needs a reason from a report, a review finding or a
failing test, named in its commit.

## Targets

Measured figures name the run in runs/ that made them. Placement and tree figures are the flow's own, with
estimated wires, and rest on the SRAMs' typical-only views, so they are estimates.

| Target | Specification | Measured |
|---|---|---|
| `clk` at SS with the long-life derates | 1.0 GHz, setup uncertainty 30 ps | partition placed +17.5 ps (part-place-1c), final +6.3 ps in sign-off (part-signoff-6, -7); top placed +7.0 ps (top-place-3), final +7.2 ps in sign-off (top-signoff-7) |
| `s_axil_aclk` | 500 MHz, `clk` divided by two | delayed at its pin to the `clk` registers it crosses with: its registers at 510 to 515 ps, `clk`'s at 457 to 631 ps (top-cts-3); crossings pass (top-signoff-1) |
| Hold at FF fresh and SS aged | met, uncertainty 8 ps | partition passes in sign-off, worst +3.8 ps (part-signoff-7); top passes in sign-off, worst +16.9 ps at FF, +21.9 ps at SS (top-signoff-7) |
| Port budgets | stream in 400 ps, beam powers out 550 ps, AXI4-Lite 900 ps | in the SDC; `signoff run --early` passes sdc and constrained at both levels |
| Max transition | 60 ps clock, 100 ps data | partition: none over either limit (part-signoff-7); top: none over either limit, worst data pin 95.0 ps at SS, worst clock pin 47.3 ps at TT (top-signoff-7) |
| Partition size | about 26,000 cells | 53,447 placed (part-place-1c), 64,094 in the final layout without taps, at one beam lane (part-final-4) |
| Top's own size | about 14,000 cells | 17,987 placed (top-place-3), 28,654 in the final layout without taps and fill (top-final-7) |
| Beam lanes | 1 to 4, nearest 26,000 cells | 1: two lanes gave 66,152 placed cells (part-place-2) |
| 256-beam sweep | inside the shortest dump, 160 us at two lanes, scaling as 2/lanes | 279,647 cycles at one lane, 139,823.5 scaled to two lanes (bench `workload`) |
| SLVT share | at most 25% of cells | 14.9% of the final partition (part-final-4), 12.3% of the final top (top-final-7) |
| Partition utilization | 52% | 49.1% at placement (part-place-1c), 52.6% in the final layout (part-final-1) |
| Channels between partitions | at most 12 um | 11.93 um by scripts/channel_width.py on the final top (top-final-7) |
| Routing layers | partitions M1-M6, top M1-M7, M8-M9 for power | partition routed on M2-M6 with no overflow and no detailed-route violation (part-route-7); top routed on M2-M7 with no overflow and no violation, five long wires on 0.16 um M6 (top-final-7) |
| Non-leaf clock wire on its layers | at least 85% | partition 89.1% on M5-M6 (scripts/clock_layers.py on part-final-4); top 85.9% on M6-M7 (top-final-7) |
| Static IR drop | 0.5% partition, 2.0% top | partition 0.36% (part-signoff-7); top 1.72%, with the partitions' own power (top-signoff-7) |
| Scan | full scan, 8 chains a partition, the top's own chains by clock | partition final: 8 chains of 733 flops shift an intact, inverted pattern in 861 cycles (scripts/scan_shift.sh on part-final-4); final top: 12 chains in 3,060 cycles, every pattern intact, chains 0-7 of 2,932 flops through the four partitions (top-final-7) |
| Coverage | 90% of lines and branches | top 98.6% and 97.5%, partition 100% and 100%; in CI |
| Sign-off | SIGNOFF PASS at both levels | partition: SIGNOFF PASS, 27 checks passed (part-signoff-7); top: SIGNOFF PASS, 29 checks passed (top-signoff-7, record 24) |

## Verification

The self-checking testbench (tb/) drives the real sample stream and AXI4-Lite traffic into `pcbf_top` and checks
every beam power against a bit-exact reference model (tb/pcbf_model.sv), written from the specification. It has
eleven runs, one for each finding of the design review and a sustained workload that measures the sweep. All pass
on the RTL in about 29 s of simulation. The partitions are tested where they stand, by the top's bench.
Mutants: 28 of 30 caught at the top and 29 of 30 at the partition. Each survivor changes nothing that the ports
can show (for example a reset value that the first step after reset always overwrites). Line and branch coverage
is 98.6% and 97.5% at the top and 100% and 100% at the partition, and CI holds both to 90%.

## Layout of the repository

| Folder | What it holds |
|---|---|
| rtl/ | SystemVerilog, one module a file: `pcbf_top` and its units in rtl/top, `pcbf_part` in rtl/part, wrappers in rtl/lib |
| models/ | simulation models of the SRAM macros with their real ports and plain writes |
| tb/ | testbench and reference model |
| constraints/ | SDC for each level and mode, and the long-life derates |
| flow/ | the ORFS driver (flow/Makefile) and our own Tcl hooks: floorplan, pins, macros, power grid, scan, clock tree |
| scripts/ | own checks (floorplan, reset X propagation, SLVT share, channel width, scan shift, clock layers, flat timing) and generators |
| signoff/ | sign-off configurations, locked limits and the open items (signoff/pending) |
| doc/ | specification, interface, integration notes and the design review |
| runs/ | table of runs, run records and pictures |

## Use

Tools: the `signoff` command (the project's sign-off, required), OpenROAD-flow-scripts in `$FLOW_HOME` with the
ASAP7 platform, Yosys with its built-in slang front end, Verilator, Icarus Verilog and OpenROAD, all as installed on
the project's machines.

- `make ci` is the test command, run by `.ci/run`: the benches and coverage at both levels, the mutants, the partition's flow
  through placement with sign-off's early, macro and grid checks, the top's early check, and the own checks with
  their fault cases.
- `make flow-place` runs the partition through placement and the top's synthesis on the placed partition's views,
  as CI does. `make flow` runs both levels through the clock tree, routing and GDS, the top on the routed
  partition's views; `make -f flow/Makefile PART_VIEWS_FROM=cts pcbf_top-final` starts the top on the views of the
  partition's tree, as the runs of records 13 and 14 did. `make signoff` runs the whole sign-off and the own
  checks on the final databases, and `make views` writes the hand-off views under build/handoff/. Both have run
  as a whole on the layouts of record 24: `make signoff THREADS=7` in 62 min 41 s, exit 0, with SIGNOFF PASS at
  both levels (28 and 30 checks passed, the record check among them) and every own check passing.
- `make -f flow/Makefile pcbf_top-eco` repairs slew and timing on the routed top against the SPEF of its last
  sign-off run, into a variant of its own (not yet run to its end, record 18), and `make -f flow/Makefile
  pcbf_part-stacks` adds the partition's missing VDD via stacks to a copy of its routed database (record 19).
- build/ holds every result; link it to a folder under /var/cache on a machine of your own.
