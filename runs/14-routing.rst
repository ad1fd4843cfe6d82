Routing of both levels: first runs
==================================

Run part-route-1
----------------

``make -f flow/Makefile pcbf_part-route`` on run part-cts-2, at 6 threads.
Global routing, repair at global route and detailed routing are the flow's,
with the platform's layer adjustment of 0.25.

.. code-block:: text

   Layer   Resource   Demand   Usage   Overflow
   M2        572545   164929   28.81%  0
   M3        656374   191399   29.16%  0
   M4        537814    60738   11.29%  0
   M5        502590    37104    7.38%  0
   M6        394038    23330    5.92%  0
   global route: 367,422 um, 63,051 nets, no overflow
   repair at global route: setup +15.1 ps after 74 buffers; 399 hold endpoints, 563 hold buffers, hold +10.0 ps
   detailed route, violations after each iteration: 17,413, 2,927, 2,042, 56, 7, 7, then 0 after the
   stubborn-tile iterations; 2 h 54 min, peak memory 22 GB

Iteration 0 took 33 minutes and iteration 2 took 36; the violations of
iteration 2 were on M2 and M3 (757 metal spacing on M3, 516 end-of-line
keep-out on M2), where the cells and the 7,976 hold buffers of the tree step
sit densest, around the banks' inputs. The router ended with no violation. The flow's
next step then stopped on moving the router's log, which the clean step below
had removed, so the stage's last three steps (fill cells, and the copies to
``5_route.odb`` and ``5_route.sdc``) were run by hand with the same settings,
and the stage's stamp was set.

Two faults of this run are known:

* The non-leaf clock nets were routed on M4-M6. The platform's
  ``FASTROUTE_TCL`` sets the clock layers with the floorplan, before
  ``MIN_CLK_ROUTING_LAYER`` of cts.mk applies. From the global routes, about
  a third of the non-leaf clock wire lies on M5-M6, against the
  specification's 85%. The fix, ``set_routing_layers -clock M5-M6`` in a
  ``PRE_GLOBAL_ROUTE_TCL`` as the top has it, goes in with the next routing
  run.
* A second flow command started by a picture target ran the route stage's
  clean step while this run was in detailed routing. It removed the global
  route's database and guides from the results folder; the router had both in
  memory. A later command removed ``4_cts.odb`` the same way. The picture
  targets no longer build anything.

Runs top-route-1 to top-route-3
-------------------------------

The top's first pass (record 13's tree with ``-no_insertion_delay``, setup
repair only: -311.1 ps after repair, at ``scan_out[7]``) stopped twice at
global routing with one edge over capacity on M3 and one on M5 (GRT-0116).
The second run had ``FASTROUTE_TCL`` changed, which the flow reads only with
the floorplan. Run top-route-3 sets the layers and an adjustment of 0.15
ahead of global routing:

.. code-block:: text

   Layer   Resource   Demand   Usage   Overflow
   M2       1695028   124464   7.34%   0
   M3       1992665   146006   7.33%   0
   M4       1557460    56701   3.64%   0
   M5       1570340    37092   2.36%   0
   M6       1085786    38939   3.59%   0
   M7       1098046    13486   1.23%   0
   global route: 272,688 um, 19,597 nets, no overflow

Its detailed routing was in iteration 0 at the time of this record.
