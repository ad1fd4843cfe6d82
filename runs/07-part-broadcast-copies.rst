Partition with the broadcast copies kept apart
==============================================

The plan answers the fan-out of the strap-selected multiplexers by registering
the broadcast in four copies at the partition's pins, one for each lane group.
The placement report of run 06 showed that synthesis had merged the four
copies of ``bc_data`` into one register of 128 flops, and repair had then
buffered its fan-out with 384 buffers. The copies were written in one loop of
one module, so Yosys's register merge saw four equal registers.

Each copy is now an instance of a module of its own (``pcbf_bc_copy``). The
flow keeps the hierarchy down to the smallest module, so the merge no longer
reaches across the copies. The bench passed unchanged on the new RTL.

``make -f flow/Makefile pcbf_part-place pcbf_part-views`` then
``pcbf_part-report``, at one lane, 18.7 minutes at 6 threads:

.. code-block:: text

   slow  max worst slack 11.4 ps, total negative 0 ps
   slow  min worst slack -8.1 ps, total negative -35 ps
   fast  min worst slack -17.0 ps, total negative -5161 ps
   Cells 53383 (registers 5864, clock gates 45), SLVT 17.3%
   Cell area 7099 um2, macros 5852 um2, core 26384 um2, utilization 49.1%

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06
     - This run
   * - Registers
     - 5,496
     - 5,864
   * - Cells placed
     - 52,415
     - 53,383
   * - SS setup WNS (ps)
     - +12.5
     - +11.4
   * - Utilization
     - 48.4%
     - 49.1%

Hold is not repaired before the clock tree, and the clocks are ideal, so the
hold figures only show what the tree stage must repair. The worst fast-corner
hold path is the steering table's write data into the register file, whose
typical-only view asks 50 ps of hold.
