Partition floorplan: core margin, bank grid and scan swap
=========================================================

The floorplan stage places the pins by interface at the north-east corner, the
eight banks along the west and south edges (three stacked on the west edge,
MY, and five on the south edge in R0/MY pairs round three shared access
channels), the steering table in the middle of the logic, and swaps every
register for its scan twin. Three faults turned up on the way.

Rails on the die's edge
-----------------------

With the core equal to the die, pdngen dropped the vias of the bottom rail in
each bank channel, which would have left those rail pieces unconnected:

.. code-block:: text

   [WARNING PDN-0195] Removing 535 via(s) between M1 and M2 at (28.3770 um, 0.0010 um) for VSS
   [WARNING PDN-0195] Removing 7 via(s) between M2 and M5 at (21.9000 um, 0.0010 um) for VSS

The core now sits 2.16 um inside the die on every side. The first try with
1.08 um fixed the rails, but ``place_macro`` moved the north-west bank up by
24 nm to put its pins on the M4 tracks, which took it out of the core
(upper edge 176.064 um against 176.040 um). 2.16 um is a whole number of rows
(0.27 um) and of M4 tracks (0.048 um), so every bank edge that meets the core's
edge is on the track grid, and no bank leaves the core.

Scan swap
---------

odb cannot swap DFFHQNx1 for SDFHx1, because their pins differ:

.. code-block:: text

   [WARNING ODB-0045] Failed(termSize) to swap: DFFHQNx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_L _1040_

``flow/scripts/scan_swap.tcl`` therefore recreates each register under its own
name as the SDFH of the same drive and flavour, with D, CLK and QN on their old
nets and SE on ``scan_en``. In both cells' Liberty, QN gives out the inverted
D (for SDFH with SE low), so the function is unchanged. It then fails on any register left without a scan twin, and checks
the test enable of every clock gate.

.. code-block:: text

   Scan: 6123 flops swapped, 46 clock gates on scan_en (0 rewired)

Result
------

These figures are for the two-lane partition. Run 06 has the core that followed
from one lane.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 174.528 x 179.28 um
   * - Core
     - 170.208 x 174.96 um (29,780 um2)
   * - Bank channels on the south edge
     - 23.30 um
   * - Rows after cutting round the macros (2 um)
     - 1,094, with 1,948 end caps and 1,380 taps
   * - Utilization after the swap
     - 47%

The tap rule (sign-off's early run) passes on the placed partition, so the
23 um channels, whose rows are 19 um long, keep their taps.
