Top placement: centre regions, legalization, timing and the channels
====================================================================

These runs place the top's own cells around the four partitions, which the
top reads as their abstract and timing views. ``make -f flow/Makefile
pcbf_top-place`` runs synthesis with the partitions as black boxes (13,809
cells), the floorplan of record 09, global placement with three regions, the
scan chains 8 to 11, repair of slew and capacitance and legalization.
``pcbf_top-report`` then times the result in functional mode with the
long-life derates and ideal clocks, and routes it globally. Excerpts of the
last run's report are in ``10-top-placement.txt``, and its picture is
``pcbf_top-place.png``.

Regions
-------

The centre logic is found by name: the stage-2 broadcast bank
(``u_broadcast``), the adder of the four partials, the table write stage and
readback multiplexer, and the grant stage, together with the combinational
cells that drive nothing but them. The broadcast bank gets the spine either
side of the crossing, along the partitions' ``bc_`` pins. The rest gets the
vertical channel north and south of the crossing, along the ``cfg_`` and
``bp_`` pins. The input registers get a strip between the notch's south edge
and the SRAMs, across the notch's inner corner.

Four traps were met on the way:

* The global placer spreads a region's cells over the bounding box of its
  boxes and counts every placement blockage in full against the region, even
  one far outside it. With the notch's blockage in place, the placer's set-up
  read ``Utilization: -2.015 %`` for the centre region (39.754% without), and
  such a region had made global placement diverge (GPL-0307). The notch's
  blockage is now added after global placement, and until then its lack of
  rows keeps cells out. Soft blockages over the free channels were dropped for
  the same reason.
* Region edges off the row grid left cells in rows that the region only
  partly covers (DPL-0008). The edges are now snapped to rows and sites.
* With the regions covering the whole crossing, 53 cells of the centre's cones
  and repair buffers found no row within reach (DPL-0036, ``u_combine/wire16874``
  and others at about (185, 183)), because the detailed placer keeps every cell
  that is not a member out of a region. The crossing now belongs to no region, and the
  regions take in the combinational cells enclosed by their registers.
* A hub register (``u_cfg_bridge/hub_wr_strb[3]``) was left by global
  placement at (212.5, 151.1), over ``u_part1``, farther than the legalizer's
  default reach of 27 um from any row (DPL-0036). The reach is now 100 um.

Runs
----

Runs a to c came before the first full-size run of record 08 (top-place-1),
and run 2 followed it.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - SS WNS (ps)
     - SS TNS (ps)
     - FF hold (ps)
     - Overflow
     - Cells
   * - top-place-a
     - partition of 174.5 x 179.3 um, core equal to the die, density 0.55
     - -157.6
     - -7,013
     - -10.2
     - 36
     - 19,627
   * - top-place-b
     - core 2.16 um inside the die, density 0.45
     - -279.8
     - -9,304
     - -5.6
     - 0
     - 19,219
   * - top-place-c
     - partition of 167.2 x 166.3 um, its earlier timing views
     - -205.7
     - -12,073
     - -7.5
     - 0
     - 19,073
   * - top-place-c2
     - as c, ``rst_n`` pin moved under the notch's inner corner (not kept)
     - -147.5
     - -1,616
     - -7.2
     -
     - 18,971
   * - top-place-1
     - the partition's current timing views
     - -386.2
     - -40,133
     - +0.5
     -
     - 22,786
   * - top-place-2
     - smaller global placement steps
     - -159.2
     - -5,446
     - -10.1
     - 0
     - 17,775

Hold is not repaired before the tree. Cells are the top's own standard cells,
without taps.

In run 1, global placement diverged in its last iterations:

.. code-block:: text

      380 |   0.1931 |  1.820460e+05 |   +2.32% |  8.19e-06 |
      390 |   0.1024 |  3.493829e+05 |  +91.92% |  1.19e-05 |
      392 |   0.0969 |  4.114462e+05 |          |  1.33e-05 |

The hub's cells were strewn over the foot, repair added 5,351 buffers on long
wires (1,553 in run c), and the worst slack fell to -386 ps. A second run with
the same inputs on two threads diverged at the same iteration. With
``MAX_PLACE_STEP_COEF`` at 1.02 instead of 1.05, run 2 converged in 1,152
iterations at 1.67e5 um and repair added 1,078 buffers. A rerun from a clean
floorplan with the committed scripts gave the same figures.

Channels
--------

Run a left 36 gcells over capacity by one track each, all within 15 um of the
crossing. 24 of them were gcells without capacity at ``u_part1``'s pin corner,
whose abstract blocks M1 to M6 right to its edge. With the lower density and
the core's margin, runs b, c and 2 routed with no overflow on any layer. In run 2 (review finding R9), the
nets whose guides cross the spine between the crossing and the hub, and the
vertical channel south of the crossing, are:

.. list-table::
   :header-rows: 1

   * - Cut
     - Nets across
     - Tracks
   * - spine at x = 223.1, 264.9, 306.7 um (M2, M4, M6)
     - 170, 196, 202
     - 744
   * - vertical channel at y = 42.1, 84.2, 126.4 um (M3, M5, M7)
     - 207, 203, 252
     - 768

Timing
------

The clocks are ideal. The 77 failing endpoints of run 2 start at three
points.

.. list-table::
   :header-rows: 1

   * - Start
     - Endpoints
     - Worst (ps)
     - Cause
   * - ``rst_n`` pin
     - 58
     - -159.2
     - The raw ``rst_n`` reaches the AXI4-Lite slave (``core_in_reset``), the
       ingest's valid register at the notch and the output register in the
       foot. The plan puts its pin at the mouth of the vertical channel, 200
       to 400 um away, and the input delay leaves 450 ps.
   * - ``u_combine/total_valid``
     - 18
     - -16.9
     - The hub's ``item_sum`` registers capture the centre's sum under an
       enable that the hub derives from ``total_valid``. Placement puts the
       registers in the vertical channel, so the enable runs from the centre
       to the hub and back.
   * - ``u_combine/power``
     - 1
     - -37.8
     - The last register of chain 9, in the foot, drives ``scan_out[9]`` at
       the channel's mouth against the functional mode's 500 ps.

In run c the table read had the same shape as the sum: the 32 gates that
load ``table_read_data`` from ``centre_read_data`` under the hub's read state
sat in the vertical channel, 32 endpoints to -205 ps.

Run c2 shows what the pin would change: with ``rst_n`` on the south edge
below the notch's inner corner, no ``rst_n`` path fails and the total falls
from -12,073 to -1,616 ps. The pin stays where the plan has it until that is
decided. Registering the centre's answers in plain registers on arrival in
the hub would take the remaining paths off the long wires.

Checks on the placed database of run 2:

.. code-block:: text

   check_floorplan: PASS
   channel_width: PASS
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.
   PASS  placement    2 of 2 items passed, 11 s
   PASS  constrained  19 of 19 items passed, 72 s
   PASS  sdc          23 of 23 items passed, 73 s
   SIGNOFF PARTIAL pcbf_top (not signed off): 5 passed; ...

The last three lines are ``signoff run signoff/pcbf_top.toml --early`` on the
placed database, which judges the taps of all 17,787 cells on rows.

Not checked: hold after the tree, timing with the partitions' final views,
the shift mode, and detailed routing.
