Partition power grid for 0.5% of drop
=====================================

The partition's share of the static IR drop is 0.5%, 3.5 mV at TT. Its supply
pins are the M6 straps, which the top feeds from M7, so in the partition the
drop is what lies between M6 and the cells and macros.

The grid was judged on the placed partition (the second placement run, before
this change) in an OpenROAD session of its own under ``build/``: TT Liberty,
the functional SDC, wires estimated from the placement, each bank at 4 mW and
the table at 2 mW by ``set_pdnsim_inst_power``, and every node of the M6 pins
a source (``analyze_power_grid -source_type FULL``). The cells' power comes
from the timing tool's default activity, 170 mW in all:

.. code-block:: text

   Combinational          7.32e-02   5.41e-02   1.32e-04   1.27e-01  73.9%
   Macro                  2.70e-02   0.00e+00   1.16e-03   2.82e-02  16.3%
   Total                  1.14e-01   5.74e-02   1.31e-03   1.73e-01 100.0%

With the platform's pitches (M5 and M6 straps every 5.4 um) the worst drop
was 12.3 mV on VDD and 13.4 mV on VSS, in the correlator lanes near the pin
corner and the beam lanes. The banks' own region stayed under 2 mV. The drop
sits in the 18 nm M1 and M2 rails and their single-cut via stacks to M5, so
the M5 pitch is the lever. Each row below regenerates the grid on the same
placement:

.. list-table::
   :header-rows: 1

   * - M5 pitch (um)
     - M6 pitch (um)
     - M5 pitch over macros (um)
     - Worst VDD drop (mV)
     - Drop (%)
   * - 5.4
     - 5.4
     - 2.7
     - 12.3
     - 1.76
   * - 2.7
     - 5.4
     - 2.7
     - 6.4
     - 0.91
   * - 1.8
     - 5.4
     - 2.7
     - 4.8
     - 0.68
   * - 1.35
     - 5.4
     - 2.7
     - 4.8
     - 0.68
   * - 1.8
     - 2.7
     - 2.7
     - 4.0
     - 0.57
   * - 1.35
     - 5.4
     - 1.35
     - 3.7
     - 0.53
   * - 1.08
     - 5.4
     - 1.35
     - 3.2
     - 0.46
   * - 1.35
     - 2.7
     - 1.35
     - 3.2
     - 0.45

At 1.8 um and below, the steering table (2 mW on an 8.4 um wide macro) was the
worst point until its own straps were halved too. ``flow/pcbf_part/pdn.tcl``
now has M5 every 1.35 um and M6 every 2.7 um in the core and M5 every 1.35 um
over the macros. That spends about a quarter of the M5 and M6 tracks on the
supply, where 1.08 um on M5 alone would have spent 29% of M5 for the same drop.

Unchecked: this is an estimate at default activity and with OpenROAD's layer
resistances, not sign-off's ``ir`` check, which uses the workload's activity
and its own resistances and needs the routed partition.
