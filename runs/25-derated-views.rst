Partition views with the long-life derates, and one reference for the port budgets
==================================================================================

The top's sign-off times each partition by its Liberty view, and flat timing of the whole hierarchy
had read paths across a partition's edge up to 45.6 ps worse than sign-off did (record 24). This
record finds the causes, changes how the views are written and how flat timing counts its port
budgets, and compares the two on the signed-off layouts of record 24 (part-final-4, top-final-7),
which were not rebuilt for it.

Causes
------

We read OpenSTA's timing model maker and wrote the partition's views again in sessions of our own.
Three things make ``write_timing_model``'s view optimistic against flat timing.

* It moves the SDC's derates aside while it works, so the setup and hold constraints that it
  writes hold the partition's clock tree and data paths without the long-life derates (late 1.124
  aged at SS, early 0.95). This is why two views written with and without derates were the same.
* It times the ports at a transition of 0, so the clock reaches the partition's tree, and the data
  its first cells, sharper than at the top.
* Its clock-to-output arc is the latest path only, which the top then reads for hold as well.

The port budgets of the top count from the register nearest the mean clock arrival of the level's
registers. Sign-off and the flow see the top's own registers only, but flat timing of the whole
hierarchy took in the four partitions' registers as well, and chose
``u_part1/u_vis_accum/hold[229]$_DFF_P_/CLK`` at SS, where sign-off chose
``u_out_stream/m_axis_tdata[35]$_DFFE_PP_/CLK``. That is the 31.7 ps by which ``scan_in[8]`` to
``scan_in[10]`` failed flat on top-final-6 while passing sign-off.

Changes
-------

* ``flow/scripts/partition_views.tcl`` still writes the timing model, then computes each constraint
  and each output's arrival again from the worst slack at every port, against port delays of 0, no
  clock uncertainty and no load. Setup constraints come with the derates, data at 100 ps and the
  clock at 0. Hold constraints come with the derates, data at 0 and the clock at 60 ps. 100 and
  60 ps are the top's transition limits, so each constraint is the worst that the top's sign-off
  lets through. ``flow/scripts/view_checks.py`` puts them into the view, after the same sums without
  derates and at zero transition have given the model's own constraints within 0.01 ps.
* Each output gets two clock-to-output arcs, the latest (clock at 60 ps) and the earliest (clock at
  0), without derates, since the top derates a block's delay arcs itself. OpenSTA keeps one arc of a
  kind between two pins, so the arcs carry the conditions ``clk`` and ``!clk``, which no mode
  settles.
* The top's SDCs take the reference registers from ``::port_reference`` where it is set.
  ``scripts/view_timing.tcl`` times the top on the views as sign-off does and writes the registers
  that it chose. ``scripts/flat_timing.tcl`` reads them, so flat timing counts the budgets from the
  same registers.
* The final ECO's 37 ps hold margin on ``clk``'s input ports is removed
  (``FINAL_ECO_PORT_HOLD_MARGIN``), since it stood in for the reference's move.
* ``scripts/flat_timing.sh`` now runs the top on the views first, then flat, then
  ``scripts/view_vs_flat.py``, which fails where a partition pin's setup or hold slack on the views
  is more than 2 ps better than flat, and prints the hold from each group of input ports on both.

The constraints moved as follows (part-final-4, from the logs of ``view_checks.py``).

.. code-block:: text

   slow     406 setup_rising constraints moved by +46.3 ps (scan_in[4]) to +85.1 ps (scan_en)
            406 hold_rising constraints moved by +50.9 ps (scan_in[4]) to +58.4 ps (cfg_wr_valid)
            164 latest clock-to-output arcs moved by +11.8 ps; earliest arcs at -19.5 to -14.0 ps
   fast     setup +22.0 to +38.6 ps, hold +19.6 to +21.9 ps, latest +7.8 ps, earliest -10.5 to -7.2 ps
   typical  setup +28.7 to +46.2 ps, hold +24.2 to +27.3 ps, latest +9.6 ps, earliest -13.9 to -9.8 ps

Comparison on top-final-7
-------------------------

``scripts/flat_timing.sh`` ran on top-final-7 and part-final-4 twice, once with the views of record
24 (run top-flat-24) and once with the new views written from the same partition (top-flat-25). Flat timing itself is the same in
both (SS setup +6.3 ps, hold +9.1 ps; FF hold +3.8 ps), now on sign-off's reference registers. The
worst of views minus flat over the 2,280 partition pin checks of each corner:

.. list-table::
   :header-rows: 1

   * - Check
     - Record 24's views, SS
     - New views, SS
     - Record 24's views, FF
     - New views, FF
   * - Input setup
     - +71.7 (``u_part0/rst_n``)
     - -6.8
     - +23.0
     - -7.0
   * - Input hold
     - +59.3 (``u_part3/scan_in[2]``)
     - -9.6
     - +21.9
     - -6.8
   * - Output setup
     - +46.6 (``u_part1/scan_out[5]``)
     - -8.2
     - +22.6
     - -3.3
   * - Output hold
     - +59.3 (``u_part2/scan_out[2]``)
     - -4.8
     - +21.9
     - -2.3
   * - Verdict
     - FAIL, 2,250 pins past 2 ps
     - PASS
     - FAIL
     - PASS

The hold from every group of the top's input ports is now the same on the views and flat at both
corners (for example ``scan_in`` 43.0 ps at SS and 42.3 ps at FF, ``s_axil_wdata`` 21.9 and
26.5 ps).

The new views are pessimistic, so the layouts of record 24 read worse on them. The top's timing on
the views then gives SS setup -8.4 ps (``u_part0/scan_in[6]``, a scan path, which the functional
mode times with scan enable free), SS hold +12.6 ps and FF hold +7.5 ps, against +7.2, +21.9 and
+16.9 ps on record 24's views. The top is therefore built again on the new views, in the clean run
of record 26.

Not done
--------

The output arcs keep write_timing_model's load tables, moved as a whole by the change in arrival, so
the earliest arc has the latest arc's slope over load. The views of the placed partition, which only
CI's synthesis of the top reads, go through the same steps with ideal clocks. The top's own
hand-over views are still written by ``write_timing_model`` alone.
