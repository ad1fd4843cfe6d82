Top clock tree: first trials
============================

The top was placed again (run top-place-4) on the partition's views of its
clock tree (``make -f flow/Makefile PART_VIEWS_FROM=cts pcbf_top-cts``),
whose clock tree arcs give the partition's insertion delay: 318 to 468 ps at
SS and 203 to 321 ps at FF. The tree step then ran with the hooks of the
partition's run part-cts-2: large clock gates split (the output stream's 16
gates of 68 registers into 64 of 17), the corner turn's SRAMs hung above their
nearest leaf, the constraints read again and repair. Figures are the flow's,
with estimated wires, before repair unless a line says otherwise.

Run top-cts-1
-------------

The tree builder took the partitions as macros with the insertion delay of
their views, and balanced them against the top's registers with 105 delay
buffers, in chains of up to 15 BUFx12 on the trunk of each side:

.. code-block:: text

   clk       2,928 register pins   806 to 1,280 ps, median 921 ps
   axil_clk    298 register pins   125 to 134 ps, median 128 ps
   u_part0/clk to u_part3/clk       395 to 402 ps (a partition's registers some 320 to 470 ps later)
   setup WNS -707.7 ps (rst_n to the AXI4-Lite slave's copy of the reset, on axil_clk)
   hold WNS -736.2 ps (axil_clk registers to clk registers of the working copy)

Repair took setup to -568.9 ps and then stopped in hold repair at the buffer
ceiling (RSZ-0060) with hold at -632.9 ps. The stage failed and saved
nothing.

Probe top-cts-p2
----------------

The same with ``-no_insertion_delay``, so that the partitions count as plain
sinks:

.. code-block:: text

   clk       379 to 641 ps, median 501 ps
   axil_clk  125 to 134 ps, median 128 ps
   u_part0/clk to u_part3/clk       476 to 502 ps
   setup WNS -413.1 ps, hold WNS -294.4 ps

Findings
--------

* The two clocks' trees are built apart and not balanced: the AXI4-Lite
  registers are clocked 370 to 790 ps before the core's, and every crossing
  between them fails one way or the other.
* The stock tree reaches the top's own registers over 260 to 470 ps of
  spread, from a root at the ``clk`` pin on the south edge.
* With the partitions' insertion delay counted, the builder delays the top's
  registers with long chains instead of clocking the partitions early.

So the top's tree is to be built as the plan has it: a trunk of the project's
own from the ``clk`` pin up the vertical channel to a root at the array's
centre, with the four partitions' clock pins at the root, the top's register
trees below it started a partition's insertion delay later, and the
``s_axil_aclk`` tree delayed at its root to the core's median. This is not
done yet, so the top has no clock tree, routing or GDS.
