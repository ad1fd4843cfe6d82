Partition placement: chains, port buffers and the long paths
============================================================

These runs placed the partition with two beam lanes (64,241 cells from
synthesis) on the 170.2 x 175.0 um core. ``make -f flow/Makefile
pcbf_part-place`` runs the flow's timing-driven global placement, stitches the
scan chains on the result, moves the port buffers to their pins, repairs slew
and capacitance and legalizes. ``pcbf_part-report`` then times the placed
database in functional mode with the long-life derates and ideal clocks.

Chains
------

The first run stopped in the stitching hook on a Tcl error (a bracket too
many), after nine minutes of global placement:

.. code-block:: text

   Error: global_place.tcl, 78 invalid character "]"
   in expression "...t] getMaster] getName]]"

The script was then tried in a session of its own on a quick initial placement
of the same database, before the flow ran again. The chains split the scan
flops by angle round the chain pins at the north-east corner into eight wedges
of equal count, and each runs out through one half of its wedge and back
through the other:

.. code-block:: text

   Scan chain 0 on clk: 765 flops
   ...
   Scan chain 7 on clk: 766 flops

Port buffers
------------

The second run left the outputs of the table readback over the slew limit:

.. code-block:: text

   cfg_rd_data[29]                       100.00  152.87  -52.87 (VIOLATED)
   cfg_rd_data[7]                        100.00  150.12  -50.12 (VIOLATED)

Global placement had pulled each port's buffer towards the logic behind it, 87
um from the pin for ``cfg_rd_data[29]``, and repair left the wire between
buffer and pin alone. ``flow/scripts/port_buffers.tcl`` now moves every port
buffer to its pin before repair, which then buffers the wire on the inside,
where it is timed. It also leaves the top one buffer input as the load of each
input pin. In the third run 269 buffers moved, and the worst slew left was
0.7 ps over the limit on an inner net.

Timing and size
---------------

.. list-table::
   :header-rows: 1

   * - Run
     - SS setup WNS (ps)
     - SS setup TNS (ps)
     - FF hold WNS (ps)
     - Cells placed
     - Utilization
     - SLVT
   * - 2, platform grid
     - -22.8
     - -152
     - -11.9
     - 66,159
     - 48.5%
     - 14.1%
   * - 3, port buffers at pins
     - -22.3
     - -183
     - -11.7
     - 66,181
     - 48.5%
     - 14.1%
   * - 4, dense grid
     - -21.4
     - -234
     - -10.6
     - 66,152
     - 48.5%
     - 14.1%

Hold is not repaired before the tree, and the clocks are ideal. Utilization
counts cells and macros over the core, without taps.

The worst paths all lie in the beam lane, and each is a multiply or a wide sum
in one stage, at 945 to 963 ps of arrival against 942 ps required:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Slack (ps)
   * - ``u_steer_scale/scaled_u``
     - ``u_beam_lane/l_high``, the product of *us* and the high byte of *l*
     - -21.4
   * - ``u_beam_lane/a_part``
     - ``u_beam_lane/product_a``, the sum of the four partial products of A x ka
     - -17.1
   * - ``u_steer_scale/scaled_v``
     - ``u_beam_lane/m_low``, the product of *vs* and the low byte of *m*
     - -12.5
   * - ``u_beam_lane/weight_b``
     - ``u_beam_lane/b_part``, a partial product of B x kb
     - -10.8

The table's write data misses the register file's hold by 10.6 ps at FF,
which hold repair after the tree takes up.
