Arnsberg-PCBF design specification
==================================

Arnsberg-PCBF is the post-correlation beamformer of a 16-input radio-array
correlator chip. It takes the filter bank's channelized samples, correlates
every pair of inputs, integrates the visibilities over a dump, and then steers
a grid of up to 256 beams through the frozen visibilities to give a power
spectrum for each beam. It runs at 1.0 GHz on ASAP7, and its sign-off corner
is the slow one (SS, 0.63 V, 100 C) with a long-life set-up, which adds a 7%
ageing derate to 5% on-chip variation. The corner turn and the weighting per
channel and per beam follow the usual practice of such back ends (*Digital
Back End Capabilities and Specifications*, section 5.1.1, and *On the
Instrumentation of the Omniscope*, section 2.5).

The ports and registers are specified in *Arnsberg-PCBF interface*.

Structure
---------

The block has two levels. ``pcbf_top`` holds the ingest, the corner turn,
the broadcast, the AXI4-Lite slave and registers, the sweep control, and the
combine and output stages. It instantiates four identical partitions,
``u_part0`` to ``u_part3``, of module ``pcbf_part``, hardened once. Partition
*k* has ``id_strap`` tied to *k* and owns a quarter of the correlation
triangle, which is 30 cross products and 4 autos.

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
     - One beam, with phase, sine and cosine, weight, product and 40-bit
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
numbers below count at the partition's registers. ``rst_n`` and ``scan_en``
are the exceptions. The top registers ``rst_n`` once at its pin, and once
more, in the same cycle, in a copy at the array centre that drives the four
partitions. The partitions take that copy unregistered, so they leave reset in
the same cycle as the top and can take the grid writes that follow a reset at
once. It reaches every register's synchronous reset and every clock gate's
enable through a buffer tree. A clock gate is clocked up to 150 ps before the
registers behind it, so the reset's budget at the top's side is 200 ps, and
the partition keeps the rest of the cycle.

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
     - Byte enables of table writes. Grid writes write all bytes.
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
     - in, in, out
     - 1, 8, 8
     - Scan. ``scan_out`` is tied low in the RTL and driven by the chains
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
after the grant. The partition sends partials for every lane, and the top
drops those of beams at or above ``BEAM_COUNT``.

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

The corner turn writes block *n* into half n mod 2, at address 16c + t for
channel *c* and spectrum *t*, with channels 0 to 15 in the first SRAM of the
half and 16 to 31 in the second. It reads a completed half as 32 bursts, one
vector every other cycle. The broadcast has three register stages after the SRAM
output register: stage 1 at the SRAMs, stage 2 at the centre of the array and
stage 3 at each partition's pins. One cycle of the four-cycle limit remains.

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
     - Rises with every other rising edge of ``clk`` and is timed with
       ``clk`` as a related pair.

The modes are ``func`` (``scan_en`` low) and ``shift`` (``scan_en`` high, both
clocks at 10 ns from the tester). Paths between ``clk`` and ``axil_clk`` are
timed like any other, with the 20 ps of port skew added to their uncertainty.

Sizes
-----

``BEAM_LANES`` is the one parameter that sizes the design. Each lane adds a
beam engine to every partition, and each pass over the frozen half gives one
beam a lane. With two lanes, for example, pass 0 gives beams 0 and 1 in all 32
channels, pass 1 gives beams 2 and 3, and so on.

``BEAM_LANES`` is set once, after the first synthesis, to the value that
brings the placed partition nearest 26,000 cells. We choose it against the
placed count and not the synthesized one, because two kinds of cells appear
only after placement. Hold repair on about 670 macro inputs (592 of them on
the banks) takes about five buffers an input, some 3,300 cells, and hold
repair on the scan paths takes about 1,000 more.

The arithmetic of the beam lane came out larger than the plan assumed. At two
lanes the first synthesis gave 64,241 cells and the placed partition 66,152,
of which each lane is about 12,500. At one lane the placed partition has
53,383 cells, which is the nearest to 26,000, so this build uses
``BEAM_LANES`` = 1. Its shortest dump is 320 us, and the workload measures
279,647 cycles for a sweep, 139,823.5 when scaled to two lanes.

The planned sizes at ``BEAM_LANES`` = 1 are therefore those of the built
layouts, not the estimates. The partition holds 64,094 cells without taps and
fill (part-final-4) against the 26,000 of the estimate, and the top 29,421 of
its own (top-final-10) against 14,000. The partition's synthesis alone gave
51,405 cells, and its clock tree and hold repair added about 10,600 after
placement (53,447 placed). The top's repair after placement, mostly hold
buffers, added about 10,700 to its 17,987 placed cells.

A pass is 32 channel steps of 34 cycles, which is 1,088 cycles, and a sweep of
256 beams with *L* lanes takes ceil(256 / L) passes. The sweep must fit the
shortest dump interval, which is 160 us at two lanes and scales as 2 / L. What
is left over is room for stalls on ``m_axis_tready``.

.. list-table::
   :header-rows: 1

   * - Lanes
     - Passes
     - Sweep (cycles)
     - Sweep (us)
     - Shortest dump (us)
     - Spare
     - Smallest ``DUMP_LEN``
   * - 1
     - 256
     - 278,528
     - 278.5
     - 320
     - 13%
     - 273
   * - 2
     - 128
     - 139,264
     - 139.3
     - 160
     - 13%
     - 137
   * - 3
     - 86
     - 93,568
     - 93.6
     - 106.7
     - 12%
     - 92
   * - 4
     - 64
     - 69,632
     - 69.6
     - 80
     - 13%
     - 69

The last column is the smallest dump, in blocks, in which a full sweep
finishes at the full input rate. The first step is granted 69 to 72 cycles
after the edge that samples the marker block's last vector, and no step later
than two cycles after the edge that samples the 448th vector of the next
marker block. At the full input rate, a dump of *D* blocks therefore lets a
sweep of *n* steps finish when 34 x (n - 1) <= D x 1,024 - 198, and cuts it
when 34 x (n - 1) > D x 1,024 - 195.

The testbench's workload run prints the sweep time as ``FIGURE
sweep_cycles``. It counts from the last vector of a dump's final block to the
last word of the sweep taken on ``m_axis``, so it includes the block that
carries the dump marker (1,024 cycles), the cycles before the first grant
and the latency of the lanes, the combine and the output. At one lane it
should therefore read a little over 1,024 + 69 + 278,528 = 279,621 cycles. The
sign-off goal holds sweep_cycles x lanes / 2 at 160,000 cycles or less.

Floorplan
---------

The floorplan follows the data flow. Samples arrive at the notch of the L and
are corner-turned beside it, in the top's own logic. Each burst then travels
west along the channel between the partition rows to the centre of the
partition array, where it is fanned out to the four partitions. Their partial
powers come back to the centre and are added there, and the sum travels back
east and leaves on the south edge.

Outline
~~~~~~~

The block is L-shaped. Its bounding rectangle is about 1.5:1, and the
rectangle's north-east corner, 30% of the width and 35% of the height, belongs
to the filter bank's output buffers. We call that corner the *notch*. The die
in the database is the bounding rectangle, and the notch is a placement and
routing blockage on every layer, supply layers included, with no pins.

The outline follows from the partition, so the partition is sized first. The
plan started from an estimate of 26,000 cells, which gave a 142 x 147 um core
and a die of 459 x 306 um. The figures below are those of the built partition
(part-final-4, one beam lane), and the die was drawn from them.

.. list-table::
   :header-rows: 1

   * - Partition content
     - Size
     - Area (um2)
   * - Standard cells after scan, clock tree and repair
     - 64,094 cells, without taps and fill
     - 8,075
   * - Visibility banks (``fakeram_256x64``)
     - 8 x 16.72 x 42 um
     - 5,618
   * - Steering table (``fakeregfile_64x64``)
     - 8.36 x 28 um
     - 234
   * - Cells and macros
     -
     - 13,927
   * - Core at 52% utilization
     -
     - 26,782

The partition's core is 162.864 x 162.0 um (26,384 um2, 52.8%), on the site
and row grid, and a ring of 2.16 um round it, where pdngen keeps the rails'
vias, gives an outline of 167.184 x 166.32 um (27,806 um2).

.. list-table::
   :header-rows: 1

   * - Dimension
     - Derivation
     - um
   * - Array width
     - 2 x 167.184 + 11.9
     - 346.268
   * - Array height
     - 2 x 166.32 + 11.9
     - 344.54
   * - Die width
     - (2.16 + 346.268 + 25) / 0.7, on the site grid
     - 533.52
   * - Die height
     - 344.54 + 2 x 2.16, on the row grid
     - 349.11
   * - Notch width
     - 30% of 533.52, on the site grid
     - 160.056
   * - Notch height
     - 35% of 349.11, on the row grid
     - 122.31
   * - Hub column width
     - 533.52 - 160.056 - 2.16 - 346.268
     - 25.036

The channels are 11.9 um rather than 12 um, because ``place_macro`` moves a
mirrored copy by up to one track to put its pins on the tracks. The bounding
rectangle is then 186,257 um2. Less the notch (19,576 um2) the L covers
166,681 um2, of which the four partitions take 111,224 um2. The integration
notes give the built outline, the macros' places and the pins from the final
database.

Partition array
~~~~~~~~~~~~~~~

The partitions form a 2 x 2 array over the whole height of the die's west
part, with 11.9 um channels between them, under the specification's 12 um
ceiling. The channel between the rows is the *spine*, and the one between the
columns is the *vertical channel*. Each copy is mirrored so that its pin corner
(the north-east corner in its own R0 view) faces the array's centre.

.. list-table::
   :header-rows: 1

   * - Instance
     - Place
     - Orientation
     - Lower-left corner (um)
   * - ``u_part0``
     - south-west
     - R0
     - (2.16, 2.16)
   * - ``u_part1``
     - south-east
     - MY
     - (181.272, 2.16)
   * - ``u_part2``
     - north-west
     - MX
     - (2.16, 180.408)
   * - ``u_part3``
     - north-east
     - R180
     - (181.272, 180.408)

With the origin at the die's south-west corner, the spine spans y = 168.48 to
180.408 and the vertical channel x = 169.344 to 181.272, and the array's centre
lies at (175.3, 174.4). The notch spans x = 373.464 to 533.52 and y = 226.8 to
349.11, so its inner corner lies at (373.464, 226.8). The floorplan script
(``flow/pcbf_top/geometry.tcl``) derives every figure here from the
partition's abstract.

Hub and centre logic
~~~~~~~~~~~~~~~~~~~~

The top's own logic, the *hub*, fills the inner L round the notch. That is a
column 25 um wide along the notch's west edge and the foot below the notch
(185 x 227 um) down to the south edge. The four corner-turn SRAMs (16.72 x 84
um each) and the input registers sit at the notch's inner corner, where the
samples enter. The AXI4-Lite slave, the registers, the output buffer and the
packer sit in the foot near their pins.

The hub holds about 9,100 um2 of its own in about 47,000 um2. The SRAMs take
5,618 um2, and the top's 29,421 cells with their hold buffers 3,513 um2
(top-final-10). The hub is therefore only about a fifth full. The low density follows from the
outline and the partitions' 52%, not from the hub's logic, and the spare area
takes decap.

The *centre logic* is top logic placed by query in the channels round the
array's centre. It holds the stage-2 broadcast bank, the adder of the four
partials, the table readback multiplexer and the links between the
partitions' scan chains. Its cells take M2 in the spine near the centre.

The spine
~~~~~~~~~

The top routes only M7 over the partitions, and M7 runs north and south, so
every east-west signal between the hub and the centre must fit the spine. In
its 12 um the spine has 250 tracks on M4 (48 nm pitch) and 187 on M6 (64 nm
pitch), 437 in all. M2 is left to the centre logic. The signals in the spine's
eastern half, counted from the partition's ports, are these.

.. list-table::
   :header-rows: 1

   * - Group
     - Direction
     - Signals
   * - Broadcast (valid, data, channel, burst start, dump marker)
     - west
     - 136
   * - Table and grid writes (address, data, strobes, a valid for each
       partition)
     - west
     - 48
   * - Table reads (address, a valid for each partition)
     - west
     - 11
   * - Step grant and first step
     - west
     - 2
   * - Readback after the centre multiplexer (done, data)
     - east
     - 33
   * - Sum of the partials after the centre adder (valid, 42 bits)
     - east
     - 43
   * - Total
     -
     - 273

With a few control lines of the top's own that makes about 280 signals, or
64% of the tracks. Sending the four partials and the four readbacks east
unreduced would add 220 signals and overflow the spine, which is why the adder
and the multiplexer sit at the centre. ``clk``, ``rst_n`` and the scan ports
come up the vertical channel instead, where the vertical layers and M7 over
the partitions leave ample room.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Place
   * - ``s_axis_``
     - the notch's west and south edges
     - near the notch's inner corner
   * - ``m_axis_``, ``s_axil_`` (with ``s_axil_aclk`` and
       ``s_axil_aresetn``), ``scan_in[11]`` and ``scan_out[11]``
     - south
     - in the foot
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[10:0]`` and
       ``scan_out[10:0]``
     - south
     - at the mouth of the vertical channel (x = 148 um)

Inside a partition
~~~~~~~~~~~~~~~~~~

In its own R0 view a partition has its 286 signal and clock pins on the north
and east edges near the north-east corner, grouped by interface (``bc_``,
``cfg_``, ``bp_``, ``scan_``), with ``clk`` closest to the corner. The eight
banks line the two far edges, west and south. Four 42 um banks do not fit the
147 um west edge, so for example five stand along the south edge and three
along the west edge. No bank is turned by 90 degrees, because its pins are M4
stubs on its left edge. Banks are only mirrored, so that their pin edges face
into the partition or face each other across a shared access channel. Each
bank input needs about 50 ps of hold at every corner, which is about five
buffers, so room for them is left beside the pin edges. The steering table
sits near the beam lanes.

Clock tree
----------

In a partition the clock enters at the corner pin and the tree grows from
there. Non-leaf clock nets run on M5 and M6. The clock gates
(``pcbf_clock_gate``) on the correlator accumulators and the beam lanes start
branches of their own, which the tree balances against the free branches.

At the top, ``clk`` enters on the south edge at the mouth of the vertical
channel. Its trunk runs up the channel on M6 and M7, about 153 um, to a root
at the array's centre. The four partitions' clock pins lie at the same
distance from the root, so every copy sees the same latency. The hub's branch
runs east along the spine, and its farthest registers, at the south-east
corner of the foot, lie about 460 um from the root. The top's tree is balanced
against the latency in the partition's timing views, so the hub's registers
are clocked with the partitions' registers. The clock gate on the output
buffer starts a gated branch of the top's own.

``axil_clk`` has its own small tree in the foot, from the ``s_axil_aclk`` pin
on the south edge. Its latency is built to match the ``clk`` branch that it
meets in the foot, so paths between the two clocks see no more skew than paths
within one.

At both levels clock nets are held to 60 ps of slew and data nets to 100 ps.
The limit on clock nets covers every pin of the clock network, the inputs of
the tree's own buffers and gates as well as the registers' clock pins. The
tree builder clusters the clock gates within 30 um, as it does the registers.
After the tree, each clock load over 45 ps on the flow's estimate has its
driver sized up to BUFx16f or BUFx24, and a load still over at BUFx24, where
the wire sets its slew, moves with the loads over near it onto a repeater
halfway from the driver. The timer leaves the clock-path limit out of its
own slew checks, so an own check measures it on the routed layout in each
mode at each corner.
At least 85% of the routed non-leaf clock wire must lie on the level's own
clock layers, which are M5 and M6 in a partition and M6 and M7 at the top.

The registers on the top's port paths are clocked within 50 ps of their
clock's mean arrival at every corner. The mean counts every register of that
clock, and each register's arrival lies midway between its early and late
latency. Where the tree leaves one more than 35 ps early, the final stage puts
buffers on its clock pin beside it.

Power grid
----------

A partition has rails along the rows and straps up to M6, and its supply pins
are M6 straps. Over each bank a macro grid joins the bank's M4 supply
pins to the straps above. The grid is designed for density rather than taken
from the platform, because the macros alone put 1.63 W/mm2 on the partition
(eight banks at 4 mW and the table at 2 mW, 34 mW in 20,874 um2).

At the top, straps on M8 and M9 cover the L, and M7 joins them to the
partitions' M6 pins and to the hub's own grid. No strap crosses the notch. The
supply comes from flip-chip bumps, VDD and VSS each on a 40 um grid, which is
one bump a rail for every 1,600 um2, about 79 a rail over the L. In the IR
analysis each bump is modelled as source points on the M9 straps under its 16
um pad. M9 is thin, and a single point a bump would crowd the bump's current
into a few um of strap (*Arnsberg-PCBF design review*, R10).

The static IR drop is limited to 2.5% a rail, and the limit is shared out
between the levels because their drops add. A cell in a partition sees the
top's drop at the partition's supply pins plus the partition's own.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - At 0.7 V
     - Macro power
   * - Partition
     - 0.5%
     - 3.5 mV
     - 34 mW
   * - Top
     - 2.0%
     - 14 mV
     - 164 mW (four partitions, and four corner-turn SRAMs at 7 mW)

The macros alone draw about 234 mA a rail at 0.7 V, about 3 mA a bump, before
the logic's own power.

Timing budget
-------------

Every stage must close at SS with the long-life derates. Cells and nets carry
5% early and late derates at every corner, and at SS the late cell derate is
1.124 (5% on-chip variation times 7% ageing). The SRAMs and the register file
have a typical view only, so their delays carry 10% early and late, and 1.177
late at SS. Their setup and hold checks keep the view's constant 50 ps at
every corner, since the view has no table to derate and no other corner. We
accept that because every figure that rests on these views is an estimate,
and chip integration must time the block again with real views of the
memories. Hold is checked at FF fresh and at SS aged. The budget of one stage at SS
is as follows.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - Period
     - 1,000
   * - Setup uncertainty
     - 30
   * - Setup of the capturing scan flop
     - about 38
   * - Clock-to-output of the launching scan flop (103 to 125), times 1.124
     - up to 141
   * - Left for a stage's derated path
     - about 790
   * - 600 ps of SS logic, times 1.124
     - 674
   * - Left for wire, net derate and the skew between gated and free branches
     - about 117

So a stage holds about 600 ps of SS logic before derate. A 700 ps stage would
leave almost nothing for wire and skew (*Arnsberg-PCBF design review*, R11).
The 40-bit beam accumulator is the one loop that cannot be pipelined, so it
adds in one cycle as a prefix adder, and everything round it is pipelined to
this budget. A stage that starts at a macro output has less room, since the
macro's clock-to-output carries the larger derate.

The broadcast has three register stages against the limit of four cycles from
the corner-turn read to the partitions. The longest hop runs from stage 1 at
the SRAM outputs near the notch's inner corner to stage 2 at the array's
centre, about 220 um (173 um west and 46 um south). The hop from stage 2 to
stage 3 is short, since every partition's pins lie at the centre. Every long
wire is register to register, with the register at the far end placed by
query, so the derates and the slew limit add buffers only within one hop.

The short hop from stage 2 to stage 3 has the opposite problem. Hold at SS
aged takes the capture clock path late (1.124) and the launch path early
(0.95), so the part of the two clock paths below the root costs 17.4% of its
length. With about 300 ps of latency below the root in each branch, an
estimate until the routed partition's views give the real figure, that is
about 50 ps of hold, which the top repairs on its side of the boundary.

Paths between ``clk`` and ``axil_clk`` have 1 ns, and with the port skew
their uncertainty is 50 ps for setup and 28 ps for hold. The port budgets of
both levels are given in *Arnsberg-PCBF integration notes*.

Test
----

The design has full scan with synchronous reset. The project's own scripts
swap ASAP7's scan flip-flops (``SDFH``) in after the floorplan and stitch the
chains by location after global placement. The scan flip-flops have only an
inverting output, so flop *k* of a chain (0 at ``scan_in``) holds the shifted
bit inverted when *k* is odd, and a chain of *n* flops returns every bit
inverted when *n* is odd.

A partition has 8 chains of about 600 flops each, from ``scan_in[k]`` to
``scan_out[k]``. At the top, chains 0 to 7 pass through the four partitions in
turn, so each holds about 2,400 flops, and chains 8 to 11 hold the top's own
registers as the interface gives. No chain changes clock, so no chain needs a
lockup latch. In shift mode the tester drives both clocks at 10 ns with
``scan_en`` high, and every clock gate passes the clock through its test
enable. A full load of the longest chains takes 2,400 cycles, 24 us. The
project's scan shift simulation shifts a pattern through every chain end to
end.
