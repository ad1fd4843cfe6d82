Partition with one beam lane, resized core
==========================================

``BEAM_LANES`` went from 2 to 1 after the first synthesis, so the partition was
synthesized again, its core sized afresh and the flow run through placement
with the denser power grid.

Synthesis
---------

.. code-block:: text

       50865 1.21E+04 pcbf_part
       12321 1.47E+03 pcbf_beam_lane$pcbf_part.g_beam_lane[0].u_beam_lane
        8149 1.02E+03 pcbf_steer_scale$pcbf_part.u_steer_scale
        4476  646.463 pcbf_vis_accum$pcbf_part.u_vis_accum
        2998  360.549 pcbf_xsel$pcbf_part.u_xsel
      Chip area for top module '\pcbf_part': 12057.123260

That is 50,856 cells besides the macros, 5,496 registers, 45 clock gates and
6,324 um2 of cells, with 22.1% SLVT.

Core
----

6,700 um2 of cells after the scan swap, about 1,100 um2 more from repair, the
bank inputs' hold buffers and the tree, and 5,852 um2 of banks and table give
13,650 um2. At the specification's 52% that is 26,250 um2, and the core is
162.9 x 162.0 um (26,384 um2), inside a die of 167.184 x 166.32 um. The height
is a whole number of rows that also puts the middle bank of the west edge on
the M4 track grid, and the width a whole number of sites and M5 tracks. The
south edge's access channels are 20.85 um wide.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Two lanes, dense grid
     - One lane
   * - Cells after synthesis
     - 64,232
     - 50,856
   * - Cells placed
     - 66,152
     - 52,415
   * - Registers, all scan, in 8 chains
     - 6,123
     - 5,496 (8 x 687)
   * - SS setup WNS (ps)
     - -21.4
     - +12.5
   * - SS setup TNS (ps)
     - -234
     - 0
   * - FF hold WNS before the tree (ps)
     - -10.6
     - -16.2
   * - Utilization (cells and macros over the core)
     - 48.5%
     - 48.4%
   * - SLVT share of placed cells
     - 14.1%
     - 16.5%

The worst setup path now ends in ``pcbf_steer_scale``: ``entry_auto`` selects
between the two tapers of an auto word in front of the 16 x 8 multiply by the
gain's low byte, and reaches 77 loads through three buffers (934.7 ps of
arrival, +12.5 ps). The beam lane's worst is now the product of *us* and the
low byte of *l* (+35.0 ps).

``rst_n`` reaches the synchronous resets of every register directly, with no
register at the pin, and is the worst input of several units: +30.8 ps into
``pcbf_beam_ctrl``, +32.4 ps into ``pcbf_vis_banks`` and +40.2 ps into
``pcbf_vis_accum`` against its 600 ps budget, before the tree adds latency.

Power grid and constraints
--------------------------

The power grid's IR estimate (run 04), repeated on this placement with 129 mW
in all at default activity, gave 2.89 mV on VDD and 3.30 mV on VSS (0.41%
and 0.47%), where the platform's pitches gave 11.4 mV (1.63%). Sign-off's early
run with the partition's port budgets passed lock, placement (taps), sdc,
constrained and exceptions on ``3_place.odb``, with 23,706 timed endpoints.

Sign-off's grid check on the same database found the cells that placement adds
with their supplies open:

.. code-block:: text

   OPEN  grid         6 of 7 items passed, 59 s
           fail pins: 9730 supply pins are on no net of their kind (global_connect ties cells that were added late): g_beam_lane[0].u_beam_lane/place14376/VDD, ...

The grid's ``global_connect`` runs before placement, and the repair and port
buffers come after it. The database keeps the connection rules, so the place
stage now applies them again after detailed placement
(``flow/scripts/supply_connect.tcl``). On the placement that followed, the
grid check found no open supply pin, timing and cell counts were unchanged, and
the early run passed as before:

.. code-block:: text

   FAIL  grid         7 of 8 items passed, 44 s
           fail pending/pins: nothing fails under the pending row pcbf_part:grid:pins: remove the row
   PASS  macros       11 of 11 items passed, 66 s

The one failure left is the pending row written for the open pins, which now
has nothing under it.

Views for the top
-----------------

``make -f flow/Makefile pcbf_part-views`` wrote ``pcbf_part.lef`` (167.184 x
166.32 um) and ``pcbf_part_slow.lib``, ``pcbf_part_typical.lib`` and
``pcbf_part_fast.lib`` beside the placed database, each Liberty in a session
with one corner. The clock is ideal before the tree, so the views carry no
insertion delay, and the clock pin still carries every register's clock pin
(1,246 fF in the slow view). Their times are estimates from placement wires and
the SRAMs' typical-only views. Each input pin is one port buffer's input, about
1.5 fF.

Unchecked: the clock tree, hold repair and routing, so the views' latencies,
the slack after the tree and routability on the dense grid are still open.
