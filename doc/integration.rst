Arnsberg-PCBF integration notes
===============================

Arnsberg-PCBF is hardened as one L-shaped block, ``pcbf_top``, which holds four
copies of one hardened partition, ``pcbf_part``. It sits beside the filter
bank, whose output buffers fill the notch of the L, and takes the filter
bank's stream on the notch's inner edges. Its beam powers and its AXI4-Lite
control use the south edge. The sizes and their derivation are given in
*Arnsberg-PCBF design specification*, section Floorplan, and the ports and
registers in *Arnsberg-PCBF interface*.

Outline and keep-out
--------------------

The block's database has the bounding rectangle of the L as its die,
533.52 x 349.11 um. The north-east corner of that rectangle, 160.056 x
122.31 um from (373.464, 226.8), is the notch. It is kept free for the filter
bank's output buffers on every layer. The block places no cell, wire, strap or
pin there, so the chip may place and route over the notch on any layer. Over
the rest of the L the block uses every layer from M1 to M9, signals up to M7
and its supply straps on M8 and M9, so the chip routes nothing across it.

The block's LEF gives the L as ``OVERLAP`` geometry, with obstructions over
the L only. ASAP7's technology LEF has its ``OVERLAP`` layer commented out,
so a chip flow must define it before it reads the block, or the placer takes
the whole rectangle. In OpenROAD that is
``odb::dbTechLayer_create [ord::get_db_tech] OVERLAP OVERLAP``.
``scripts/notch_trial.sh`` shows this on the package. It places two cells in
the notch and routes between them and into a notch-edge pin with no overlap
and no routing violation.

The tables below are written by ``scripts/outline_table.py`` from the top's
final database (top-final-10). They give the outline, the macros' places and
each group of pins with its edge, layer and span.

.. include:: outline_table.inc

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Place
   * - ``s_axis_``
     - the notch's west and south edges
     - near the notch's inner corner, facing the filter bank
   * - ``m_axis_``, ``s_axil_`` (with ``s_axil_aclk`` and
       ``s_axil_aresetn``), and ``scan_in[11]`` and ``scan_out[11]``
       (the chain on ``s_axil_aclk``)
     - south
     - below the notch
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[10:0]`` and
       ``scan_out[10:0]``
     - south
     - at the middle of the partition array, 175.2 um from the west edge

The pins on the notch's edges lie inside the bounding rectangle. The block's
LEF gives every pin's position.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Source
   * - ``clk``
     - 1.0 GHz
     - the chip's clock generator
   * - ``s_axil_aclk``
     - 500 MHz
     - ``clk`` divided by two in the chip's clock generator

``s_axil_aclk`` must rise with every other rising edge of ``clk``. The block
times the two clocks as one related pair and has no synchronizer between
them, so the divider's phase matters. Either of the two rising edges of
``clk`` may start the division.

The skew between the ``clk`` and ``s_axil_aclk`` ports must stay within 20 ps
at the block's edge, in either direction and at every corner. The block's
constraints add those 20 ps to the uncertainty between the two clocks, which
is 50 ps for setup and 28 ps for hold. A larger skew is not covered by the
block's sign-off.

In scan shift the tester drives both clock ports at 100 MHz, with
``scan_en`` high.

Resets
------

``rst_n`` is synchronous to ``clk`` and ``s_axil_aresetn`` to
``s_axil_aclk``. Both are active low and are timed as synchronous inputs, so
each must come from a register on its own clock and meet its port budget
below on assertion and on release. Either reset may be asserted
alone, and *Arnsberg-PCBF interface*, section Resets, gives what each does.
Both clocks must run while a reset is low, because the resets are
synchronous.

Port budgets
------------

An input delay is the time from the mean arrival of the clock at the block's
own registers to the arrival of data at the pin, and an output delay the time
that the outside takes from the pin. Both count from the block's internal
clock arrival, not from the clock port, so the chip must allow for the block's
clock insertion delay given by its timing. Every minimum delay is 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input (ns)
     - Output (ns)
     - Load (fF)
   * - ``s_axis_``
     - ``clk``
     - 0.400
     -
     -
   * - ``m_axis_``
     - ``clk``
     - 0.550 (``tready``)
     - 0.550
     - 10
   * - ``s_axil_``, with ``s_axil_aresetn``
     - ``axil_clk``
     - 0.900
     - 0.900
     - 5
   * - ``rst_n``
     - ``clk``
     - 0.500
     -
     -
   * - ``scan_``, functional mode
     - ``clk`` (chain 11 on ``axil_clk``)
     - 0.500
     - 0.500
     - 5
   * - every port, shift mode
     - both, at 10 ns
     - 3.0
     - 3.0
     - 5

Every input is driven by a ``BUFx4_ASAP7_75t_L`` in the block's timing.

Partition budgets
-----------------

The partition's budgets are derived from the top's and are not locked. Every
partition port meets a register on both sides, the partition's own near its
pin corner and the top's centre logic across the channel. Of the 970 ps that
the setup uncertainty leaves of the cycle, the top takes 600 ps for its
register's clock-to-output, about 60 um of channel wire, its repeaters and the
hold buffers of the stage-2 to stage-3 hop of the broadcast. The partition
keeps 370 ps between a pin and its register. ``rst_n`` is the exception: the
top's copy at the array centre delivers it within 200 ps, since it also opens
every clock gate, and a gate is clocked up to 150 ps before its registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input (ps)
     - Output (ps)
   * - ``rst_n``
     - 200
     -
   * - ``id_strap``
     - 600
     -
   * - ``bc_``
     - 600
     -
   * - ``cfg_wr_``, ``cfg_rd_valid``, ``cfg_rd_addr``
     - 600
     -
   * - ``cfg_rd_done``, ``cfg_rd_data``
     -
     - 600
   * - ``bp_grant``, ``bp_first``
     - 600
     -
   * - ``bp_valid``, ``bp_data``
     -
     - 600
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 600
     - 600

Minimum delays are 0, and outputs see a load of 10 fF. The partition's timing
views are written from constraints without driving cells, because the timing
model would otherwise count the driver into every arc.

Power
-----

The block has one supply, VDD and VSS. It is fed from flip-chip bumps, VDD
and VSS each on a 40 um grid over the L. The block's IR analysis models each
bump as source points on the M9 straps under its 16 um pad, so the chip's
bumps must follow that grid and pad size, or the analysis must be run again
with the chip's own bump map. The drop in the package and the bumps is the
chip's.

The block's limit on static IR drop is 2.5% a rail, measured from the bumps,
with 2.0% at the top and 0.5% in each partition. The analysis counts
each ``fakeram_256x64`` at 4 mW, each ``fakeram_256x128`` at 7 mW and each
``fakeregfile_64x64`` at 2 mW, as the specification gives. The macros alone
put 1.63 W/mm2 on a partition.

Scan
----

The block has 12 scan chains of inverting scan flops. Chains 0 to 7 run
through the four partitions, chains 8 to 10 hold the top's ``clk`` registers
and chain 11 its ``axil_clk`` registers. *Arnsberg-PCBF interface*, section Scan, and
*Arnsberg-PCBF design specification*, section Test, give the order, the
lengths and the inversion.

Release 1.2 against release 1.1
-------------------------------

Release 1.2 keeps the register map and every port. At the AXI4-Lite port, an access that needs no
table and writes no counter, presented in the first cycle of ``s_axil_aclk`` after ``rst_n``
rises, is now taken ahead of a table access or counter write that waited for the rise in both
phases of the rise, and the waiting access is taken up to one cycle of ``s_axil_aclk`` later than
in release 1.1 (*Arnsberg-PCBF interface*, sections Resets and Where requests meet). Both levels
are new layouts with a clock-path slew repair after the clock tree, so the netlists, parasitics
and timing views of both differ from release 1.1's; ports, outlines and scan chains do not. Every pin of both clock networks holds the 60 ps limit of clock nets at SS, TT
and FF (worst 56.7 ps at the top). The top's port registers of ``clk`` lie within 41.5 ps of the
clock's mean arrival at SS (top-release-36), against 45.9 ps in release 1.1. The package of
``make views`` is written from make-signoff-36's build (views-36); its views time the functional
mode at SS with 4.6 ps of setup slack and 9.8 ps of hold slack.

Release 1.1 against release 1.0
-------------------------------

Release 1.1 is release 1.0's top with ECO 1 (record 28) and the same partition. Its changes are
seen only at the AXI4-Lite port:

* A write to ``CHANNEL_ERRORS``, ``OVERRUNS`` or ``SKIPPED_SWEEPS`` with any byte strobe set
  clears that counter, and such writes wait while ``rst_n`` is low. *Arnsberg-PCBF interface*,
  sections Register map, Counter clears and Resets, gives the behaviour.
* ``INFO`` bits 15..8 read 2, so that software can tell the two releases apart.

Nothing else changes in the register map, at the other ports or in the datapath. The ECO keeps the
ports, pins, pin order, outline, clock tree and placement of release 1.0, and sign-off's frozen
check holds the changed top to release 1.0's database on all of these (run eco-signoff-2). The
scan chains are those of release 1.0: the ECO adds no register.

``make views`` wrote the package below from the changed top (run views-28), and each of its
checks passed on it: the top's timing views against its own timing at SS, TT and FF, the
chip-level trial in the notch (no routing violation), and the package timed alone in plain
OpenSTA. Release 1.0's abstract and timing views were written again by the same scripts from
top-final-11 and compared with the new ones:

* The abstract, ``pcbf_top.lef``, is the same byte for byte, so the outline, the L, the pins and
  the obstructions are unchanged.
* The timing views keep every arc of release 1.0 and add none. Off the AXI4-Lite port, no arc
  moved by more than 5.8 ps at SS (``scan_out[11]``, clocked by ``s_axil_aclk``, whose insertion
  grew by 1.9 ps). On the AXI4-Lite port, 490 of 596 arcs moved by more than 0.01 ps at SS. The
  largest are the clock-to-output of ``s_axil_awready`` and ``s_axil_wready``, which now pass
  through the hold on counter writes, later by up to 133 ps at SS (837 ps) and 76 ps at FF, and
  the setup constraints of ``s_axil_awaddr`` and ``s_axil_araddr``, larger by up to 79 ps at SS
  and 38 ps at FF. The chip should time the AXI4-Lite port on release 1.1's views, not 1.0's.
* The partition's views are release 1.0's, unchanged.

Hand-over package
-----------------

``make views`` writes the package under ``build/handoff/`` from the final
databases and checks it. Each item comes from the flow's final stage of the
run named in the README's status.

.. list-table::
   :header-rows: 1

   * - Item
     - Files
     - Checked by
   * - Partition abstract
     - ``pcbf_part/pcbf_part.lef``, and ``pcbf_part_slow.lib``,
       ``_typical.lib`` and ``_fast.lib``, each written in a session of its
       own
     - ``flow/scripts/view_checks.py`` when written, and flat timing against
       the views (``scripts/view_vs_flat.py``) in ``make signoff``
   * - Top abstract
     - ``pcbf_top/pcbf_top.lef``, the L as ``OVERLAP`` geometry with
       obstructions over the L only, and the supply pins on M9
     - ``scripts/notch_trial.sh``, a chip-level trial that places and routes
       in the notch
   * - Top timing views
     - ``pcbf_top/pcbf_top_slow.lib``, ``_typical.lib`` and ``_fast.lib``
     - ``scripts/top_view_checks.py`` when written
   * - Layouts
     - ``6_final.gds`` of both levels, the top's with the partitions merged
     - sign-off's drc and lvs at both levels
   * - Netlists and parasitics
     - ``6_final.v`` and ``6_final.spef`` of both levels. The kit has one set
       of extraction rules, so one SPEF serves every corner.
     - sign-off, and ``scripts/check_package.sh``
   * - Constraints for integration
     - ``pcbf_top/pcbf_top.func.sdc`` and ``pcbf_top.shift.sdc``, with
       ``pcbf_top/longlife.tcl`` for the derates and
       ``pcbf_top/clock_insertion.txt``
     - ``scripts/check_package.sh``, which times the package alone in plain
       OpenSTA in both modes at SS and FF
   * - Set-up scripts
     - ``pcbf_top/icg_liberty.sh``, and the flow and sign-off configurations
       under ``flow/`` and ``signoff/`` of this repository
     - ``scripts/check_package.sh`` runs ``icg_liberty.sh``

The project's own SDCs (``constraints/``) source the sign-off tool's helper,
which finds the register nearest the mean clock arrival. The SDCs for
integration name those registers instead, so they read in any OpenSTA
session. The register differs between the corners, so set ``pcbf_role`` to
``slow`` or ``fast`` before reading an SDC. The same variable selects the
ageing derate in ``longlife.tcl``. ``clock_insertion.txt`` gives the clock's
early and late arrival at each reference register, which is the insertion
delay that the port budgets of the table above assume. The chip must time the
block with propagated clocks, since the views' arcs hold the block's
insertion delay.

The timing views of both levels carry the long-life derates. Their setup and
hold constraints are computed from the block's own timing with the derates in
force, at the top's limits of 100 ps on data and 60 ps on clock transitions.
Each output has a latest and an earliest clock-to-output arc without derates,
which the chip derates with its own cell derate. The two arcs carry the
conditions ``clk`` and ``!clk`` (or the output's own clock pin), because
OpenSTA keeps only one arc of a kind between two pins. Other timers may read
such conditions differently. The views serve the functional mode and, with
scan enable free, shift as well.

OpenSTA passes no clock through the kit's clock gates while their SE pin is
held at 1, because of a condition on the gate's clock arc, so in shift mode
the registers behind every gate would go untimed. ``icg_liberty.sh`` writes
copies of the kit's sequential Liberty without that condition, which is what
sign-off reads too.
