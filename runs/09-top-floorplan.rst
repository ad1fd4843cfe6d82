Top floorplan and power grid
============================

The top's floorplan is derived from the size of the partition's abstract each
time the flow runs, so it follows the partition as it changes. With the
current abstract of 167.184 x 166.32 um, ``make -f flow/Makefile
pcbf_top-place`` gives:

.. list-table::
   :header-rows: 1

   * - Item
     - Value (um)
   * - Die
     - 533.520 x 349.110 (1.53 : 1), core 2.16 inside it
   * - Notch (filter bank)
     - (373.464, 226.800) to the die's corner, 160.056 x 122.310, 30.0% x 35.0%
   * - ``u_part0`` R0, ``u_part1`` MY
     - (2.160, 2.160), (181.272, 2.160)
   * - ``u_part2`` MX, ``u_part3`` R180
     - (2.160, 180.408), (181.272, 180.408)
   * - Spine and vertical channel
     - 11.928 each
   * - Hub column, west of the notch
     - 25.008 wide, from the array's east edge at 348.456
   * - Corner-turn SRAMs
     - x 356.428 to 457.308, y 130.800 to 214.800, two pairs MY and R0
       facing a 14 um channel each, tops 12 below the notch
   * - ``s_axis_*`` pins
     - notch west edge y 226.6 to 240.5 (M4), notch south edge x 373.3 to
       387.2 (M5)
   * - ``clk``, ``rst_n``, ``scan_*`` pins
     - south edge x 171.4 to 178.9, the mouth of the vertical channel
   * - ``m_axis_*`` and ``s_axil_*`` pins
     - south edge x 358.4 to 398.2 and 408.8 to 475.0

``scripts/check_floorplan.py`` and ``scripts/channel_width.py`` pass on the
placed database (channel_width_um 11.93).

Rails under the notch and on the die's edge
-------------------------------------------

The first floorplans had the core equal to the die. ``check_power_grid`` then
found cells whose rails reach no strap:

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance TAP_TAPCELL_ROW_0_east_2_8262/VSS at location (387.990um, 0.000um).
   [WARNING PSM-0039] Unconnected instance u_axil_slave/_888__9/VSS at location (455.247um, 0.000um).

pdngen had dropped the vias of the bottom rail, which lies on the die's edge
(PDN-0195, "Removing 7 via(s) between M2 and M5 at (302.7000 um, 0.0010
um)"), and 11 instances of the foot's lowest row had no VSS. The same
happened to the row just below the notch, whose upper rail lies half inside the
notch's obstructions. The core now keeps 2.16 um inside the die, the array
with it, and rows under the notch end at its west edge. The pins at the
channel's mouth then lie in that margin and no longer cut the channel's M5
straps either. On the placed database:

.. code-block:: text

   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

Grid
----

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps (um)
     - Where
   * - M1, M2
     - rails, 0.018
     - rows
   * - M5
     - 0.12, VDD and VSS pairs every 5.4
     - core
   * - M6
     - 0.288, pairs every 5.4
     - core, cut at the partitions
   * - M7
     - 0.544, one of each rail every 10.8
     - core, over the partitions too, joined to their M6 pins
   * - M8, M9
     - 1.6, one of each rail every 8, VDD at 16 + 8k from the die's origin
     - core outside the notch, M9 as the supply pins

pdngen's default arrays were measured in a session of their own: V6 cuts 34 nm
apart, V7 46 nm and V8 57 nm, against 45 nm for V6 and V7 and 57 nm for V8 in
the kit's deck. With the cut pitches in ``pdn.tcl`` the arrays are:

.. code-block:: text

   via6_7_544_288_4_7_78_78 cut V6 32x32 spacing 46x46 rows 4 cols 7
   via7_8_544_1600_21_7_78_78 cut V7 32x32 spacing 46x46 rows 21 cols 7
   via8_9_1600_1600_14_14_114_114 cut V8 40x40 spacing 74x74 rows 14 cols 14

No strap enters the notch: the routing obstructions on every layer keep
pdngen out of it, which a count of the supply shapes inside it confirmed (0).

Bumps
-----

``make -f flow/Makefile pcbf_top-bumps`` writes the feed points for the
sign-off configuration from the floorplan: 105 VDD bumps and 92 VSS bumps on
their 40 um grids, with 6 points each on the two straps of their rail under
the 16 um pad (630 and 552 points).

Not checked yet: static IR drop (sign-off's ``ir`` needs the routed design and
its power), and the kit's DRC on the grid, in particular the V8 pitch.
