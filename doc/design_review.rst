Arnsberg-PCBF design review
===========================

The plan was reviewed before any design work by working concrete cases through
it, from the requirements and the plan alone. One pass covered ordinary
operation, one limits, errors and mode changes, and one the budgets. Each
finding below was shown with its failing case, and the plan and the
specification carry its fix. R13 to R17 come from a second reading of the
plan. F1 to F4 and H1 to H4 come from a reading of the constraints, flow,
records and hand-over views after the first signed-off layouts, and F5
from the misses of the first clean build. E1 to E4 come from the review of
ECO 1 (the counter clears of release 1.1), given the requirements, the
specification and the change. D1 to D8 come from the review of release 2.0's
plan, the recovery of the area and power that repair spent. Release 2.0 was
set aside before its sign-off so that defects could be closed first, and its
flow left the build. It stands at commit e8168db, where the runs of record 29
were made, and the rows that wait for its runs say so. Later
changes to the architecture are reviewed the same way and added here.
Testbench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A burst's last MACs are at cycles 30 and 31, and the next burst
       reloads the accumulators at 32 and 33, while the read-add-write of
       word 20 lands only at about cycle 52. Channel *c* then gets channel
       *c* + 1's partial sum in every burst.
     - serious
     - The 34 sums are copied into an 832-flop hold register at each burst
       end, and each word's sum travels down the accumulate pipeline with
       its address.
     - ``+test=bursts``
   * - R2
     - The steering table is read in all 33 cycles of every step for a whole
       sweep, so an AXI4-Lite table read waits up to 135,000 cycles or
       steals a lane's entry.
     - serious
     - A 34th cycle in every step serves a pending table read. A pass is then
       1,088 cycles, and a sweep at two lanes 139,264 cycles, 13% inside
       160 us.
     - ``+test=tables``
   * - R3
     - A gain written at pass 64 applies to beams 128 to 255 only, and a
       taper written to one partition changes only that partition's partial.
     - serious
     - Writes land at once and take effect from the next step that reads the
       entry. A pause bit lets software update every table between sweeps.
     - ``+test=tables``
   * - R4
     - A dump boundary between the writes of the grid's origin and step sends
       a whole sweep out with a mixed grid. An AXI4-Lite reset across a
       boundary copies reset values into the core.
     - serious
     - The core's working copy loads only at the first boundary after a
       commit.
     - ``+test=grid``
   * - R5
     - With ``rst_n`` pulsed alone during a pending table read, ``rvalid``
       never rises. With ``s_axil_aresetn`` alone, the first read after it
       gets the old answer.
     - serious
     - The access slot bounds the wait. A read pending at ``rst_n`` completes
       with SLVERR, and no response from before ``s_axil_aresetn`` is
       delivered after it.
     - ``+test=resets``
   * - R6
     - The last channel-31 burst is added into the frozen half for about 40
       cycles after the dump marker, while the first step of the new sweep
       could already read it.
     - serious
     - The first step of a sweep is granted a fixed 64 cycles after the
       marker.
     - ``+test=last_block``
   * - R7
     - After ``rst_n`` alone the core's copy holds reset values until a
       boundary, so the first dump is integrated and scaled with the wrong
       length and scale.
     - serious
     - The working copy also loads in the first cycle after ``rst_n`` ends.
     - ``+test=core_reset``
   * - R8
     - A sweep cut after an odd number of powers leaves half a word in the
       packer, and every word of the next sweep is shifted by one power.
     - serious
     - Every sweep ends with ``tlast`` on a whole word, and ``tuser`` marks an
       empty half-word.
     - ``+test=cut``
   * - R9
     - About 563 east-west signals meet 437 tracks on M4 and M6 in the 12 um
       spine, with M2 taken by the cells of the stage-2 bank.
     - serious
     - The partials are added and the readback multiplexed at the centre,
       the table is written 32 bits at a time, and scan and reset come up
       the vertical channel. About 280 signals remain.
     - the top's global route with no overflow in the channels, with the
       channel usage in the run record
   * - R10
     - Macros alone put 1.63 W/mm2 on a partition. With bumps 40 um apart
       and one source point each, the top alone reads about 1.8% before
       logic power, and 4.9% if the pitch alternates rails.
     - serious
     - 0.5% of drop in the partition and 2.0% at the top, VDD and VSS bumps
       each on a 40 um grid, each modelled under its 16 um pad, and a grid
       designed for the density.
     - sign-off IR drop at both levels
   * - R11
     - 1000 - 30 - 38 - 1.12 x 125 leaves about 790 ps of derated path, which
       a 700 ps logic stage fills before wire, net derate and the skew of
       gated branches.
     - serious
     - About 600 ps of SS logic a stage.
     - placed timing at SS with scan flops, clock gates, derates and
       uncertainty, within 5% of the period
   * - R12
     - Instances that have only a typical view need a 10% derate at
       sign-off, and each macro input needs about five hold buffers. That is
       about 3,300 cells a partition and 2,700 at the top that synthesis does
       not show.
     - serious
     - 10% derates on the macros (1.177 late at SS), and ``BEAM_LANES``
       chosen against the placed cell count.
     - sign-off early run (constraints), and the cell counts at synthesis and
       after placement in the run records
   * - R13
     - A steering table read waits for the next access slot. With no step
       running (paused, before the first dump, or with ``m_axis_tready``
       low) no slot comes, and the AXI4-Lite port hangs.
     - serious
     - A table read with no step running is served at once, as the interface
       states.
     - ``+test=tables``, reading before the first dump, while paused and
       with ``m_axis_tready`` low
   * - R14
     - The core's copy loads from the live registers, so a grid partly
       rewritten after a commit, or ``s_axil_aresetn`` after a commit,
       reaches the core half-written at the boundary.
     - serious
     - A commit copies the five fields in one cycle into a committed set.
       The core's copy loads only from that set, and ``s_axil_aresetn``
       cancels a pending load.
     - ``+test=grid``, and ``+test=core_reset`` for the load at ``rst_n``
   * - R15
     - A gap of a few cycles between blocks moves a burst start off the
       4-cycle grid, so the visibility reads of one drain and the writes of
       the one before meet on one bank.
     - serious
     - The corner turn starts each block on phase 0 of a free-running 4-cycle
       counter.
     - ``+test=gaps``, with gaps of 1 to 8 cycles
   * - R16
     - Paths between ``clk`` and ``axil_clk`` are timed as a related pair,
       but no budget covers skew between the two clock ports.
     - moderate
     - At most 20 ps of port skew, stated in the integration notes and added
       to the setup and hold uncertainty between the clocks.
     - sign-off timing (constraints and slack)
   * - R17
     - ``rst_n`` in mid-sweep clears the output buffer without ending the
       packet, so the receiver joins the rest of one sweep to the next.
     - moderate
     - Bit 2 of ``m_axis_tuser`` marks the first word of every sweep, and the
       receiver discards an unfinished sweep when it sees it.
     - ``+test=cut``, whose last part pulses ``rst_n`` in mid-sweep
   * - F1
     - The partition's timing views leave out the long-life derates, because
       ``write_timing_model`` sets the SDC's derates aside. They also time
       the ports at zero transition and give only the latest clock-to-output
       path. On top-final-5, ``bc_data[50]`` into u_part3 read +42.4 ps of
       hold on the views and -3.2 ps flat. On top-final-7 the views read up
       to 71.7 ps better than flat (``u_part0/rst_n`` setup at SS).
     - serious
     - Each setup and hold constraint is computed again with the derates and
       at the top's transition limits, and each output gets a latest and an
       earliest clock-to-output arc (record 25). The top is built again on
       these views.
     - ``scripts/view_vs_flat.py`` in ``make signoff``, which fails where a
       partition pin reads more than 2 ps better on the views than flat. It
       fails on record 24's views (2,250 pins) and passes on the new ones
       (record 25), with a fault case in CI.
   * - F2
     - Flat timing picked its port reference register from all registers,
       the partitions' among them, while sign-off sees the top's own. On
       top-final-6, ``scan_in[8]`` to ``scan_in[10]`` failed hold flat by up
       to 18.7 ps and passed on the views, and a fixed 37 ps port margin in
       the final ECO stood in for the cause.
     - moderate
     - The top's SDCs take the reference registers from the timing on the
       views, which names them for flat timing. The 37 ps margin is removed.
     - ``scripts/flat_timing.sh`` prints the hold of every input port group
       on the views and flat at both corners, and fails where they differ.
       On top-final-7 every group is equal (record 25).
   * - F3
     - The signed-off layouts of record 24 were built stage by stage over
       several flow versions, and a clean build had never run, so an input
       missing from a stage's digest could leave a stale stage unseen.
     - serious
     - The hook scripts sourced by each stage were checked against the
       stage lists, and ``make signoff`` ran from an empty build folder. It
       also showed that a ``make -j`` reached ORFS and ran the GDS step
       ahead of its DEF, which ``make signoff`` no longer does.
     - The clean run of record 26. The partition came out the same byte for
       byte as the cached one. The top, built on the new views, missed
       setup by 10.6 ps at SS (F5). A second clean run (record 27) passed
       sign-off at both levels and every own check, the partition again the
       same byte for byte.
   * - F4
     - The top's non-leaf clock wire is 85.9% on M6-M7, 0.9 points above the
       limit (top-final-7), and 83.3% on the clean build (top-final-9).
     - minor
     - Of top-final-9's 642.7 um off the clock layers, 311.6 um are pieces
       of up to 2 um at pins and vias. The longer runs are vertical legs on
       M5 beside the vertical channel, where M7 is full: the global router
       put most of them there, and the detailed router one. An incremental
       route with the lower layers closed left them as they were; the fill
       step now routes the nets with such runs again in a session of its
       own, with every layer below M6 closed (record 27).
     - ``scripts/clock_layers.py`` in ``make signoff``, which prints the
       breakdown at each level: 90.7% on a trial of the fill step on
       top-final-9, and 92.0% in the clean run (top-final-10, record 27).
   * - F5
     - The clean build's top missed setup at SS by 10.6 ps on three paths
       from ``scan_in`` into u_part0 (top-signoff-9). The final stage timed
       the port budgets from the registers that ``write_sdc`` froze after
       the tree, which arrive about 20 ps before those that sign-off
       chooses on the finished layout, so the flow read the paths at
       +9.3 ps; and the links run 140 um on M3 from the south edge, so that
       no swap or sizing could recover the 20 ps.
     - serious
     - The final stage asks sign-off's SDC helper for the reference
       registers on its own extracted wires and sets every port budget
       again against them, then repairs setup at SS to 10 ps. The tree puts
       the partitions' clock pins 20 ps later, which the paths out of the
       partitions (133.7 ps of setup, 7.8 ps of hold at FF) and into them
       (32.4 ps of hold at FF) allowed (record 27).
     - Sign-off's slack check: +5.4 ps at SS in the clean run
       (top-signoff-10, record 27), and flat timing +5.4 ps.
   * - H1
     - The top's abstract, written with ``-bloat_occupied_layers``, covers
       the whole bounding rectangle, so the chip can neither place cells in
       the notch nor route over it.
     - serious
     - The abstract is written from the database, with the L as OVERLAP
       geometry, obstructions over the L only, the pins' own shapes and the
       supply pins on M9.
     - ``scripts/notch_trial.sh`` in ``make views`` places two cells in the
       notch and routes between them and into a notch-edge pin. It passes
       on the new abstract and fails on a covered one (fault case).
   * - H2
     - The top's SDCs source the sign-off tool's helper to put the port
       budgets against the mean clock arrival, which a chip team's STA
       session does not have.
     - serious
     - ``scripts/integration_sdc.tcl`` writes an SDC for each mode that names
       the reference registers that the top's timing chose at each corner,
       with a set-up script for the derates whose role is set by one
       variable. The package also holds ``icg_liberty.sh``, which writes the
       kit's sequential Liberty with the clock gates' arc condition removed,
       since OpenSTA passes no clock through a gate with SE held at 1.
     - ``scripts/check_package.sh`` in ``make views`` times the package alone
       in plain OpenSTA in both modes at SS and FF, with no unconstrained
       endpoint and no warning. On top-final-7 it gave sign-off's figures
       (setup +7.2 ps, hold +21.9 ps at SS and +16.9 ps at FF), and on the
       release layout top-final-10 it passed with them (setup +5.4 ps, hold
       +10.0 ps at SS and +13.4 ps at FF, record 27). It fails on a
       package without its SPEF (fault case).
   * - H3
     - The integration notes and the specification gave the planned outline
       (459 x 306 um, notch 138 x 107 um) where the built die is 533.52 x
       349.11 um, so a chip floorplan would reserve a slot 74 um too narrow.
     - serious
     - The specification derives the outline again from part-final-4, and
       the integration notes give the built outline, notch, macros and pins.
     - ``scripts/outline_table.py`` writes the tables from the final
       database (``make doc-tables``).
   * - H4
     - The top's hand-over views come from ``write_timing_model`` alone, so
       they leave out the long-life derates, time the ports at zero
       transition and give only the latest clock-to-output path.
     - moderate
     - The top's views are written as the partition's are, with each
       constraint and arrival computed again per clock (record 25's
       method). At SS the constraints moved by up to 137.6 ps
       (``scan_en`` to ``axil_clk``), and the earliest output arcs lie up to
       154.7 ps before the latest.
     - ``scripts/top_view_checks.py`` in ``make views``, which fails where the
       written view differs from the top's own timing by more than 0.01 ps,
       or a port and clock pair has a slack without an arc. It fails on a
       model with one constraint moved by 5 ps (fault case).

Smaller points were taken into the plan at the same time. Clock gates are
forced open while their domain's reset is asserted, so the registers behind
them reset. The late cell derate at SS is 1.05 x 1.07 = 1.124. No bank is
turned by 90 degrees, and the banks line two far edges of a partition. The
stage-2 to stage-3 hop of the broadcast loses about 50 ps of hold at SS aged,
which the top repairs.

ECO 1's review (the counter clears):

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - A read of ``CHANNEL_ERRORS`` is waiting in the slave when ``rst_n``
       falls, and is accepted at the first edge of ``s_axil_aclk`` at which
       ``rst_n`` is low. It returns 9, the count from before the reset,
       where the request says that a counter read during ``rst_n`` returns 0.
       The counters' reset follows the pin through two registers.
     - minor
     - Not changed in the logic. Gating the three counters' read data with
       the core reset gives 0 from that edge, but it changes the cones of 16
       read data registers, about 146 cells of the ECO against its bar of
       300. The interface gives the outcome at that edge instead: an access
       accepted there is taken as if ``rst_n`` were still high, and the
       counter reads 0 after it.
     - ``+test=counter_clear``
   * - E2
     - A clear of ``CHANNEL_ERRORS`` has ``awready`` and ``wready`` high when
       ``rst_n`` falls, and is accepted at the next edge of ``s_axil_aclk``
       and answered OKAY, although the request says that a counter write is
       not accepted while ``rst_n`` is low.
     - minor
     - Not avoidable within the port budgets. The ready signals are
       registers that can follow ``rst_n`` only at the next edge, and a
       path from the pin to ``awready`` would cross the die inside the 100 ps
       that the 900 ps output budget leaves. Table writes have the same
       window in release 1.0. The interface gives the outcome: OKAY, and the
       counter reads 0 afterwards.
     - ``+test=counter_clear``
   * - E3
     - A clear waits for ``rst_n``, ``rst_n`` rises, a channel error is
       counted, and a read of ``CHANNEL_ERRORS`` taken ahead of the clear
       returns 1. The interface said that such a read returns 0.
     - minor
     - The interface now says that a counter read returns 0 while ``rst_n``
       is low, and the increments since the rise after it.
     - ``+test=counter_clear``
   * - E4
     - The clear's decode runs from the slave at the south edge to the
       counters in ``u_ingest``, about 250 um away, and some of its gates are
       shared with the logic of ``s_axil_awready``. Gates placed only beside
       their loads would lengthen the ready outputs' paths, and an unbuffered
       net of that length breaks the 100 ps slew limit.
     - minor
     - The ECO places each new cell at the mean of its placed pins, repairs
       slew and fanout on the new nets, and gives each released net that now
       drives new cells and reads over 80 ps either a larger driver in place
       or a buffer for the new loads. The clear is decoded from the slave's
       own nets only, since a reused decode in ``u_regs`` had cost it 270 ps.
       Sign-off's timing and electrical checks judge the changed top.
     - top-eco1-12 (the changed paths on extracted wires: +185 ps at SS);
       eco-signoff-2 (setup +5.3 ps, no pin over the slew limit, worst
       86.5 ps)
   * - D1
     - The first commit of release 2.0 folds ECO 1 into rtl/ while ``make ci``
       still builds ECO 1's patched copy, whose patch fails on RTL that
       already holds the change.
     - serious
     - ECO 1's wiring leaves the CI, sign-off and views paths in the same
       commit, and the ECO stage is reached only with ``ECO_NAME`` and
       ``ECO_PATCH``.
     - ci-30 (``.ci/run`` on a fresh clone of a59f436)
   * - D2
     - A spare flip-flop is dont_touch, which stops the tree builder
       (ODB-0370); the scan swap would make it a scan flop, the chain
       stitching stops at its tie cell, and the floorplan check fails a flop
       that is no scan flop or on no chain.
     - serious
     - Release 2.0's spares hold no flip-flop.
     - ``make fault-floorplan`` at e8168db: a spare ``DFFHQNx1`` and an
       unchained spare ``SDFHx1`` beside a cluster each fail the floorplan
       check; scan shift on the built spares not run
   * - D3
     - A floor of 2 ps on hold slack below release 1.1 forbids the recovery,
       since hold margin above what sign-off needs is what the job recovers.
     - serious
     - The 2 ps bound applies to setup only, and hold margins are set by path
       class from the gap to sign-off.
     - the gap by class on release 1.1 (record 29); the measurement on 2.0's
       first routed database is not run yet
   * - D4
     - The SLVT share rises as LVT hold buffers leave its denominator, so the
       25% bound alone lets the count of SLVT cells grow.
     - serious
     - The SLVT count is bounded at release 1.1's at each level.
     - not covered yet: the share script does not print the count beside 1.1's
   * - D5
     - A goal on a figure of the project's own, such as the cells added after
       placement, fails sign-off's goals check, which knows only its own
       figures.
     - serious
     - Only ``cell_area_um2`` and ``power_mw`` are goals; the added cells
       stand in the README's table.
     - part-signoff-12's goals check reads both figures
   * - D6
     - The release's figures are committed to runs/signoff.csv before the
       record that explains them.
     - minor
     - The record is written before the release run.
     - not covered yet (no release run)
   * - D7
     - Moving an SRAM's clock earlier costs setup into its inputs and hold out
       of its outputs, which no check watches.
     - minor
     - The record gives both, before and after.
     - release 1.1's side only (record 29: about 600 ps of setup into the
       inputs, 196 ps of clock-to-output at FF); 2.0's side not measured yet
   * - D8
     - The job's bounds on added cells come from the records' figures, which
       come from earlier builds.
     - minor
     - The bounds come from the breakdown of 1.1's own build.
     - runs/29-breakdown-1.1.txt (10,309 cells added in the partition, 11,096
       at the top)
