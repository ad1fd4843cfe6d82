Top placement: first full-size run
==================================

The top was placed at full size on the L-shaped floorplan: a die of about
540 x 345 um (186,257 um2), the filter bank's notch in the north-east corner as
a placement and routing blockage, the four placed partitions (167.2 x 166.3 um
each, from run 07's views) in a 2 x 2 array with 12 um channels, the four
corner-turn SRAMs beside the notch's inner corner, and the hub's own cells in
the foot below the notch. The picture is ``runs/pcbf_top-place.png``.

The report was read from ``3_place.odb`` with ``flow/pcbf_top/report.tcl``
(SS with the long-life derates, ideal clocks, the partitions by their
placement views):

.. code-block:: text

   slow  max worst slack -386.2 ps, total negative -40133 ps
   slow  min worst slack 12.3 ps, total negative 0 ps
   fast  min worst slack 0.5 ps, total negative 0 ps
   Cells 22786 (registers 3083), SLVT 19.0%
   Cell area 3023 um2 in 41322 um2 of rows, 7.3%

Setup misses by far more than the 50 ps that the issue of this stage allows,
and two groups of paths account for it.

``rst_n`` into the AXI4-Lite slave (-386 ps)
---------------------------------------------

.. code-block:: text

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_axil_slave/target[2]$_DFF_P_ (clocked by axil_clk)
      500.0 1500.0 v input external delay
      155.8 1714.5 v place14962/Y (BUFx24_ASAP7_75t_L)
      ...
            2296.9   data arrival time
            1910.7   data required time
            -386.2   slack (VIOLATED)

The slave holds table accesses off by the ``rst_n`` pin since the last RTL
change, so the pin, with its 500 ps input budget, runs from the mouth of the
vertical channel across the foot into the slave's request decode within one
``clk`` period. The fix is in the RTL: only the slave's ready registers may
see the pin, and the request fields must load without it, or the pin must be
registered first and the waiting time of a table access after ``rst_n``
stated one ``s_axil_aclk`` cycle longer.

The combine's sum from the centre into the hub (-312 ps)
--------------------------------------------------------

.. code-block:: text

   Startpoint: u_combine/total_valid$_SDFF_PN0_
   Endpoint: u_combine/_6493_
      ... 24 buffers, 842 ps of wire from the array centre to the foot ...
            1245.3   data arrival time
             933.4   data required time
            -311.8   slack (VIOLATED)

The four partials are added at the centre, and the sum's valid flag then
drives the scaling and packing logic in the hub directly. The plan wants every
long wire to run from register to register, with the far register placed by
query, so ``pcbf_combine`` needs a register stage at the hub's end of this
path.

Not reached in this run: hold repair, the clock tree, and the global route's
channel usage (the report's global route was still removing overflow when the
figures above were taken).
