Record 34: clock-path slew on every pin of the clock network
=============================================================

*Arnsberg-PCBF design specification*, section Clock tree, holds clock nets to 60 ps of slew at both
levels, and every mode's SDC states it as ``set_max_transition -clock_path 60``. A clean build of
release 1.2 (commit fef39a3) read pins of both levels' clock trees over that limit:

.. list-table:: Clock pins over 60 ps on release 1.2's layouts (figures of that build, not of a run
   of this record)
   :header-rows: 1

   * - Item
     - Pins over
     - Worst
   * - ``pcbf_part:electrical:slew/func/SS``
     - 12
     - ``clkbuf_leaf_36_clk/A`` 79.8 ps, ``clkbuf_leaf_34_clk/A`` 78.2 ps
   * - ``pcbf_part:electrical:slew/func/TT``
     - 5
     - ``clkbuf_leaf_36_clk/A`` 71.0 ps
   * - ``pcbf_part:electrical:slew/func/FF``
     - 4
     - ``clkbuf_leaf_36_clk/A`` 68.2 ps
   * - ``pcbf_part:electrical:slew/shift/SS``
     - 12
     - ``clkbuf_leaf_36_clk/A`` 79.8 ps
   * - ``pcbf_top:electrical:slew/func/SS``
     - 12
     - ``clkbuf_leaf_56_clk/A`` 77.3 ps, ``clkbuf_leaf_57_clk/A`` 77.2 ps
   * - ``pcbf_top:electrical:slew/func/TT``
     - 8
     - ``clkbuf_leaf_56_clk/A`` 70.8 ps
   * - ``pcbf_top:electrical:slew/func/FF``
     - 7
     - ``clkbuf_leaf_56_clk/A`` 70.5 ps
   * - ``pcbf_top:electrical:slew/shift/SS``
     - 12
     - ``clkbuf_leaf_56_clk/A`` 77.3 ps

That build's report gave two more failing items at each level without their names.

Why neither the flow nor sign-off saw them
------------------------------------------

OpenSTA 3.1.0, which the flow and sign-off both use, leaves ``set_max_transition -clock_path`` out
of its slew checks. tests/cases/clock_path_limit.tcl shows it on a clock buffer and a register:
with a clock-path limit of 5 ps and a design limit of 15 ps, ``report_check_types -max_slew
-violators`` lists the pins over 15 ps and none of the clock pins at 10.5 ps. So repair never held
the tree to 60 ps, and sign-off's ``electrical`` check held clock pins to 100 ps like data pins. Its
``clocks`` check reads clock-pin slew at TT on the registers' and macros' clock pins only (5,864 pins
of the partition), which is the figure that the README gave as the worst clock pin.

Fix
---

* ``scripts/clock_slew.tcl`` (``make clock-slew-part``, ``make clock-slew-top``, both in
  ``make final-checks``) reads the clock-path limit from each mode's SDC and compares the slew of
  every instance pin that the timer puts on a clock network with it, at SS, TT and FF, with the
  routed layout's SPEF. It fails when the SDC states no such limit. Its fault case
  (``make fault-clock-slew``) makes one leaf buffer of the routed partition a BUFx2; on
  part-final-13 the check then failed with 4 of 7,962 clock pins over 60 ps at SS in both modes,
  worst ``u_vis_banks/g_bank[1].u_data_gate/u_icg/CLK`` at 65.6 ps.
* ``flow/scripts/clock_slew_repair.tcl``, after the tree and ahead of timing repair at both levels:
  each clock load over 45 ps on the flow's estimate has its driver sized up (BUFx12, BUFx16f,
  BUFx24), and a load still over with its driver at BUFx24 goes, with the loads over within 15 um of
  it, on a BUFx12 repeater halfway from the driver. At the top it runs after the register trees'
  split and again after the partitions' trunk and the SRAMs' buffers.
* The tree builder takes the clock gates for macros and clustered them up to 92 um across by
  default. Both levels now cluster them within 30 um, as they do registers
  (``-macro_clustering_size 4 -macro_clustering_max_diameter 30``).

Partition runs
--------------

All from the placed partition of part-place-13 (the flow of fef39a3 from an empty build folder; its
synthesis, floorplan and placement are unchanged by this record).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result (flow's own view, both corners, aged derate)
   * - part-cts-13
     - drivers sized up only
     - 66 clock pins over 45 ps on the estimate before, worst ``clkbuf_leaf_36_clk/A`` 87.4 ps; 16
       drivers sized up, 33 still over, worst 75.0 ps. The second level's nets of the gate tree
       span about 45 x 40 um with 8 loads, and with a BUFx24 their loads read 42 to 72 ps: the
       wire sets the far loads' slew.
   * - part-cts-14
     - repeaters as well
     - stopped: the script looked load pins up by name, and escaped names found nothing
   * - part-cts-15
     - repeaters only where the driver's own output was under 34 ps
     - stopped during repair: after three rounds 22 pins were still over, worst 72.9 ps, since the
       nets' drivers read over 34 ps
   * - part-cts-16, part-route-16
     - drivers sized up first, repeaters at the last size
     - 24 repeaters and 16 drivers sized up, 0 over, worst 43.2 ps. Setup after the tree's repair
       -30.3 ps (TNS -55.8 ps); at global route -54.4 ps before repair and -53.5 ps after (TNS
       -156.1 ps). The gate tree's far leaf buffers, up to 99 um from their driver, got a repeater
       and the near ones did not: on the worst path after the tree, the launching register's
       clock passed a repeater and arrived 90 ps after the capturing register's. Stopped in
       detailed routing.
   * - part-cts-17, part-route-17
     - clock gates clustered within 30 um
     - 43 gate clusters in place of 37; 70 pins over 45 ps before, worst ``clkbuf_leaf_42_clk/A``
       93.7 ps; 27 repeaters and 16 drivers sized up, 0 over, worst 43.2 ps. Setup after the
       tree's repair -15.5 ps; at global route -36.9 ps before repair and -13.2 ps after (TNS
       -28.4 ps), hold +14.3 ps. Detailed route: 15,494, 2,132, 1,532, 51, 11, 9, 6, 6, 0
       violations (37.6 minutes at 10 threads).
   * - part-final-13
     - final stage on part-route-17
     - threshold swaps from setup +3.1 to +8.2 ps (5 cells), hold +17.0 ps slow and +9.3 ps fast
       (final stage's extracted view)

Own check and sign-off of the partition
---------------------------------------

* clock-slew-part-13, ``scripts/clock_slew.sh`` on part-final-13: PASS in both modes at all three
  corners. 7,962 clock pins; worst 38.8 ps at SS (``clkbuf_leaf_106_clk_regs/A``), 31.6 ps at TT,
  29.6 ps at FF (``clock_slew_2_1/A``).
* part-signoff-31, ``signoff run --record`` on part-final-13 (inside ``make signoff``): SIGNOFF PASS,
  28 checks, ``record`` writing runs/signoff.csv. Setup +8.2 ps at SS; hold +17.0 ps at SS and
  +9.3 ps at FF; port skew 31.6 ps at SS; register clock-pin slew 29.2 ps at TT; worst data pin
  90.5 ps (``u_vis_accum/_5632_/A1``); 64,016 cells, 8,077.9 um2 of cells; power 96.29 mW at TT on
  the workload (release 1.2: 96.04 mW); IR drop 0.36%; DRC 0.

Top
---

make-signoff-35 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` at 0f73d4f, started on a build
folder that held part-route-17 (the partition's stages up to routing, from the same inputs). It ran
the partition's final stage (part-final-13), its views, its sign-off (part-signoff-31) beside the
top's whole flow (top-final-39), the top's sign-off (top-signoff-34) and the own checks
(checks-35). It is not a run from an empty build folder.

.. list-table:: Stage times of top-final-39 (minutes, from the ORFS logs' elapsed lines)
   :header-rows: 1

   * - Synthesis
     - Floorplan
     - Placement (global)
     - Clock tree
     - Global route
     - Detailed route
     - Fill step
     - Final ECO and report
   * - 0.4
     - 0.4
     - 3.0
     - 3.6
     - 43.0
     - 34.8
     - 17.3
     - 24.1

* Clock tree: the gate clusters within 30 um; 42 buffers from the register trees' split; the slew
  repair then found 176 clock pins over 45 ps on the estimate, worst
  ``u_out_stream/g_entry[9].u_gate/u_icg_clone2/CLK`` 54.3 ps, sized up 11 drivers (leaf buffers
  and one second-level buffer) and left none over, worst 44.3 ps. After the trunk and the SRAMs'
  buffers its second pass sized up one split buffer for ``clock_sram_3/A`` (50.8 ps). No repeater was
  needed at the top. Setup after the tree's repair +5.7 ps, hold +2.9 ps (flow's view).
* Global route: setup +5.7 ps after repair (flow's view). Detailed route: 8,461, 2,157, 1,247, 116
  violations in the first four iterations, 0 after the 25th.
* Final ECO: 1 port skew stage (the tree left the port registers within 41.6 ps of the mean at SS),
  17 hold buffers, 1 delay stage, 7 slew buffers on long nets; 27 cells placed and 53 nets routed
  again. Threshold swaps from setup -17.3 to +6.2 ps (126 cells), hold +6.2 ps slow and +5.1 ps fast
  on the final stage's own view.
* clock-slew-top-39, ``scripts/clock_slew.sh`` on top-final-39: PASS in both modes at all three
  corners. 4,581 clock pins; worst ``clock_split_29/A`` 56.7 ps at SS and 50.4 ps at TT, and
  ``u_combine/centre_partial[2][21]$_DFFE_PP_/CLK`` 50.1 ps at FF. The worst pin at SS lies 3.3 ps
  under the limit; the flow's estimate after the tree read every clock pin under 45 ps, so the
  estimate is not pessimistic there as it was in the partition.
* top-signoff-34, ``signoff run --record`` on top-final-39 (inside make-signoff-35): SIGNOFF FAIL,
  28 checks passed; ``slack`` failed only on the row of signoff/pending from make-signoff-34, which
  nothing matched any more. Setup +4.6 ps at SS, again on ``scan_in[0]`` into ``u_part0/scan_in[0]``;
  output setup +86.2 ps; hold +9.8, +22.2 and +14.5 ps at SS, TT and FF; port skew of ``clk``
  41.5 ps at SS (``u_out_stream/m_axis_tdata[4]``); register clock-pin slew 49.1 ps at TT; worst data
  pin 86.0 ps (``u_part0/scan_in[5]``); 29,372 cells, 3,498.4 um2; 249,301 um of wire; power
  433.05 mW at TT on the workload with the partitions; IR drop 1.73%; DRC 0; lines and branches
  98.7% and 97.6%. The row was then removed.

Own checks (checks-35)
----------------------

``make -k check-floorplan-part check-floorplan-top final-checks`` inside make-signoff-35, on
part-final-13 and top-final-39: every check passed.

* floorplan at both levels; SLVT share 15.0% (9,612 of 64,016 cells) and 12.1% (3,559 of 29,372);
  channels 11.93 um; the four-state reset check (384 cycles).
* scan shift: 8 chains of the partition in 861 cycles, 12 chains of the top in 3,060 cycles.
* non-leaf clock wire on the clock layers: partition 89.1% on M5-M6, top 92.5% on M6-M7.
* flat timing: SS setup +8.2 ps, SS hold +9.8 ps, FF setup +201.7 ps, FF hold +9.3 ps; the views
  against flat timing on 2,280 partition pin checks a corner: PASS.
* clock-path slew: the figures of clock-slew-part-13 and clock-slew-top-39 above, repeated; the
  fault case failed as it should (4 clock pins over 60 ps).

The top's sign-off again
------------------------

top-signoff-35, ``signoff run -j 6`` on top-final-39 with signoff/pending emptied: SIGNOFF PASS,
30 checks, ``record`` equal to runs/signoff.csv as top-signoff-34 wrote it (17 items). It took 63 minutes beside the own checks; ``drc`` and
``mutants`` took most of it.

What is left
------------

* Release 1.2 is not signed off: these layouts come from the stages of this record, not from one
  ``make signoff`` run from an empty build folder, and ``make views`` has not written a package from
  them. The package of views-33 is top-final-38's.
* At the top the worst clock pin is 3.3 ps under the limit at SS (``clock_split_29/A``), where the
  flow's estimate after the tree read it under 45 ps.
* Setup at the top holds by 4.6 ps at SS on ``scan_in[0]`` into ``u_part0``, the path that
  make-signoff-34 missed by 0.1 ps.
