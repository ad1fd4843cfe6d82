A clean build: make signoff from an empty build folder
======================================================

A fresh clone of the repository, with build/ linked to an empty folder, built both levels and ran
the whole sign-off. The partition's stages were started at commit a0e6034 with ``make -f
flow/Makefile pcbf_part-final``, and ``make signoff THREADS=6 SIGNOFF_ARGS=--record`` then ran at
commit 21d7fdd in the same clone. No file that the partition's stages read differs between the two
commits (``git diff --stat a0e6034 21d7fdd`` over rtl/, the partition's constraints and
flow/pcbf_part/, flow/scripts/ and designs/ is empty), so every stage's digest is that of 21d7fdd.
The top was built for the first time on the derated partition views of record 25.

Digests
-------

Each stage's digest names the files it reads. We checked every hook script that ORFS sources, and
every script that those source in turn, against the stage lists of ``flow/Makefile`` and
``flow/pcbf_top/run.mk``, and found none missing. ``vt_swap.tcl`` sources ``clock_arrival.tcl``
only at the top, whose final stage lists it. The digests leave out what lies outside the repository:
the ORFS platform, the tools and ``/opt/signoff/sdc.tcl``, which the SDCs source.

The partition rebuilt from empty equals the cached part-final-4. Its synthesized netlist, placed
database, final netlist and DEF are the same byte for byte, and its SPEF differs only in the date
line. Its sign-off figures are those of runs/signoff.csv, which ``--record`` left unchanged.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesis
     - Floorplan
     - Placement
     - Clock tree
     - Routing
     - Final
     - Whole (min)
   * - ``pcbf_part`` (6 threads, routing 10)
     - 2.0
     - 0.9
     - 6.2
     - 3.8
     - 33.9
     - 7.5
     - 54.2
   * - ``pcbf_top`` (4 threads, routing and final 8)
     - 0.8
     - 1.1
     - 7.6
     - 3.4
     - 66.4
     - 18.5
     - 97.8

The top's final stage is that of the second run below. The partition's views took 3 minutes, its
sign-off 25.5 minutes beside the top's flow, and the top's sign-off 17 minutes in the first run,
whose drc and lvs stopped at once, and 41 minutes in the second.

First run (top-final-8, top-signoff-8)
--------------------------------------

The partition's sign-off (part-signoff-8) passed: SIGNOFF PASS, 28 checks, among them the outline
goal (27,806 um2 against at most 28,100). A release run on the same layout (part-release-1,
``signoff run --release``) passed too, with 29 checks, the record check among them.

The top's flow closed at global route with no overflow (setup +3.3 ps on its own timing) and its
detailed routing with 0 violations, but the GDS merge of its final stage failed. ``make signoff``
had run the partition's sign-off and the top's flow under one ``make -j 2``, whose job server
reached ORFS, so ORFS's GDS step ran before the DEF that it reads was written:

.. code-block:: text

   ERROR: RuntimeError: Unable to open file: .../pcbf_top/base//6_final.def (errno=2) in Layout.read
   make[4]: *** [/opt/orfs/flow/Makefile:681: do-gds-merged] Error 1

The top's sign-off then ran on a layout without GDS: SIGNOFF FAIL, 26 checks passed, drc and lvs
stopped on the missing file, and slack failed at SS:

.. code-block:: text

   fail setup/func/SS: -0.014531 ns (at least 0), m_axis_tready to u_out_stream/m_axis_tdata[42]$_DFFE_PP_/D;
        50 of 7734 endpoints miss, by 0.2858 ns in all

Hold passed (+14.4 ps at SS, +14.0 ps at FF), as did clocks (port skew 48.5 ps), electrical, ir
(1.72%), levels and the outline goal (186,257 um2 against at most 188,000). The final stage's
threshold swaps had left +5.4 ps on the flow's own timing. The final stage times the port budgets
from the reference registers that ``write_sdc`` froze after the tree
(``u_out_stream/m_axis_tdata[0]`` for ``clk``), while sign-off chose
``u_ingest/input_data[113]`` at SS on the finished layout, and the paths from ``m_axis_tready``
read 19.9 ps worse there.

The top's non-leaf clock wire lay 83.3% on M6-M7 (``scripts/clock_layers.py``), under the 85% of the
specification. Of the 642.7 um off those layers, 311.6 um are pieces of up to 2 um at pins and vias,
and the longer runs lie on the clock split buffers' nets (``clock_split_33_net`` 51.3 um,
``clock_split_18_net`` 39.3 um) and on one trunk net of repair's wire buffers (26.5 um).

Changes
-------

* ``make signoff`` starts the partition's sign-off from the shell beside the top's flow, so that no
  make job server reaches ORFS.
* The top's threshold swaps aim 25 ps over setup (``VT_SWAP_SETUP_TARGET``), 20 ps more than
  before, for the difference between the flow's and sign-off's reference registers. This is a
  margin, not a fix at the cause: the final stage still times from the registers that the SDC
  froze after the tree.

Second run (top-final-9, top-signoff-9)
---------------------------------------

``make signoff THREADS=6 SIGNOFF_ARGS=--record`` ran again in the same clone at commit 98c7881. Only
the top's final stage ran again, since only its digest had changed, and the partition's sign-off
ran again beside it (part-signoff-9, SIGNOFF PASS, 28 checks, the same figures). The whole took
about 90 minutes: the final stage 18.5 minutes, the top's sign-off 41 minutes, the own checks the
rest.

The threshold swaps moved 221 cells to SLVT (19 in the first run) and stopped at +9.3 ps on the
flow's timing, with no LVT cell left on the paths short of 25 ps:

.. code-block:: text

   vt_swap: round 1, 205 swapped, 0 undone for hold: setup 9.3 ps, hold 12.0 ps slow, 5.1 ps fast
   vt_swap: round 3: no LVT cell left on the failing paths
   vt_swap: port skew at the end 48.8 ps

Sign-off: SIGNOFF FAIL, 28 checks passed, drc and lvs among them. Only slack failed:

.. code-block:: text

   fail setup/func/SS: -0.010623 ns (at least 0), scan_in[0] to u_part0/scan_in[0];
        3 of 7734 endpoints miss, by 0.01939 ns in all

The paths from ``m_axis_tready`` now pass. The three misses run from the top's ``scan_in``
ports along the spine into u_part0's chain inputs, against the view's setup constraint of 89.2 ps
at SS, and count from the same reference register, which lies later in sign-off than in the flow.
The row stands in signoff/pending.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-7 (record 24)
     - top-signoff-9 (clean build, derated views)
   * - Setup at SS (ps)
     - +7.2
     - -10.6
   * - Hold at SS, FF (ps)
     - +21.9, +16.9
     - +14.4, +12.3
   * - Port skew (ps)
     - 32.1
     - 48.5
   * - Clock pin slew at TT (ps)
     - 47.3
     - 56.0
   * - IR drop
     - 1.72%
     - 1.72%
   * - Cells, cell area (um2)
     - 28,654, 3,447.1
     - 29,409, 3,503.5
   * - Die (um2)
     - 186,257
     - 186,257
   * - SLVT share
     - 12.3%
     - 12.7%
   * - Non-leaf clock wire on M6-M7
     - 85.9%
     - 83.3%

The top's figures move because it was built on the new views, not because a digest missed an input:
the partition, whose inputs did not change, came out the same byte for byte.

Flat timing of top-final-9 with part-final-5 fails at SS on the same path, at -3.6 ps, and passes
hold (+9.1 ps at SS, +3.8 ps at FF, both inside the partition) and FF setup. Against it, the views
are never optimistic: ``scripts/view_vs_flat.py`` passes at both corners, the views reading between
2.3 and 9.8 ps worse than flat at the pins where they come closest, and the hold from every group of
input ports is the same on both (``scan_in`` 39.1 ps at SS). The flat miss stands in
signoff/pending too.

Own checks on the final databases: floorplan at both levels, SLVT share, channels, the four-state
reset check from unknown and from ones, scan shift through the partition's 8 chains and the top's 12
chains, and the partition's clock layers (89.1%) pass. The top's clock layers fail at 83.3%, with
the breakdown above, and stand in signoff/pending.

runs/signoff.csv holds the figures of part-signoff-9 and top-signoff-9 (``--record``). The commit
after 98c7881 corrects the comment above ``VT_SWAP_SETUP_TARGET`` in ``flow/pcbf_top/final.mk`` and
nothing else in the flow, so a build from it runs the top's final stage again with the same
settings.

Hand-over package
-----------------

``make views`` then ran in the same clone on top-final-9 and part-final-5. The top's views passed
``top_view_checks.py`` at all three corners (442 setup and 442 hold constraints, 240 latest and 240
earliest clock-to-output arcs each), the new abstract passed the chip-level trial in the notch
(0 routing violations, both nets joined), and the SDCs for integration were written. The last
step, ``check_package.sh``, timed the package alone in plain OpenSTA and gave sign-off's figures,
so it failed on the same setup miss:

.. code-block:: text

   mode   corner setup (ps)  hold (ps)
   func   slow        -10.6       14.4
   func   fast        209.2       12.3
   shift  slow       6200.3       14.4
   shift  fast       6570.0       12.3
   check_package: FAIL, func at slow: setup slack -10.6

``make fault-handoff`` on that package showed each hand-over check failing on its fault case: the
covered notch (``u_relay overlaps u_pcbf_top``), a top view's constraint moved by 5 ps, and, after
a quoting fault of its make target was mended, a package without its SPEF.
