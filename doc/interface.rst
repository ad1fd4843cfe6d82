Arnsberg-PCBF interface
=======================

Arnsberg-PCBF takes the filter bank's samples on ``s_axis_``, sends beam
powers on ``m_axis_`` and is set up over the AXI4-Lite port ``s_axil_``. The
ports and registers of ``pcbf_top`` below are specified fully enough to verify
from. Every number that a testbench needs is given here or in section
Arithmetic of *Arnsberg-PCBF design specification*.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.0 GHz. Every port except the AXI4-Lite port is timed on it.
   * - ``rst_n``
     - in
     - Core reset, synchronous to ``clk``, active low.
   * - ``s_axil_aclk``
     - in
     - AXI4-Lite clock, 500 MHz. It is ``clk`` divided by two in the chip's
       clock generator and rises with every other rising edge of ``clk``.
   * - ``s_axil_aresetn``
     - in
     - AXI4-Lite reset, synchronous to ``s_axil_aclk``, active low.

The two clocks are one related pair, so no synchronizer stands between the
domains. The skew between the ``clk`` and ``s_axil_aclk`` ports must stay
within 20 ps at the block's edge over all corners. The constraints add it to
the uncertainty of every path between the two clocks (*Arnsberg-PCBF
integration notes*, section Clocks).

Sample stream (``s_axis_``)
---------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``s_axis_tvalid``
     - 1
     - A vector is present. There is no ``tready``, because the block always
       takes the vector.
   * - ``s_axis_tdata``
     - 128
     - Sixteen complex samples of one channel. Input *k* (0 to 15) is in
       bits ``8k+7 .. 8k``, with the real part in ``8k+3 .. 8k`` and the
       imaginary part in ``8k+7 .. 8k+4``, each a 4-bit two's complement
       number.
   * - ``s_axis_tuser``
     - 5
     - Channel index, 0 to 31.

The filter bank sends channels 0 to 31 in order and then repeats. It sends at
most one vector every two cycles. A *block* is 16 such spectra, which is 512
vectors or 1,024 cycles at the full rate.

A block starts at a vector of channel 0. Each vector whose channel is not the
previous vector's plus one (modulo 32) is a channel error. It increments
``CHANNEL_ERRORS``, the block being written is discarded, and writing starts
again at the next vector of channel 0. That may be the erring vector itself.
A vector that arrives in the cycle right after another one is dropped and
counted as a channel error in the same way. A dropped vector does not become
the previous vector: channel *c*, then *c* + 1 in the next cycle, then *c* + 2
two cycles later counts two errors.

While ``rst_n`` is low every vector is dropped. After ``rst_n`` rises the
block starts at the next vector of channel 0.

Beam powers (``m_axis_``)
-------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``m_axis_tvalid``
     - 1
     - A word is present.
   * - ``m_axis_tready``
     - 1
     - The packetizer takes the word. It may stay low for any time.
   * - ``m_axis_tdata``
     - 64
     - Two beam powers, each a 32-bit two's complement number, with the
       earlier one in bits 31..0 and the later one in bits 63..32.
   * - ``m_axis_tlast``
     - 1
     - Last word of a sweep, complete or cut.
   * - ``m_axis_tuser``
     - 3
     - Bit 0: bits 31..0 hold no power. Bit 1: bits 63..32 hold no power.
       Bit 2: first word of a sweep.

The usual AXI4-Stream rules hold. A word is transferred in a cycle in which
``tvalid`` and ``tready`` are both high, and a word that is offered stays
unchanged until it is taken.

A sweep is the output of one pass of the beam engine over one dump. With
``BEAM_LANES`` lanes (value *L* in ``INFO``) and ``BEAM_COUNT`` beams (value
*N*), the powers of a sweep come in this order:

.. code-block:: text

   for pass p = 0 .. ceil(N / L) - 1
     for channel c = 0 .. 31
       for lane k = 0 .. L - 1
         if p * L + k < N: power of beam p * L + k in channel c

A complete sweep has 32 x N powers, so it fills whole words, with bit 2 of
``tuser`` on its first word and ``tlast`` on its last. A sweep that is cut
(see below) also ends with ``tlast`` on a whole word. When it has an odd
number of powers, its last word has bit 1 of ``tuser`` set. When it has an
even number, a word with bits 0 and 1 set (and zero data) follows the last
power. A sweep that is cut before it yields any power sends nothing.

A receiver must discard an unfinished sweep when it sees a word with bit 2 of
``tuser`` set before the unfinished sweep's ``tlast``. That happens only after
``rst_n`` was pulsed in the middle of a sweep, because ``rst_n`` clears the
output buffer without ending the packet.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``scan_en``
     - 1
     - Shift enable. Low in functional mode.
   * - ``scan_in``
     - 12
     - Chain inputs.
   * - ``scan_out``
     - 12
     - Chain outputs.

Chains 0 to 7 run through the four partitions in the order ``u_part0`` to
``u_part3``. Chains 8 to 10 hold the top's ``clk`` registers and chain 11 its
``s_axil_aclk`` registers. Every chain inverts, because the scan flip-flops
have only an inverting output. Both clocks are driven by the tester at 100 MHz
in shift mode.

AXI4-Lite port (``s_axil_``)
----------------------------

A 32-bit AXI4-Lite slave with 16-bit addresses: ``awvalid``, ``awready``,
``awaddr[15:0]``, ``wvalid``, ``wready``, ``wdata[31:0]``, ``wstrb[3:0]``,
``bvalid``, ``bready``, ``bresp[1:0]``, ``arvalid``, ``arready``,
``araddr[15:0]``, ``rvalid``, ``rready``, ``rdata[31:0]``, ``rresp[1:0]``.
There are no protection signals. Address bits 1..0 are ignored.

The slave takes one transaction at a time, from its acceptance until its
response has been taken. A write is accepted in the cycle
in which both ``awvalid`` and ``wvalid`` are high (``awready`` and ``wready``
rise together). When a write and a read are both presented in one cycle, the
write is taken first, so a read of the same address returns the new value.
The response is OKAY or SLVERR, never EXOKAY or DECERR. An address that is not
in the map answers SLVERR, and a write to it changes nothing. A write to a
read-only register (``ID``, ``INFO``, ``STATUS``, ``DUMP_COUNT``) is answered
OKAY and changes nothing. A read of ``STEER_ALL`` and an access outside the
map are answered SLVERR at once, also while ``rst_n`` is low.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x50434246
     - Block identifier.
   * - 0x0004
     - ``INFO``
     - RO
     - 
     - 2..0 ``BEAM_LANES``, 15..8 version (2).
   * - 0x0008
     - ``CONTROL``
     - RW
     - 0
     - 0 ``COMMIT`` (a write of 1 commits the configuration, reads 0),
       1 ``PAUSE``.
   * - 0x000C
     - ``STATUS``
     - RO
     - 
     - 0 commit pending, 1 sweep running, 2 core in reset. Bit 1 is set from
       the cycle after the dump boundary that starts a sweep until the
       sweep's last power or closing word has entered the output buffer, so
       words can still wait on ``m_axis_`` when it clears.
   * - 0x0010
     - ``DUMP_LEN``
     - RW
     - 160
     - 19..0 dump length in blocks, 1 to 1,048,575. A write of 0 stores 1.
   * - 0x0014
     - ``BEAM_COUNT``
     - RW
     - 256
     - 8..0 beams in a sweep, 1 to 256. A write of 0 stores 1, and a value
       above 256 stores 256.
   * - 0x0018
     - ``OUT_SCALE``
     - RW
     - 0
     - 4..0 right shift applied to the summed power.
   * - 0x001C
     - ``GRID_ORIGIN``
     - RW
     - 0
     - 15..0 *l0*, 31..16 *m0*, each 16-bit two's complement.
   * - 0x0020
     - ``GRID_STEP``
     - RW
     - 0
     - 15..0 *dl*, 31..16 *dm*, each 16-bit two's complement.
   * - 0x0024
     - ``CHANNEL_ERRORS``
     - RC
     - 0
     - 15..0 channel errors, saturating at 0xFFFF.
   * - 0x0028
     - ``OVERRUNS``
     - RC
     - 0
     - 15..0 sweeps cut at a dump boundary, saturating.
   * - 0x002C
     - ``SKIPPED_SWEEPS``
     - RC
     - 0
     - 15..0 sweeps not started because of ``PAUSE``, saturating.
   * - 0x0030
     - ``DUMP_COUNT``
     - RO
     - 0
     - 15..0 dumps completed, wrapping.
   * - 0x1000
     - ``STEER``
     - RW
     - none
     - Steering tables at 0x1000 + 0x200 x *p* + 8 x *e* + 4 x *h*, for
       partition *p* (0 to 3), entry *e* (0 to 63) and half *h* (0 for bits
       31..0).
   * - 0x1800
     - ``STEER_ALL``
     - WO
     - 
     - 0x1800 + 8 x *e* + 4 x *h* writes entry *e* of all four partitions.
       A read answers SLVERR.

Bytes of a register write are written where ``wstrb`` is set, and so are
bytes of a steering table write. The clamps of ``DUMP_LEN`` and
``BEAM_COUNT`` act on the field after this byte merge. The three counters
marked RC are the exception. A write to one of them with any bit of ``wstrb``
set clears all 16 bits of that counter, whatever its data, and a write with no
bit set changes nothing. Both are answered OKAY. Unused register bits read 0
and ignore writes. Counters, ``DUMP_COUNT`` among them, are reset by
``rst_n``, and ``INFO``, ``ID`` and ``STATUS`` by no reset. The other
registers are reset by ``s_axil_aresetn``. The steering tables are reset by
neither: software must write every entry after power-up.

Counter clears
~~~~~~~~~~~~~~

The counters count on ``clk``, and a write is taken on ``s_axil_aclk``, at
half the rate. A clear holds its counter at 0 through both cycles of ``clk``
that make up the cycle of ``s_axil_aclk`` in which the write is taken (the
cycle that ends with ``awready``, ``wready``, ``awvalid`` and ``wvalid`` all
high). An increment in either of those two ``clk`` cycles is lost, and an
increment in the next ``clk`` cycle is the first to count. A read of the
counter, which the slave takes after the write's response, therefore returns
the number of increments since the clear. For example, a counter at 0xFFFF
that is cleared, and incremented once in the first ``clk`` cycle after the
write is taken, reads 1. Version 1 of the block had no clear, and its counters
were read-only.

Counted from the pins, a vector with a channel error reaches
``CHANNEL_ERRORS`` one ``clk`` cycle after it is sampled, and the 448th vector
of a block that cuts a sweep reaches ``OVERRUNS`` three cycles after it. A
skipped sweep counts at the end of the cycle after its dump boundary, whose
place section Dumps and sweeps gives.

The clear is decoded from the slave's own registers, not from ``awvalid``,
``wvalid`` or ``s_axil_aresetn``, so that it reaches the counters in a whole
``clk`` cycle. Under the AXI4-Lite rule that a valid signal stays high until
its handshake, this makes no difference, with one exception: a counter write
that ``s_axil_aresetn`` abandons in the cycle in which it would have been
taken still clears the counter.

Configuration, commit and pause
-------------------------------

``DUMP_LEN``, ``BEAM_COUNT``, ``OUT_SCALE``, ``GRID_ORIGIN`` and ``GRID_STEP``
are written freely and do nothing by themselves. A write of 1 to
``CONTROL.COMMIT`` copies all five in one cycle into a committed set and marks
it pending. The core loads its working copy from the committed set

* at the first dump boundary after the commit, if it is still pending, and
* in the first cycle after ``rst_n`` rises, whether or not it is pending.

This load clears the pending mark. After a pulse of ``rst_n`` that only one
``clk`` edge samples low, and that edge not one of ``s_axil_aclk``, the mark
can stay set until the next boundary, which loads the same set again.

A grid written in several accesses therefore never applies half-written, and
writes after a commit do not reach the pending load. A second commit before
the boundary replaces the first. ``s_axil_aresetn`` returns the committed set
to the reset values and cancels a pending load, so an AXI4-Lite reset alone
changes nothing in the core until the next commit, and the core picks the
reset values up only at the next ``rst_n``.

A newly loaded ``DUMP_LEN`` applies to the dump that starts at that boundary.
The new grid, ``BEAM_COUNT`` and ``OUT_SCALE`` apply to the sweep that starts
at that boundary.

``PAUSE`` is read by the core directly. While it is set, no sweep starts, and
a sweep that is running finishes. Each dump boundary at which a sweep would
have started while paused increments ``SKIPPED_SWEEPS``.

Steering table writes go to the table at once: a write reaches the partition
within 8 cycles of its acceptance, and each step that reads the entry after
that uses the new value. A step reads each entry once, so a beam's power in one
channel uses either the old or the new value of a 32-bit half, never a mix of
the old and new of one write. A 64-bit entry written as two halves can be used
half-new for some steps. Software that wants every beam of a sweep under one
set of weights sets ``PAUSE``, waits until ``STATUS`` bit 1 is clear, writes
the tables and clears ``PAUSE``.

A steering table read is answered within 48 cycles of ``clk`` after the read
is accepted. Within a sweep it is served in the access slot of the next
channel step, and with no step running it is served at once. The one
exception is the first table access after ``s_axil_aresetn``: when a table
read was abandoned by that reset, the new access waits until the abandoned
one has finished in the core, and its answer can take up to 100 cycles.

Dumps and sweeps
----------------

The core integrates visibilities for ``DUMP_LEN`` blocks, then freezes them
and starts a new dump into the other half of its memory. While the next dump
is integrated, the beam engine sweeps the frozen one. Blocks are counted from
the first whole block after ``rst_n``, and discarded blocks do not count, so
with a fixed ``DUMP_LEN`` of *D* dump *n* holds blocks nD to nD + D - 1.

A block is broadcast to the partitions after it has been received in full,
so the *dump boundary* between dump *n* and dump *n* + 1 is the ``clk`` edge 6
to 9 cycles after the edge that samples the last vector of block (n + 1)D,
the first block of the next dump, depending on the block's phase in the
corner turn. A pending commit loads at that edge, ``DUMP_COUNT`` changes at
the edge before it, and ``PAUSE`` is read in the cycle after it, at whose end
``SKIPPED_SWEEPS`` counts.

* The first dump after ``rst_n`` starts with the first whole block. It is
  complete at its end boundary, so it is swept. The end of that first block
  is a dump boundary too, although it ends no dump: a pending commit loads
  there, so its ``DUMP_LEN`` sets dump 0.
* A sweep starts at every dump boundary that ends a complete dump, unless
  ``PAUSE`` is set.
* The core stops starting channel steps when 448 of the 512 vectors of the
  first block of the next dump have been received. A sweep that has not
  finished its steps then is *cut*. No step is granted later than two
  cycles after the edge that samples the 448th vector. That vector cuts the
  sweep even when its block is discarded later, and a sweep is cut once. The
  powers of the steps already started are sent, the sweep ends as described
  under Beam powers, and ``OVERRUNS`` increments.
* A sweep of 256 beams takes 1,088 x ceil(256 / ``BEAM_LANES``) cycles of
  steps: 278,528 with one lane, as built, so a ``DUMP_LEN`` of 273 blocks or
  more lets it finish at the full input rate (137 with two lanes).

The beam engine grants a channel step only when the output buffer has room for
the step's powers, so ``m_axis_tready`` held low stalls the sweep and never
drops a power. A sweep stalled past the next boundary is cut there.

Resets
------

``rst_n`` alone resets the whole ``clk`` domain: the corner turn, the
partitions' correlators, visibility control and beam engines, the output
buffer (words not yet taken are lost, and ``m_axis_tvalid`` falls in the next
cycle) and the counters. The visibility memories and steering tables keep their
contents, but the next dump is integrated from scratch, and no sweep starts
until a complete dump has been integrated after the reset. While ``rst_n`` is
low, register accesses over AXI4-Lite go on, but steering table accesses and
writes to the three counters are not accepted (``awready``, ``wready`` and
``arready`` stay low for them). A read of a counter goes on and returns 0.
The ready signals and the counters follow the pin through registers, so a
counter access accepted at the first edge of ``s_axil_aclk`` at which
``rst_n`` is low is taken as if ``rst_n`` were still high. A read then returns
the value from before the reset, and a clear is answered OKAY. The counter
reads 0 after that edge in either case. A table read or
write that was accepted and not yet answered when ``rst_n`` falls completes
with SLVERR. A write so answered may or may not have reached the table. An
answer that is given at the very edge of ``clk`` at which ``rst_n`` is first
sampled low may be either SLVERR or the access's own response.

``s_axil_aresetn`` alone resets the AXI4-Lite slave, the registers and the
committed set. A transaction in flight is abandoned. No response from before
the reset is delivered after it, and a table read in flight is answered to
nobody. A table write that the reset abandons in the cycle in which it would
have been taken does not reach the table. While it is low, ``awready``,
``wready``, ``arready``, ``bvalid`` and ``rvalid`` are low. The core goes on with its working copy and the current
``PAUSE`` value is replaced by 0, so the core resumes sweeping.

In the first cycle after either reset ends, every port accepts a transfer as
usual. The first cycle of ``s_axil_aclk`` after a reset rises is the first
one throughout which that reset is high. When ``rst_n`` is driven high after
a ``clk`` edge that is not an edge of ``s_axil_aclk``, that cycle starts at
the next edge of ``s_axil_aclk``.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Table write and beam read of one entry in one cycle
     - The read returns the old value, and the next step that reads the entry
       the new one.
   * - Table read during a sweep
     - Served in the access slot of the next step, within 48 cycles. The
       beams are unchanged.
   * - Table read with no step running (paused, before the first dump, or
       ``m_axis_tready`` low)
     - Served at once, within 48 cycles.
   * - Write and read presented in one cycle
     - The write is taken first.
   * - Commit and dump boundary in one cycle
     - The commit takes effect at the next boundary.
   * - Dump boundary during a sweep
     - The sweep is cut as described above, and ``OVERRUNS`` increments.
   * - ``m_axis_tready`` low across a boundary
     - No power is lost, and the cut sweep ends with ``tlast`` on a whole
       word.
   * - Channel index out of order
     - Counted. The block is discarded and writing restarts at channel 0.
   * - ``rst_n`` during a table access
     - SLVERR, as above.
   * - Table access or counter write waiting for ``rst_n`` to rise, and an
       access on the other channel
     - An access that needs no table and writes no counter is taken ahead of
       the waiting one, also when it is presented in the first cycle of
       ``s_axil_aclk`` after ``rst_n`` rises. A read of a counter so taken
       returns 0 while ``rst_n`` is low, and the increments since ``rst_n``
       rose when it is taken after the rise. Two waiting accesses are both
       taken after ``rst_n`` rises, the write first.
   * - ``s_axil_aresetn`` during a table access
     - No response is delivered.
   * - Counter clear and an increment of that counter in one ``clk`` cycle
     - The increment is lost if the cycle is either of the two ``clk``
       cycles of the ``s_axil_aclk`` cycle in which the write is taken, and
       the counter reads 0 after the write. An increment in the next ``clk``
       cycle counts.
   * - Counter clear at 0xFFFF, and an increment in the first ``clk`` cycle
       after the ``s_axil_aclk`` cycle in which the write is taken
     - The counter reads 1.
   * - Counter clear and a read of the same counter presented in one cycle
     - The write is taken first, and the read returns the increments since
       the clear (0 with none).
   * - Counter clear presented while ``rst_n`` is low, with a read presented
       beside it until ``rst_n`` rises
     - The clear waits with ``awready`` and ``wready`` low, and each read is
       taken ahead of it. A counter read returns 0 while ``rst_n`` is low, and
       the increments since the rise after it. After ``rst_n`` rises, the
       clear is taken and answered OKAY.
   * - Counter clear presented in the first cycle of ``s_axil_aclk`` after
       ``rst_n`` or ``s_axil_aresetn`` rises
     - Taken as usual and answered OKAY, and the counter is cleared.
   * - ``s_axil_aresetn`` in the cycle in which a counter clear would be
       taken
     - No response is delivered, and the counter is cleared.
