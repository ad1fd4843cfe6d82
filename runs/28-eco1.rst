Record 28: ECO 1, the counter clears, and release 1.1
=====================================================

Release 1.1 changes the top's register interface, as an ECO on release 1.0's routed top. A write
to ``CHANNEL_ERRORS``, ``OVERRUNS`` or ``SKIPPED_SWEEPS`` with any byte strobe set clears that
counter, counter writes wait while ``rst_n`` is low, and ``INFO`` reads version 2. The
partitions do not change. *Arnsberg-PCBF interface*, sections Register map, Counter clears,
Resets and Where requests meet, gives the behaviour.

Release 1.0 built again
-----------------------

This machine's build folder started empty, so ``make flow`` built both levels of release 1.0
again from the committed flow (20:53 to 23:59, 180 minutes at the flow's own thread counts, beside
the work below). The files of record 27's build were not on this machine, so the databases could
not be compared byte for byte. The figures were compared instead, and every one equals record 27's:

* the partition in a whole sign-off run of its own (``build/part_signoff_check``): SIGNOFF PASS,
  29 checks, setup +6.3 ps, hold +3.8 ps, 8,074.7 um2 of cells, as part-signoff-10;
* the top's final stage: the threshold swaps end at setup +5.6 ps, hold +9.9 ps at SS and
  +3.9 ps at FF before the last hold round, as top-final-10.

.. list-table:: Stage times of ``make flow`` (minutes), from ORFS's logs
   :header-rows: 1

   * - Level
     - Synthesis
     - Floorplan
     - Placement
     - Clock tree
     - Routing
     - Final
   * - ``pcbf_part``
     - 2.1
     - 1.1
     - 7.6
     - 3.8
     - 42.7
     - 6.9
   * - ``pcbf_top``
     - 0.7
     - 0.9
     - 4.8
     - 2.9
     - 66.9
     - 34.8

The ECO's RTL and scripts are files of their own, and no file that release 1.0's stages read was
changed, so ``make flow`` still builds release 1.0 from this commit.

The change
----------

The RTL change is ``eco/rtl.patch`` and the testbench change ``eco/tb.patch``; make applies both
to a copy under ``build/eco/src``. The slave decodes a clear from its own registers only (the
state, target, register index, strobes and its sample of ``rst_n``), so the path into the
counters starts at a register and has a whole ``clk`` cycle. The change adds no register, so the
scan chains are those of release 1.0.

Review
------

The change had the review of the plan, by a reviewer with no part in it, who simulated the patched
RTL with stubbed partitions. Rows E1 to E4 of *Arnsberg-PCBF design review* keep the findings. E1
and E2 are windows at the edge where ``rst_n`` falls, given in the interface rather than changed in
the logic. E3 corrected the interface. E4 is the placement and buffering of the clear.

The patch
---------

``flow/pcbf_top/eco_patch.py`` compares the released and the patched synthesized netlists,
flattened by Yosys with the partitions and SRAMs as black boxes. Every endpoint (a register's data
pin, a black box's input, an output port) is compared by a proof in z3 on the cones of both
netlists, after a random simulation has sorted the clear differences out. A random simulation
alone had missed the counters, whose clear decodes 11 register bits.

The first patch copied each changed endpoint's cone from the patched netlist, and took 448 cells
on a trial of the two synthesized netlists. Two changes brought it to 226:

* The slave's hold on counter writes was written as a signal of its own (``write_held``), so that
  the read side's logic is unchanged. Before that, 32 ``write_data`` and 32 ``s_axil_rdata``
  registers differed only in states that cannot occur.
* An endpoint whose new function is its released one gated by one net (new = old and x, old and
  not x, old or x, old or not x) keeps its released cone and takes one gate. Each form is proved
  before it is used. The 48 counter bits take one AND2 each.

A fix for review row E1 (counters read 0 from the first edge of ``rst_n``) changed the cones of 16
read data registers, and the trial then came to 372 cells, over the goal of 300. E1 is therefore
given in the interface.

The ECO stage
-------------

``flow/pcbf_top/eco1.tcl`` runs in the final report's session of variant ``eco1``, on a copy of
the released ``6_final.odb``:

.. code-block:: text

   eco_patch: 76 endpoints differ, 232 cells from the patched netlist, 85 released nets reused
   eco1: 232 cells added, 106 removed
   eco1: slew repair on the new nets added 8 cells
   eco1: 7 delay stages
   eco1: 2904 fillers removed around the new cells
   eco1: 247 cells placed, 505 nets routed again

Three first versions failed on trials and were changed:

* ``repair_design`` took every net, inserted 122 buffers and resized released cells, which then
  overlapped their locked neighbours (DPL-0033). Slew is now repaired net by net on the new nets.
* Holding the released nets and cells with dont_touch stopped the resizer (ODB-0372 when it sized
  a new cell on a held net, RSZ-3006 when it buffered a changed net with held loads). Hold is now
  mended by delay stages on the changed endpoints' data pins, as the final stage's ECO does.
* The fill step has not ended. In the ECO's session ``filler_placement`` ran for over 25 minutes
  with the released fillers kept around the change (2,904 removed), and was stopped after a few
  minutes in two later versions, one with a prefix of its own and one with all fillers removed
  first. In a session of its own on the ECO's final database it was stopped after 5 minutes, and a
  plain loop that put the released fillers back (``eco1_fill.tcl``) hit time-outs of 20 and 10
  minutes. Every stack sample stood in ``dbInst::create``, comparing names in the instance table.
  On release 1.0's database, alone, ``filler_placement`` fills the whole top in 2 seconds, and
  20,000 cells named ``FILLER_77_n`` took 90 ms on the ECO's database, so the cost follows the
  names created. The cause is not found.

The ECO's database
------------------

The routed database of ``top-eco1-4`` (the ECO stage's session to the final report, without
fill) has no detailed routing violation and no antenna violation. Its changed paths, on this
session's own extraction at SS with the aged clock derate and at FF:

.. code-block:: text

   u_ingest/channel_errors[13]$_SDFFE_PN0P_/D  1328.31  1333.96   -5.65 (VIOLATED)
   u_ingest/channel_errors[15]$_SDFFE_PN0P_/D  1328.38  1333.16   -4.78 (VIOLATED)
   ...
   u_axil_slave/table_address[5]$_DFFE_PP_/D    484.28   501.37   17.09 (MET)   SS hold
   u_axil_slave/table_address[5]$_DFFE_PP_/D    284.89   284.95    0.07 (MET)   FF hold

Setup misses by up to 5.7 ps on the clears into ``CHANNEL_ERRORS``, which run from the slave's
registers at the south edge to ``u_ingest`` against a launch clock that arrives about 100 ps after
the capture clock. The FF hold figure counts the aged clock derate, which sign-off does not apply
at FF. The stage's summary line (``eco1: changed paths, slow max: worst slack 187.0 ps``) reads
the first path that ``find_timing_paths`` returns rather than the worst, and is wrong.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it was
     - Result
   * - part-final-7, top-final-11
     - ``make flow`` of release 1.0 from an empty build folder
     - equal to part-final-6 and top-final-10 in every figure read (above)
   * - part-signoff-11
     - sign-off's full run on part-final-7, with ``--record``
     - SIGNOFF PASS, 28 checks, runs/signoff.csv unchanged
   * - top-eco1-trial
     - the ECO stage on top-final-11's ``5_route``, in four versions
     - the failures above, then 247 cells placed and routed clean
   * - top-eco1-4
     - the ECO stage on top-final-11's ``6_final.odb``
     - routed clean, changed paths -5.7 ps at SS; fill unfinished
   * - eco bench
     - ``--only design,bench,coverage`` on the patched RTL
     - 12 runs pass, coverage 98.66% of lines and 97.58% of branches
   * - eco mutants
     - ``--only mutants`` on the patched RTL
     - pass, the same four survivors as release 1.0 at the top

Surviving mutants of release 1.0
--------------------------------

None of the seven survivors can be told from the design at the ports, so no test was added and
all seven stay listed. Each differs only under a sequence that the block never produces, and
counters bound into the RTL for each condition counted 0 in all 11 testbench runs:

* 10 (``pcbf_out_stream.sv:44``): the gate of output entry 11 stays shut during reset. The entries
  have no reset, and an entry is read only after a push into it.
* 27 (``pcbf_vis_accum.sv:50``): channel bit 3 reads 0 at a dump marker. A marker comes only with
  channel 0.
* 91 (``pcbf_bc_input.sv:47``): a burst start without its valid flag. Both come from one read
  issue through the same registers and resets.
* 93 (``pcbf_sweep_ctrl.sv:64``): a grant in the cycle of a pending start. ``active`` is 0 then,
  since granting stops at least 128 cycles before the next start.
* 29 (``pcbf_vis_accum.sv:123``): the hold register's gate open in idle cycles. The next capture
  reloads all 832 bits before any drain reads them.
* 109 (``pcbf_beam_ctrl.sv:121``): ``pass`` resets to 16. The first grant after any reset carries
  ``bp_first``, which loads 0.
* 111 (``pcbf_xsel.sv:103``): a vector in two consecutive cycles. The corner turn issues reads at
  least two cycles apart, and the bench asserts it.

Not done, and why
-----------------

* The fill step, and with it the GDS, sign-off of the changed top (plain and ``--release``), the
  own checks on its database, ``make views`` and the LEF compared with release 1.0's.
* The setup miss of up to 5.7 ps on the clears into ``CHANNEL_ERRORS``. The ECO's repair sizes
  new cells but adds no buffer on a path, and none of its delay stages are on these paths.
* ``make signoff`` as one command on this commit.
* The saturation of ``OVERRUNS`` and ``SKIPPED_SWEEPS`` before a clear is tested only in a bench
  run by hand with ``+define+PCBF_COUNTER_DEPOSIT``, since sign-off's design check refuses a bench
  that reaches into the design.
* The increments that the bench can place against a clear of ``SKIPPED_SWEEPS`` fall on one phase
  of ``s_axil_aclk`` only, because the corner turn starts blocks on a grid of four cycles.
