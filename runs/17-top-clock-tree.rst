Top clock tree: trunk, delayed roots and SRAM buffers
=====================================================

The top was synthesized and placed again on the views of the routed partition
(part-final-1), and its tree built with the hooks of ``flow/pcbf_top``:

* before the tree, the partitions' four clock pins leave the ``clk`` net, so
  that the tree builder serves only the top's own registers;
* after it (``clock_trunk.tcl``), a trunk of three BUFx12 runs from the ``clk``
  pin up the vertical channel, one every 60 um, to a root buffer at the array's
  centre that drives the four partitions' clock pins;
* the top's tree is delayed at its root, beside the pin, by BUFx2 stages until
  the partitions' clock pins sit half a stage or less from the mean arrival of
  the top's registers that talk to the partitions, less the partition's mean
  port-register latency (331.5 ps at SS, run part-signoff-1, check clocks);
* the ``s_axil_aclk`` tree is delayed at its pin by BUFx2 stages to the mean
  arrival of the ``clk`` registers on its crossing paths;
* each of the corner turn's four SRAM clock pins gets a BUFx12 of its own,
  fed from the net above its nearest leaf.

Figures are at SS with the SDC's derates and placement estimates
(``clock_trunk.tcl`` prints the first four), read again from ``4_cts.odb``
after repair.

Probe top-cts-p3
----------------

The first run hung the four SRAM clock pins straight on the net above their
nearest leaf, as the partition does. That net then carried 100 fF of SRAM pins
over some 200 um of wire, and its leaves read 384 to 534 ps of wire delay. Hold
repair stopped at -361 ps on the ``s_axis_`` input registers, whose leaves were
on that net. Hence the SRAM buffers.

Run top-cts-3
-------------

.. code-block:: text

   top's registers on the partitions' paths (399)   385.5 ps from the tree alone
   delay at the top's root                          5 stages, to 492.7 ps
   partitions' clock pins                           151.7 ps (trunk and root only)
   axil_clk registers                               140.3 ps, 19 stages, to 536.0 ps
   clk registers (2,928)                            457 to 631 ps, median 531 ps
   axil_clk registers (298)                         510 to 515 ps
   corner-turn SRAM clock pins                      537 to 546 ps
   before repair                                    setup -56.7 ps, hold -71.9 ps
   repair                                           3,390 hold buffers, +0.2% area
   after repair (flow, unaged clock derate)         setup +14.7 ps, hold +4.1 ps, TNS 0
   after repair (SDC's derates, SS alone)           setup +16.9 ps, hold +6.3 ps

With the partition's port registers 331.5 ps behind its pin, they are clocked
near 483 ps, within the spread of the top's registers. The stage took 5 min 38 s
at 4 threads.

Open after this run
-------------------

* Data nets read up to 262 ps of slew on placement estimates (long wires of the
  configuration bridge and the hub), and ``scan_out[9]`` and ``scan_out[11]``
  over 400 ps. Repair at global route is enabled for the routing stage.
* The top's register trees spread over 173 ps, from a root near the ``clk`` pin
  on the south edge. The plan's hub branch from the centre along the spine is
  not built: the top's tree still starts at the pin.
