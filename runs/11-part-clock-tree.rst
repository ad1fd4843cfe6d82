Partition clock tree
====================

These runs build the partition's clock tree on the placed database (run
part-place-1c: run part-place-1b's RTL, resynthesized with the new budget of
``rst_n``). Each probe runs the flow's tree step with the project's hooks and
then times the result with the constraints read again, before any repair.
Figures are the flow's, with estimated wires, at both corners in one session.

Probes
------

.. list-table::
   :header-rows: 1

   * - Probe
     - Change
     - Latency (ps)
     - Setup WNS (ps)
     - Failing endpoints
   * - cts-p1
     - the tree builder on ``clk`` (BUFx12, clusters of 20 within 30 um),
       SRAM clock pins taken off and hung on the nearest leaf afterwards
     - 186 to 514
     - -261.4
     - 4,874 setup
   * - cts-p2
     - the three gates of 557 to 833 registers and the eight bank gates
       split into 101 clones of at most 32 registers each
     - 166 to 449
     - -625.4
     - not counted
   * - cts-p3
     - ``rst_n`` budget of 200 ps instead of 600 ps
     - as p2
     - -225.4
     - 115 setup
   * - cts-a to cts-d
     - buffers x4, x8 and x12; ``-balance_levels``; clusters of 10 within
       20 um
     - 170 to 456
     - -287 to -291
     - 2,252 to 2,368 hold below 0
   * - cts-e
     - clock paths with the unaged late derate in the flow, SRAMs hung one
       level above their nearest leaf
     - as p2
     - -270.2
     - 1,742 hold below 0, 2,592 below 10
   * - cts-f
     - clock gates taken off the tree too, and each driving its registers
       directly (not kept)
     - 144 to 532
     - -458.7
     - 4,186 hold below 0
   * - cts-g
     - clock gates kept on the tree, then hung one level above the nearest
       leaf of the free registers (not kept)
     - 191 to 640
     - -281.2
     - 2,811 hold below 0

In cts-p1 every failing path of the first five ended at a clock gate's
enable, from ``rst_n`` or ``scan_en``. A gate is a sink of the tree like a
register, so the tree builder clocks it early by the depth of the subtree
behind it, and its enable loses that much of the cycle:

.. code-block:: text

     359.9 ^ u_vis_accum/sum_address[1]$_DFF_P_/CLK   (reference of the port budgets)
     959.9 v input external delay                      (600 ps)
    1255.3 v g_beam_lane[0].u_beam_lane/_23884_/Y (AND4x1_ASAP7_75t_SL)
    1342.6 ^ .../u_lane_gate/u_icg_clone13/ENA (ICGx2_ASAP7_75t_L)
    1218.0 ^ .../u_lane_gate/u_icg_clone13/CLK          (capture, 142 ps before the registers)
    -225.4   slack (cts-p3, with the 200 ps budget and an unrepaired net of 32 enables)

The repair of cts-p1 stalled at -146.5 ps after 1,240 iterations and was
stopped. Three changes came of these probes:

* The top delivers ``rst_n`` to the partitions within 200 ps from a copy of
  its reset register at the array centre, since the reset also opens every
  clock gate (the specification's partition boundary and the integration
  notes).
* Large clock gates are split into clones near their registers
  (``flow/scripts/clock_gate_split.tcl``), so no gate sits at the root of a
  deep subtree. The enable nets are then buffered by repair.
* In the flow's session both corners carry the aged late derate, so hold
  repair at the fast corner padded every short path for ageing that sign-off
  does not apply there. Clock paths take the unaged 1.05 in the flow
  (``flow/scripts/cts_repair.tcl``), and the setup margin of 15 ps covers what
  that leaves out at the slow corner.

Probes cts-a to cts-d left the skew at 263 to 286 ps. The spread is between
the free registers' tree and the branches behind clock gates, which the tree
builder balances only coarsely: the bank gates' registers were clocked 120 ps
before the bank's SRAM. Neither taking the gates off the tree (cts-f) nor
moving them after it was built (cts-g) narrowed it, so the stock tree of
cts-e stands, and hold repair pays for the spread.

Run part-cts-1
--------------

The first full step with repair (cts-p3 with a hold margin of 15 ps and the
aged derate on clock paths) inserted 11,537 hold buffers and stopped at the
resizer's ceiling of 20% of the instances (RSZ-0060), with 4,518 endpoints
below the margin at the start.

Run part-cts-2
--------------

cts-e with repair: a setup margin of 15 ps, a hold margin of 10 ps and a
buffer ceiling of 30%. ``make -f flow/Makefile pcbf_part-cts``, 7.9 minutes
at 6 threads:

.. code-block:: text

   before repair   setup -269.8 ps   hold -131.5 ps
   setup repair    48 resized, 32 buffers            final   +15.1 ps
   hold repair     2,675 endpoints, 7,976 buffers (+4.4% area)   final +10.0 ps
   after repair    setup +14.96 ps   hold +9.68 ps   TNS 0
