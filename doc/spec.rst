Arnsberg-PCBF design specification
==================================

Arnsberg-PCBF is the post-correlation beamformer of a 16-input radio-array
correlator chip. It takes the filter bank's channelized samples, correlates
every pair of inputs, integrates the visibilities over a dump, and then steers
a grid of up to 256 beams through the frozen visibilities to give a power
spectrum for each beam. It runs at 1.0 GHz on ASAP7 and is signed off at the
slow corner (SS, 0.63 V, 100 C) with a long-life set-up: a 7% ageing derate on
top of 5% on-chip variation.

The ports and registers are given in the interface document. This document
gives the structure, the arithmetic and the boundary between the top and its
partitions.

Structure
---------

The block has two levels. ``pcbf_top`` holds the ingest, the corner turn,
the broadcast, the AXI4-Lite slave and registers, the sweep control, and the
combine and output stages. It instantiates four identical partitions,
``u_part0`` to ``u_part3``, of module ``pcbf_part``, hardened once. Partition
*k* has ``id_strap`` tied to *k* and owns a quarter of the correlation
triangle: 30 cross products and 4 autos.

``BEAM_LANES`` (1 to 4) is set once in the package ``pcbf_pkg`` and read by
both levels, so the partition is instantiated without a parameter override.

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Job
   * - top
     - ``pcbf_ingest``
     - Registers the stream at the pins and checks the channel order.
   * - top
     - ``pcbf_corner_turn``
     - Writes a block into one half (two 256x128 SRAMs) and reads the other
       half as 32 bursts of 16 vectors of one channel. Counts blocks into
       dumps and marks dump boundaries.
   * - top
     - ``pcbf_broadcast``
     - Stage 2 of the broadcast, at the centre of the partition array.
   * - top
     - ``pcbf_axil_slave``
     - AXI4-Lite protocol.
   * - top
     - ``pcbf_regs``
     - Registers, committed set and the core's working copy.
   * - top
     - ``pcbf_cfg_bridge``
     - Steering table accesses and grid writes to the partitions, and the
       readback multiplexer at the centre.
   * - top
     - ``pcbf_sweep_ctrl``
     - Starts, paces, pauses and cuts sweeps, and grants channel steps.
   * - top
     - ``pcbf_combine``
     - Adds the four partial powers at the centre, then scales, saturates and
       packs them in the hub.
   * - top
     - ``pcbf_out_stream``
     - Output buffer and ``m_axis_``.
   * - partition
     - ``pcbf_bc_input``
     - Stage 3 of the broadcast, in four copies, one for each lane group.
   * - partition
     - ``pcbf_xsel``
     - Strap-selected input multiplexers for the correlator lanes.
   * - partition
     - ``pcbf_xlane``
     - 17 lanes, each with one complex multiply-accumulate a cycle and two
       products.
   * - partition
     - ``pcbf_vis_accum``
     - Burst hold register and the read-add-write into the active half.
   * - partition
     - ``pcbf_vis_banks``
     - Eight 256x64 visibility banks and their port multiplexers.
   * - partition
     - ``pcbf_steer_table``
     - The 64x64 steering table (register file, one read and one write port).
   * - partition
     - ``pcbf_beam_ctrl``
     - Channel steps, the frozen half's reads and the table access slot.
   * - partition
     - ``pcbf_beam_lane``
     - One beam: phase, sine and cosine, weight, product and 40-bit
       accumulate.

Memories sit behind the wrappers ``pcbf_sram_256x128``, ``pcbf_sram_256x64``
and ``pcbf_regfile_64x64``, and clock gates behind ``pcbf_clock_gate`` (the
ASAP7 integrated clock gate, with its test enable on ``scan_en``). A clock
gate is forced open while ``rst_n`` is low, so the registers behind it reset.

Arithmetic
----------

All numbers are two's complement unless called unsigned. ``>>>`` is an
arithmetic right shift, which rounds towards minus infinity.

Correlation
~~~~~~~~~~~

Sample *x* of input *i* has real part ``xr`` and imaginary part ``xi``, each
from -8 to 7. The product of inputs *i* and *j* is

.. code-block:: text

   re = xr_i * xr_j + xi_i * xi_j
   im = xi_i * xr_j - xr_i * xi_j

so the product is x_i times the conjugate of x_j. An auto (*i* = *j*) has
``re = xr^2 + xi^2`` and no imaginary part. A product lies in -112 to 128, and
a burst of 16 in -2,048 to 2,048, which fits 13 bits.

The 120 cross pairs are numbered in the order (0,1), (0,2) .. (0,15), (1,2)
.. (14,15). Partition *k* owns cross pairs 30k to 30k+29 and the autos of
inputs 4k to 4k+3.

Visibility words
~~~~~~~~~~~~~~~~

A partition keeps 32 words of 64 bits for each channel:

.. list-table::
   :header-rows: 1

   * - Word
     - Bits 31..0
     - Bits 63..32
   * - *w* = 0 to 29
     - re of cross pair 30k + *w*
     - im of cross pair 30k + *w*
   * - 30
     - auto of input 4k
     - auto of input 4k+1
   * - 31
     - auto of input 4k+2
     - auto of input 4k+3

Each half is a sum over the dump of the burst sums, in 32 bits. The first
burst of each channel in a dump writes its sum instead of adding it, so no
clearing pass is needed. With at most 2,048 a burst and at most 2^20 - 1
bursts a dump, no half overflows.

The visibility memory has two halves of four banks. Half *h* is banks 4h to
4h+3, and word *w* of channel *c* lies in bank 4h + (w mod 4) at address
8c + floor(w / 4).

Steering table
~~~~~~~~~~~~~~

Each partition has its own table of 64 entries of 64 bits.

.. list-table::
   :header-rows: 1

   * - Entries
     - Bits 15..0
     - Bits 31..16
     - Bits 47..32
     - Bits 63..48
   * - *w* = 0 to 31 (word entries)
     - *u* (signed)
     - *v* (signed)
     - taper *ta* (unsigned)
     - taper *tb* (unsigned)
   * - 32 + *c* (channel entries)
     - frequency scale *s* (unsigned)
     - gain *g* (unsigned)
     - not used
     - not used

Bits that are not used are stored and read back. *tb* is used only by words
30 and 31, where it weights the second auto of the word.

Beam power
~~~~~~~~~~

Beam *b* (0 to 255) lies at grid point (i, j) = (b mod 16, floor(b / 16)):

.. code-block:: text

   l = (l0 + i * dl) mod 2^16        as a 16-bit signed number
   m = (m0 + j * dm) mod 2^16

For word *w* of channel *c*, with the channel entry's *s* and *g* and the
word entry's *u*, *v*, *ta* and *tb*:

.. code-block:: text

   us    = (u * s) >>> 16                      16-bit signed
   vs    = (v * s) >>> 16
   theta = bits 23..16 of (us * l + vs * m)    8-bit phase, 1/256 turn
   C(t)  = round(511 * cos(2 pi t / 256))      halves away from zero
   S(t)  = round(511 * sin(2 pi t / 256))

   cross word (w < 30):  ca = C(theta), cb = S(theta), wa = ta, wb = ta
   auto word (w >= 30):  ca = 511,      cb = 511,      wa = ta, wb = tb

   tga   = (wa * g) >> 16                      unsigned 16 bits
   tgb   = (wb * g) >> 16
   ka    = (ca * tga) >>> 14                   12-bit signed
   kb    = (cb * tgb) >>> 14
   A     = word bits 31..0,  B = word bits 63..32
   term  = (A * ka + B * kb) >>> 10            34-bit signed

The partial power of beam *b* in channel *c* is the sum of the 32 terms, a
40-bit signed number. It cannot overflow, because each term is below 2^33 in
magnitude. For a cross word, ``A * ca + B * cb`` is 511 times the real part
of the visibility turned by -theta, so the partial is the weighted sum of the
partition's baselines steered to beam *b*. The tapers of the table carry any
factor of two between cross terms and autos.

The top adds the four partials into a 42-bit sum and gives

.. code-block:: text

   power = saturate_32(sum >>> OUT_SCALE)

where saturation clamps to -2^31 .. 2^31-1.

The partition boundary
----------------------

Every partition input is registered at the partition's side, and every output
comes from a register, so no combinational path crosses the edge. Cycle
numbers below count at the partition's registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Core clock and reset.
   * - ``id_strap``
     - in
     - 2
     - Partition number, tied at the top.
   * - ``bc_valid``
     - in
     - 1
     - A broadcast vector.
   * - ``bc_data``
     - in
     - 128
     - Samples, as on ``s_axis_tdata``.
   * - ``bc_channel``
     - in
     - 5
     - Channel of the burst.
   * - ``bc_start``
     - in
     - 1
     - First vector of a burst.
   * - ``bc_dump``
     - in
     - 1
     - First vector of the first burst of a block that starts a dump.
   * - ``cfg_wr_valid``
     - in
     - 1
     - A 32-bit write.
   * - ``cfg_wr_addr``
     - in
     - 8
     - Bit 7 = 0: table entry in bits 6..1 and half in bit 0. Bit 7 = 1:
       grid register in bit 0 (0: origin, 1: step).
   * - ``cfg_wr_data``
     - in
     - 32
     - Write data.
   * - ``cfg_wr_strb``
     - in
     - 4
     - Byte enables (table writes; grid writes write all bytes).
   * - ``cfg_rd_valid``
     - in
     - 1
     - A table read.
   * - ``cfg_rd_addr``
     - in
     - 7
     - Entry in bits 6..1, half in bit 0.
   * - ``cfg_rd_done``
     - out
     - 1
     - Read data valid, one cycle.
   * - ``cfg_rd_data``
     - out
     - 32
     - Read data.
   * - ``bp_grant``
     - in
     - 1
     - Start one channel step.
   * - ``bp_first``
     - in
     - 1
     - With ``bp_grant``: first step of a sweep (pass 0, channel 0).
   * - ``bp_valid``
     - out
     - 1
     - A partial power.
   * - ``bp_data``
     - out
     - 40
     - The partial power.
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 
     - 1, 8, 8
     - Scan; ``scan_out`` is tied low in the RTL and driven by the chains
       after scan insertion.

Broadcast
~~~~~~~~~

A burst is 16 vectors of one channel on every other cycle, the first with
``bc_start``. Bursts of a block follow each other without a gap, so burst
starts are 32 cycles apart within a block. The corner turn starts each block
on a cycle whose count modulo 4 is 0, so the start of every burst is a
multiple of 4 cycles after the start of the previous one, and never less than
32. The partition relies on that to keep the reads and writes of its
read-add-write on different banks (below).

The first block after ``rst_n`` and every block that starts a dump carry
``bc_dump`` on their first vector. At ``bc_dump`` the partition makes the
other half active. Bursts that began before the marker finish in the half
that they began in.

Channel steps
~~~~~~~~~~~~~

A step computes one channel for ``BEAM_LANES`` beams. It takes 34 cycles from
the grant: cycle 0 reads the channel entry, cycles 1 to 32 read words 0 to 31
from the frozen half and the word entries 0 to 31 from the table, and cycle 33
is the access slot, in which a pending table read is served. The partition
counts steps from ``bp_first``: step *n* of a sweep is channel n mod 32 of
pass floor(n / 32), and lane *k* works on beam pass x ``BEAM_LANES`` + k.

The top grants steps at least 34 cycles apart, so steps never overlap. The
first grant of a sweep reaches the partition at least 60 cycles after the
``bc_dump`` that froze the half, by which time the last bursts of the
finished dump have been added into it. No ``bc_dump`` arrives while a step is
running, because the top stops granting well before it sends a marker.

The partials of a step leave on ``bp_data`` with ``bp_valid`` in
``BEAM_LANES`` consecutive cycles, lane 0 first, a fixed number of cycles
after the grant. The partition sends partials for every lane; the top drops
those of beams at or above ``BEAM_COUNT``.

Configuration
~~~~~~~~~~~~~

A table write lands in the register file two cycles after it reaches the
partition's pins. The register file's write port is separate from its read
port, and a read of an entry in the cycle in which it is written returns the
old value.

A table read is answered with ``cfg_rd_done`` within 40 cycles of
``cfg_rd_valid``: in the next access slot if a step is running or will start
before the read is served, and otherwise in the first cycle in which the read
port is free. The top sends at most one read at a time to a partition.

Grid writes set the partition's copies of *l0*, *m0*, *dl* and *dm*. The top
writes both grid registers after it loads its working copy and before it
grants the first step of the next sweep.

Visibility accumulation
~~~~~~~~~~~~~~~~~~~~~~~

At the end of each burst the lanes' 13-bit sums are copied into a hold
register of 64 values (832 flip-flops), so the lanes can start the next
burst at once. The accumulate pipeline then drains the hold register, one word
a cycle, words 0 to 31: it reads the word's bank, adds the held sums (or takes
them alone for the channel's first burst of the dump) and writes the result
back a fixed number of cycles later. Each word's sum travels down the pipeline
with its address. The read-to-write latency is not a multiple of 4, and drains
start a multiple of 4 cycles apart, so a read and a write never meet on one
bank in one cycle.

Top
---

The corner turn writes block *n* into half n mod 2: address 16c + t for
channel *c* and spectrum *t*, channels 0 to 15 in the first SRAM of the half
and 16 to 31 in the second. It reads a completed half as 32 bursts, one vector
every other cycle. The broadcast has three register stages after the SRAM
output register: stage 1 at the SRAMs, stage 2 at the centre of the array and
stage 3 at each partition's pins. One cycle of the requirements' four remains.

The sweep control grants the first step of a sweep 64 cycles after the dump
marker leaves the corner turn, and then one step every 34 cycles while the
output buffer has room for the step's powers and a closing word. It stops
granting when 448 vectors of the block that will carry the next dump marker
have been written, so the last step ends long before the marker is sent. A
sweep with steps left at that moment is cut.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Notes
   * - ``clk``
     - ``clk``
     - 1.000 ns
     - Every register of the partitions and most of the top.
   * - ``axil_clk``
     - ``s_axil_aclk``
     - 2.000 ns
     - Rises with every other rising edge of ``clk``; timed with ``clk`` as a
       related pair.

The modes are ``func`` (``scan_en`` low) and ``shift`` (``scan_en`` high, both
clocks at 10 ns from the tester). Paths between ``clk`` and ``axil_clk`` are
timed like any other, with the 20 ps of port skew added to their uncertainty.
