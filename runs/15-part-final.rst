Partition final layout
======================

Run part-final-1 takes run part-route-1 through fill, the final report with
extracted parasitics (OpenRCX) and the GDS merge: ``make -f flow/Makefile
pcbf_part-final``, 7.3 minutes at 6 threads. Excerpts of the flow's final
report are in ``15-part-final.txt``, and the layout is in
``pcbf_part-final.png``. These are the flow's figures, with both corners in
one session and the flow's unaged clock derate (record 11); sign-off's own
figures come from its run on this GDS.

.. list-table::
   :header-rows: 1

   * - Figure
     - part-final-1
   * - Setup WNS, TNS (ps)
     - +31.5, 0
   * - Hold WNS, TNS (ps)
     - +2.9, 0
   * - Clock skew, setup and hold (ps)
     - 191.3 and 176.7
   * - Max slew violations
     - 29, the worst 193.6 ps against 100 ps
   * - Standard cells, with taps and ties
     - 66,319 (13,842 repair buffers, 675 clock buffers)
   * - Cells without taps and fill
     - 63,127, 7,943 um2
   * - Utilization, cells and macros in the core
     - 53% (13,888 of 26,384 um2)
   * - Detailed-route violations
     - 0

The slew misses are on the clock: the input pins of leaf buffers and the
clock pins of the SRAMs, whose nets are the ones one level above a leaf,
where ``cts_repair.tcl`` hung the SRAMs. Each SRAM added its pin and up to
30 um of wire to a net that the tree builder had sized for its buffers alone,
and the flow repairs no clock net after the tree. The fix is a buffer of its
own for each SRAM on that level, placed beside its clock pin. The clock
limit of the specification is 60 ps, so more clock pins than these 29 may
miss it in sign-off.
