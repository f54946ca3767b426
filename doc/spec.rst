Aloft-FME specification
=======================


Aloft-FME refines the integer motion vectors of one encoder pipe to
quarter-sample precision. Each of the SoC's two pipes has one. Integer motion
search sits to its west and gives it a descriptor and a 16x16 source block for
every macroblock, and the fetch DMA sends it the reference tiles that cover
each macroblock's window. Aloft-FME tries the half- and quarter-sample
candidates around the integer vector, costs each by SATD and vector bits, and
passes the best vector and its cost east to mode decision. The reference picture
is read as compressed 16x4 tiles, because tile-shaped storage fetches a window
with few DRAM row openings (Novel data storage for H.264 motion compensation,
section 1).

What you see at the ports and registers is specified in ``doc/interface.rst``,
and ``model/fme_model.py`` is the reference model of it. This page describes
the design behind those ports. The block is built in the ASAP7 PDK at 1.08 GHz
as eight copies of one hardened lane, ``fme_lane``, under the top level
``aloft_fme``.

Levels and units
----------------

The top level holds what the lanes share. Every unit except the register file
runs on ``core_clk``.

.. list-table::
   :header-rows: 1

   * - unit
     - job
     - placed in
   * - input registers
     - register every west port at the pin, so that no ready depends
       combinationally on a lane
     - west strip
   * - descriptor queue
     - holds 16 descriptors, stamps each with the lambda in force when it is
       accepted, sends descriptor *n* to lane *n* mod 8, and ranks each batch
       by predicted vector to fix the tile order
     - west strip
   * - tile distributor
     - forwards each tile beat to the lane that its tag names, on one 256-bit
       broadcast bus with a valid per lane, keeps a credit counter per lane,
       and counts tiles that break the order
     - west strip
   * - source router
     - forwards source beats and descriptors to lane *n* mod 8 on the 128-bit
       feed bus of the lane's row
     - west strip
   * - result collector
     - takes one result from each lane in turn, so results leave in descriptor
       order
     - east strip
   * - AHB-Lite slave and register file
     - registers on ``fabric_clk``, and the handshakes that carry
       configuration and status across
     - south strip
   * - MBIST controller
     - starts the lane collars and collects their fail bits
     - south strip
   * - test control
     - ``test_mode``, ``scan_en``, reset bypass in test mode, and the chain
       routing through the lanes
     - south strip

There is no lane enable. All eight lanes are always in use, because the DMA
tags tiles for lane *n* mod 8 and the collector waits for every lane in turn.

The lanes are ``u_lane0`` to ``u_lane7``. A lane refines one macroblock while it
decodes the window of the next and receives the source of later ones.

.. list-table::
   :header-rows: 1

   * - module
     - job
   * - ``lane_tile_fifo``
     - 8-beat tile buffer, returns a credit for every beat that leaves
   * - ``lane_tile_decoder``
     - decodes a whole tile with four row decoders in parallel and writes
       complete 32-pixel rows to the window banks
   * - ``lane_window_banks``
     - four 64x256 SRAMs as two windows, and their read and write muxing
   * - ``lane_source_buffer``
     - two 128x64 SRAMs holding up to four source blocks
   * - ``lane_interp``
     - six-tap half samples and bilinear quarter samples of one candidate,
       ``INTERP_WIDTH`` sample positions a cycle
   * - ``lane_satd``
     - 4x4 Hadamard SATD over the macroblock, with a second path for the
       integer candidate
   * - ``lane_cost_select``
     - vector cost, best-candidate select and the result word
   * - ``lane_ctrl``
     - descriptor FIFO, window and pass sequencing, ping-pong ownership,
       result credits
   * - ``lane_bist``
     - BIST collar: address and data generation, compare, fail bit per SRAM

SRAMs, clock gates and synchronizers are used only through the wrappers
``fme_sram_64x256`` and ``fme_sram_128x64`` (macro plus BIST input mux),
``fme_clock_gate`` (``ICGx1_ASAP7_75t_R`` with its test enable on
``scan_en``), ``fme_sync`` (two-flop synchronizer) and ``fme_reset_sync``.

.. list-table::
   :header-rows: 1

   * - level
     - planned cells
     - ceiling (``cells`` in the limits)
   * - ``fme_lane``
     - 27,000
     - 54,000
   * - ``aloft_fme``, own cells
     - 14,000
     - 28,000

The block has about 230,000 cells in all. Sign-off fails a synthesized
netlist above 1.5 times its ceiling, which bounds only gross errors. The
planned size is held by setting ``INTERP_WIDTH`` from the first synthesis, which
moves the lane's size most. It may be 8 to 12 and is 8 until synthesis says
otherwise. Neither function nor padding is changed to reach a size.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - runs
   * - ``core_clk``
     - 925.9 ps (1.08 GHz)
     - every datapath, all 48 SRAMs, the MBIST controller and collars
   * - ``fabric_clk``
     - 2.5 ns (400 MHz)
     - the AHB-Lite slave and the register file

The two clocks are asynchronous to each other. Every mode uses a clock
uncertainty of 28 ps for setup and 8 ps for hold. Setup is timed at the SS
corner (0.63 V, 100 °C) and hold at SS and at FF (0.77 V, 0 °C), each with
5% on-chip variation.

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - held by case analysis
     - times
   * - ``func``
     - as above
     - ``test_mode`` 0, ``scan_en`` 0
     - every functional path, which are also the register-to-register paths
       of scan capture
   * - ``mbist``
     - as above
     - ``test_mode`` 0, ``scan_en`` 0, BIST select of the SRAM input muxes 1
     - the collars, the controller and the SRAM inputs at speed
   * - ``shift``
     - both 10 ns (100 MHz)
     - ``test_mode`` 1
     - the scan chains, ``scan_en`` from its port to every scan flop and
       clock gate, and capture with the reset pins driving the internal
       resets

Scan capture runs at the functional clocks with ``test_mode`` high and
``scan_en`` low. Its register-to-register paths are the functional ones, and
``func`` times them. The tester changes ``scan_en`` only in shift clock
cycles, so ``shift`` times it at 10 ns, with the scan pins' budget of 40% of
the period outside. The constraints that the three modes share give
``scan_en`` a minimum input delay alone. ``func`` and ``mbist`` hold it at
0, so it times nothing there, and the flow's hold repair, which lifts that
case analysis, sees the enable's paths to every SE and clock gate pin. In test mode the reset pins drive the internal resets
directly, and ``shift`` bounds those paths to one shift period. At the
functional clocks they are not timed, so the reset pins must stay high
through an at-speed capture (``signoff/pending``, row ``scan_capture_reset``).

Every signal that crosses between the clocks goes through one of these
schemes.

.. list-table::
   :header-rows: 1

   * - crossing
     - direction
     - scheme
   * - configuration (``LAMBDA``, MBIST start and algorithm)
     - fabric to core
     - four-phase request and acknowledge. The request passes an
       ``fme_sync`` and qualifies a register word that the fabric side holds
       stable until the acknowledge returns.
   * - status copies (``STATUS`` [5:2], ``ORDER_ERRORS``, counters, fail bits)
     - core to fabric
     - the same four-phase scheme in the other direction
   * - core reset state
     - core to fabric
     - ``fme_sync``, read as ``STATUS`` [0] and used by the fabric side of
       the configuration handshake
   * - fabric reset state
     - fabric to core
     - ``fme_sync``, used by the core side of the configuration handshake
       and by the status request
   * - ``core_rst_n``, ``fabric_rst_n``
     - pin to own clock
     - ``fme_reset_sync`` each

The held words cross as multi-bit data without synchronizers, which is safe
because the synchronized request that qualifies them arrives two edges after
the request itself. Every path between the clocks, into a synchronizer or a
held word, is therefore bounded by a maximum delay of one period of the
receiving clock, and the constraints give that reason beside it.

The resets act on the handshakes as follows. The fabric side owes the core a
full reload from every core reset until it launches one, and a fabric reset
leaves that debt in place. The core therefore receives a full copy whatever
the order of the two releases and the time between them. A core reset does
not end a status request. The request ends on its acknowledge, which the
fabric gives during a core reset too without taking the word, and only the
fabric reset clears it at once. Neither side loads its held word while either
reset is asserted, so each held word stays stable from its launch until the
other side can no longer capture it.

Lane ports
----------

Every lane port is on ``core_clk``. No ready crosses the lane boundary, since
the streams use credits. The edge is given for a lane in R0.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``core_clk``
     - in
     - 1
     - south, middle
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - south, middle
     - synchronous reset, active low, synchronized and pipelined by the top
   * - ``tile_valid``
     - in
     - 1
     - south
     - a tile beat is offered, and the lane must take it
   * - ``tile_last``
     - in
     - 1
     - south
     - last beat of a tile
   * - ``tile_data``
     - in
     - 256
     - south
     - tile beat (``doc/interface.rst``, Tiles)
   * - ``tile_credit``
     - out
     - 1
     - south
     - one pulse for every beat slot freed in the tile FIFO
   * - ``feed_valid``
     - in
     - 1
     - north
     - a feed beat for this lane, which the lane must take
   * - ``feed_desc``
     - in
     - 1
     - north
     - 1 for a descriptor beat, 0 for a source beat
   * - ``feed_data``
     - in
     - 128
     - north
     - source beat: one row of 16 pixels, pixel *c* in bits 8c+7:8c.
       Descriptor beat: the descriptor in bits 63:0, the lambda stamped at
       acceptance in bits 71:64, zero above.
   * - ``feed_src_credit``
     - out
     - 1
     - north
     - one pulse for every source beat slot freed
   * - ``feed_desc_credit``
     - out
     - 1
     - north
     - one pulse for every descriptor slot freed
   * - ``res_valid``
     - out
     - 1
     - north
     - result word valid for one cycle, sent only while the lane holds a
       credit
   * - ``res_data``
     - out
     - 64
     - north
     - result word (``doc/interface.rst``, Result)
   * - ``res_credit``
     - in
     - 1
     - north
     - one pulse for every result slot freed in the collector
   * - ``bist_start``
     - in
     - 1
     - north
     - one-cycle pulse that starts MBIST on the lane's six SRAMs
   * - ``bist_algorithm``
     - in
     - 1
     - north
     - 0 for March C-, 1 for solid zeros then ones
   * - ``bist_done``
     - out
     - 1
     - north
     - high from the end of a BIST run until the next ``bist_start``
   * - ``bist_fail``
     - out
     - 6
     - north
     - fail bit of each SRAM in the last run (0 to 3 window banks, 4 and 5
       source buffers), valid with ``bist_done``
   * - ``bist_idle``
     - out
     - 1
     - north
     - the lane holds no descriptor, source beat, tile beat or result, and
       is neither decoding nor refining
   * - ``test_mode``
     - in
     - 1
     - north
     - scan test mode
   * - ``scan_en``
     - in
     - 1
     - north
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     - north
     - scan chain inputs, stitched after synthesis
   * - ``scan_out``
     - out
     - 8
     - north
     - scan chain outputs, tied to 0 in the RTL and stitched after synthesis

Each stream has a credit counter on its sending side and a buffer on its
receiving side. The sender transfers only while its counter is above zero and
counts it down for each transfer. The receiver takes every transfer and
returns one credit pulse for each slot that it frees.

.. list-table::
   :header-rows: 1

   * - stream
     - sender
     - receiving buffer
     - initial credits
   * - tiles
     - top, one counter per lane
     - lane tile FIFO, 8 beats
     - 8
   * - source beats
     - top, one counter per lane
     - lane source input FIFO, 4 beats
     - 4
   * - descriptors
     - top, one counter per lane
     - lane descriptor FIFO, 4 entries
     - 4
   * - results
     - lane
     - collector, 2 slots per lane
     - 2

Every counter resets to zero. After its reset ends, each receiver returns its
initial credits as pulses, one a cycle on each credit line, with the lines
running in parallel. While ``core_rst_n`` is low a lane drives every credit
output, ``res_valid`` and ``bist_done`` low.

Lane data flow
--------------

Tile FIFO and decoder
~~~~~~~~~~~~~~~~~~~~~

Tile beats enter ``lane_tile_fifo``. The decoder takes a tile only when all of
its beats (one to three) are in the FIFO, because the start of each row's codes
follows from the length headers in the first beat and codes may cross into a
later beat. The FIFO holds one raw tile of 3 beats plus the 5 cycles of the
credit loop of a near lane, from a beat leaving the FIFO to the beat that its
credit lets in. A near lane that receives tiles back to back therefore never
stops the bus while its decoder waits for a complete tile. The relays make
the loop of a far lane 7 cycles, so a far lane that receives tiles back to
back can hold the bus for up to two cycles in that case. In a batch of eight
the tiles of the other lanes come between two tiles of one lane, and the
credits are back before they are needed.

``lane_tile_decoder`` has four row decoders, one for each row of the tile. Each
starts at its row's offset from the length headers and decodes one signed
Exp-Golomb code a cycle, so a compressed tile takes 16 cycles. A raw tile
bypasses the row decoders. The bit-pointer loop of a row decoder (leading-zero
count, length add and shifter select) must close in one cycle, and it is the
lane's main timing risk. Left and top prediction and reconstruction are pipelined
behind it.

Window banks and stored rows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The four 64x256 SRAMs have no write mask, so a word is written only when its
whole 32-pixel row is known. The decoder therefore assembles the four rows of
a tile row across its two or three tiles and writes each complete row once.

For a macroblock with ox = (mv_x - 4) mod 16 and oy = mv_y mod 4, the stored
word of window row *wy* (0 to 23) holds 32 consecutive grid pixels starting at
grid column base = 8 if ox >= 8 and 0 otherwise, pixel *i* in bits 8i+7:8i.
The 24 window pixels of that row are word pixels ox - base to ox - base + 23.
Grid rows outside oy to oy + 23 and grid columns outside base to base + 31 are
dropped. Window row *wy* is stored in bank *wy* & 1 of the window's pair, at
the window's base address plus *wy* >> 1.

Window A is banks 0 and 1 and window B is banks 2 and 3. Macroblock *k* of a
lane uses window *k* mod 2, so the decoder fills one pair while the
interpolator reads the other. A pair gives one even and one odd row a cycle.
The window read last selects the pair's read data for the interpolator's row
buffer, 512 bits in all. One register could not drive that many selects in
the period at SS (setup -22.3 ps in run lane-final-1), so eight copies of it
each select a 32-bit slice of both rows.

Source buffer
~~~~~~~~~~~~~

``lane_source_buffer`` stores 8 pixels a word and holds up to four
macroblocks, because a batch's tiles start only when its last descriptor is
in. Lane source block *j*, counted from reset, goes to slot *j* mod 4. Each
row is split across the two SRAMs: half *h* (pixels 8 *h* to 8 *h* + 7) of
row *r* is in bank (*r* mod 2) xor *h*, at word address slot × 16 + *r*. A
pass reads the left halves of rows 0 to 15 and then the right halves of rows
15 to 0, so each read goes to the other bank than the one before, at the turn
and from one pass to the next as well. The SRAMs are single-port, and each
half of a beat is written in a cycle in which its bank is not read. While
the lane holds fewer than four blocks, a beat is therefore written within
two cycles whatever the lane is refining, and within one while it reads no
source. Such a lane takes a block at the rate of its credit loop, about one
beat every other cycle, and does not hold up the source port while it
refines.

Interpolator, SATD and select
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``lane_interp`` keeps a row buffer of six window rows, loaded from a bank
pair, and produces W = ``INTERP_WIDTH`` predicted samples of one candidate a
cycle: the six-tap half samples (horizontal, vertical and centre) and the
bilinear quarter samples, with the rounding given in ``doc/interface.rst``
(Refinement). ``lane_satd`` takes W residuals a cycle against the source,
applies the 4x4 Hadamard transform and sums over the macroblock. The integer
candidate needs no filtering, so a second SATD path costs it during the first
half-sample pass instead of spending a pass on it. ``lane_cost_select`` adds
the vector cost with the lambda stamped on the descriptor, keeps the best
candidate (a later one wins only with a strictly lower cost) and forms the
result word.

``lane_ctrl`` holds the descriptor FIFO, sequences the window fill and the
passes, owns the ping-pong state of the window pairs and the source slots, and
sends a result only while it holds a result credit.

BIST collar
~~~~~~~~~~~

``lane_bist`` reaches the six SRAMs through the BIST input mux of each
wrapper. It generates addresses and data, compares every read, and keeps one
fail bit per SRAM. The collar works only while the lane is idle, which the top
checks with ``bist_idle`` before it starts a run.

SRAM use
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - SRAM
     - macro
     - size (µm)
     - count per lane
     - use
   * - window banks 0 to 3
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 4
     - two ping-pong window pairs, one 32-pixel row a word
   * - source buffers 0 and 1
     - ``fakeram7_128x64``
     - 16.72 x 21.6
     - 2
     - four source blocks, half a row (8 pixels) a word, the two banks
       taking reads and writes in turn

Throughput
----------

Each pipe takes an 8K stream (7680x4320, 4:2:0) at 120 frames a second. A
frame has 480 x 270 = 129,600 macroblocks, so the pipe refines 15.55 million
macroblocks a second. Spread over eight lanes at 1.08 GHz, that leaves each
lane 555 cycles a macroblock. A lane must refine a macroblock in at most 540
cycles once its window and source are buffered. The sustained bench run
(``+test=sustained``) reports the longest interval between two results of one
lane as ``FIGURE mb_cycles N``, and sign-off holds it to 540.

Refinement schedule
~~~~~~~~~~~~~~~~~~~

A pass filters one candidate over the whole block and takes 256 / W cycles,
rounded up, which is 32 at W = 8. The passes walk the rows top to bottom and bottom to top in turn, so
the row buffer is filled only at the start of a macroblock. The SATD drain of
the last pass overlaps the next macroblock's fill.

.. list-table::
   :header-rows: 1

   * - phase
     - cycles at W = 8
   * - row buffer fill, six rows at two a cycle
     - 3
   * - eight half-sample passes, the integer candidate alongside the first
     - 256
   * - decision gap between the half and quarter passes, at most
     - 12
   * - eight quarter-sample passes
     - 256
   * - total, at most
     - 527

That leaves 13 cycles against the 540-cycle limit. The window banks give two
rows a cycle while a pass consumes one row every two cycles, so the reads
never limit a pass. The source buffer gives one 64-bit word a cycle, exactly
the eight source pixels that the SATD needs at W = 8.

``INTERP_WIDTH`` is 8. A row segment is half a macroblock row, which matches
one 64-bit source word a cycle. A larger width would need more than one
source word a cycle, which the single-port source SRAM, holding a
macroblock in one bank, cannot supply. The width was also chosen for size:
the lane synthesizes to about 69,000 cells at W = 8, the smallest legal
width, against the estimate of 27,000, so no width from 8 to 12 comes nearer
to the estimate and no other width was synthesized.

Cycle-by-cycle schedule
~~~~~~~~~~~~~~~~~~~~~~~

The lane controller runs the schedule below. A pass reads the left eight
columns of rows 0 to 15 top to bottom and then the right eight columns
bottom to top, so the six-row buffer loads one new row a cycle and is never
refilled between passes. The buffer holds rows y + 1 to y + 6 of the window
for candidates with a negative qy and rows y + 2 to y + 7 otherwise. At a
pass boundary where the sign of qy changes it moves by one row, with no
stall. The integer candidate's SATD runs on a second, 4-wide path: the left
four columns of each segment in the first half pass and the right four in
the second.

.. list-table::
   :header-rows: 1

   * - cycles
     - work
   * - 0 to 5
     - fill: window rows 1 to 6 read from the bank pair, one a cycle, each
       shifted into the row buffer the next cycle
   * - 6 to 261
     - half passes 1 to 8, 32 cycles each, with the integer SATD in passes 1
       and 2
   * - 262 to 274
     - decision gap: the last segment of the last half pass through the
       interpolator, SATD and cost pipelines, then the decision
   * - 275 to 530
     - quarter passes 9 to 16 around the winner
   * - 531
     - the next macroblock's fill starts; this macroblock's result leaves the
       lane 14 cycles later, overlapped with that fill

The total is 531 cycles between two results of one lane, 9 below the limit.
The decision gap is 13 cycles, one more than the plan's 12, because the
interpolator needs five pipeline stages to close at 925.9 ps.
The sustained run of the bench measures it as ``mb_cycles`` from each lane's
second result onward. A lane's first interval also holds the decoding of its
first two windows while the tile port is shared by all eight lanes, and is
not part of the sustained rate.

Tile port
~~~~~~~~~

The eight lanes together finish a macroblock every 555 / 8 cycles on average
at the stream rate, so a batch of eight macroblocks has 555 cycles of tile
port time. The worst window covers 21 tiles, and a raw tile takes 3 beats, so
the worst batch needs 21 x 8 x 3 = 504 beats, 91% of the port. The tiles of a
batch are interleaved one tile per lane in turn, so no lane needs more than
one beat in eight on average, and each decoder keeps up. A compressed tile is
at most 2 beats, so the port is never the limit for compressed tiles. Their
limit is the decoders, at 21 x 16 = 336 cycles for the worst window, 61% of a
lane's time.

Floorplan
---------

Lane
~~~~

The lane is a rectangle, long east-west, at 1.6:1 and 54% starting
utilization. Utilization counts cells and macros over the core, as
``initialize_floorplan`` counts it. The outline follows from the cell area:

::

    A_macros = 4 x 33.25 x 46.8 + 2 x 16.72 x 21.6 = 6,947 µm²
    A_lane   = (A_cells + A_macros) / 0.54
    width    = sqrt(1.6 x A_lane)
    height   = sqrt(A_lane / 1.6)

The plan assumed 27,000 cells and an outline of 181 x 113 µm. The first
synthesis gave 65,749 cells with 8,448 µm² of standard cells, so the core is
(8,448 + 6,947) / 0.54 = 28,510 µm², 213.5 x 133.1 µm, and the die with its
1 µm margin is 215.5 x 135.4 µm. The floorplan script derives the outline
from the synthesized area at every run.

Window banks 0 and 1 stand in a column at the west end, mirrored (MY) so that
their pins face east. Banks 2 and 3 stand in a column at the east end in R0,
with pins facing west. Each column is 33.25 µm wide and flush with the north
and south core edges. Two banks stacked are 93.6 µm tall, which leaves a
routing gap of 19.4 µm between them. The 114.5 µm between the columns holds
the logic. The interpolator and SATD sit in the middle, where the read buses
of both columns are shortest. The decoder sits south-middle near the tile
pins, and the source SRAMs and the cost unit sit north-middle near the feed
and result pins.

Top
~~~

The top is a rectangle, long east-west. The lanes stand in two rows of four,
with the north row in R0 and the south row mirrored (MX). Every lane's tile
pins then face the centre channel, and its other pins face the die edge. The
outline script takes the lane size from the lane's LEF, so the top follows
the lane. With the lane at 215.5 x 135.4 µm:

::

    width  = 4 x 215.5 (lanes) + 3 x 11.9 (channels) + 25 (west strip) + 20 (east strip) = 942.7 µm
    height = 2 x 135.4 (lanes) + 11.9 (centre channel) + 11.9 (north channel) + 30 (south strip) = 324.7 µm

That is 2.9:1. The plan's 805 x 280 µm assumed a lane of 181 x 113 µm.
Channels are 11.9 µm rather than 12 µm so that they stay within the limit
after the lanes are snapped to the placement grid.

.. list-table::
   :header-rows: 1

   * - region
     - holds
   * - west strip, 25 µm wide, full height
     - input registers, descriptor queue, distributor, source router
   * - east strip, 20 µm wide, full height
     - collector and output registers
   * - south strip, 30 µm tall, between the east and west strips
     - AHB slave, registers, MBIST controller, test control, feed and result
       buses of the south row
   * - ``u_lane4`` to ``u_lane7`` (MX), above the south strip
     - south row, west to east
   * - centre channel, 11.9 µm
     - tile bus, ``core_clk`` trunk
   * - ``u_lane0`` to ``u_lane3`` (R0), above the centre channel
     - north row, west to east
   * - north channel, 11.9 µm
     - feed and result buses of the north row

Every gap between lanes, the centre channel included, and the north channel
are plain channels of 12 µm, with repeaters and routing only. The lanes use
M1 to M6, so the top can cross a lane only on M7, vertically. Every east-west bus therefore runs in a
channel or a strip on M4 and M6, which give 250 and 187 tracks in 12 µm.

.. list-table::
   :header-rows: 1

   * - channel
     - bus
     - wires
     - M4 and M6 tracks
     - use
   * - centre
     - tile data, last, a valid and a credit per lane, lane reset copies
     - about 275
     - 437
     - 63%
   * - north, beside ``u_lane3``
     - 128-bit feed bus with its control, and the result buses of
       ``u_lane0`` to ``u_lane2`` (64 data, valid and credit each)
     - about 330
     - 437
     - 76%

Source beats and descriptors share one feed bus per row, because separate
buses would put about 460 wires beside ``u_lane3``, more than the tracks.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - count
   * - west
     - ``w_tile_*``, ``w_src_*``, ``w_desc_*``
     - 458
   * - east
     - ``e_res_*``
     - 66
   * - south
     - ``ahb_*``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``,
       clocks and resets
     - 185

The tile pins are centred on the centre channel, where the tile bus leaves
the west strip.

Latency
-------

Every crossing runs from a strip to a lane pin, or back, along one channel, so
none is longer than the span of a lane row, which is 913 µm with the lane at
219.3 µm. That is more than a cycle of repeated wire at SS, so no crossing
is made in one cycle over the whole row. Every result crossing gets a relay
register. The tile bus, the feed bus of each row and the credits that come
back to the west strip get a relay register for the two far lanes of each
row (lanes 2, 3, 6 and 7). The tile relay stands in the gaps between the
second and third lanes of each row, next to the centre channel, so that
each bit enters it from the west and leaves it to the east. The north row's
feed relay stands in the north channel and the south row's in the south
strip, both just east of that gap. They are register repeaters with no
function of their own. The tile relay's data register loads through a clock
gate on any of its valids. The feed relays' data registers load every cycle,
because their valids come from the west strip, 480 µm away, and a gate's
enable is due a tree depth before its registers (run top-route-10). Lanes 0, 1, 4 and 5 are wired to the west strip
directly.
Without contention a tile and a result pass these stages:

.. list-table::
   :header-rows: 1

   * - cycle
     - tile register
     - place
   * - 1
     - west pin register
     - west strip
   * - 2
     - distributor register
     - west strip
   * - 3
     - tile relay, far lanes only
     - centre channel
   * - 3 (near lanes), 4 (far lanes)
     - lane input register, after the centre channel crossing
     - lane
   * - 4, 5
     - tile FIFO
     - lane
   * - 5, 6
     - decoder input
     - lane

.. list-table::
   :header-rows: 1

   * - cycle
     - result register
     - place
   * - 1
     - lane output register
     - lane
   * - 2
     - result relay, halfway along the north channel or south strip
     - channel
   * - 3
     - collector input register
     - east strip
   * - 4
     - rotation select
     - east strip
   * - 5
     - east output register
     - east strip

A tile beat therefore reaches the decoder input 4 cycles after the edge at
which the west port accepts it on a near lane and 5 cycles on a far lane,
against the limit of 6. A result reaches the east output register 4 cycles
after the lane output register, against the limit of 5. The result credit
returns through the same relay, so the credit loop takes about 8 cycles
against the 531 cycles between two results of a lane, and the two collector
slots of each lane keep the rate. ``tests/latency`` measures both on an idle
engine, on every lane: 5 cycles for tiles and 4 for results.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside the block, each way
     - left inside, after uncertainty
   * - ``w_*``
     - ``core_clk``
     - 370 ps
     - 527.9 ps
   * - ``e_*``
     - ``core_clk``
     - 415 ps
     - 482.9 ps
   * - ``ahb_*``
     - ``fabric_clk``
     - 1.25 ns
     - 1.222 ns

Mode decision sits farther from the block than the search stage, which
abuts it, so the east ports leave more of the cycle outside. These budgets
hold in ``func`` and ``mbist``.

The lane's port budgets follow from the floorplan. A lane row spans about
900 µm, and the first placement of ``aloft_fme`` (run top-place-2) measured
563 ps of repeated wire for the 810 µm from the west strip to ``u_lane3``.
Every lane input therefore goes straight into a flop beside its pin, and
every lane output comes straight from a flop. On inputs the lane keeps 30% of
the period (277.8 ps, 249.8 ps after uncertainty) for the run from its pin to
its register, and the top keeps 70% (648.1 ps) for its register's
clock-to-output and the wire. The two valids, ``tile_valid`` and
``feed_valid``, also enable their stream's whole input register (256 and 128
flops along the lane's edge) through a buffer tree of two levels, so the lane
keeps 35% (324.1 ps) for them and the top 65% (601.8 ps). On outputs the lane keeps 40% (370.4 ps), since
some of its output flops stand near the SRAMs that they serve, and the top's
relay register for the results stands beside the lane. The lane's
constraints put these delays on every lane port, counted from the mean clock
arrival at the lane's registers. The top's tree brings each lane clock pin early by the
lane's insertion delay, so that this arrival lines up with the top's
registers.

No path runs from a port to a port. A copy of the core reset synchronizer's
output, registered in the west strip and in the east strip, gates the three
west readies and ``e_res_valid`` through one gate each, so every output port
is at most one gate behind a register. The synchronizer, ``u_core_reset``,
is left out of the strips, so that it can be placed between the two.

The SRAM timing model is typical only, so the flow derates it by 10%, and
figures that rest on it are estimates. Its clock-to-read-data of 218 ps
leaves room for only a few gates before the register that captures the read
word.

At most 35% of the cells at either level may be SLVT. The decoder's pointer
loop and the channel repeaters are the expected users. The share is counted on
each final netlist: 19.9% in the lane (lane-final-7) and 12.5% at the top
(top-route-20).

Clock trees
-----------

Each lane has its own balanced tree, with skew of at most 80 ps. At the top,
``core_clk`` enters at the middle of the south edge, rises in the channel
between the second and third lane columns (x = 475.6 to 487.5 µm) to the
centre channel, and branches there to the eight lane clock pins and to the
strips. The trunk is three BUFx12 placed by the flow about 58 µm apart, the
last one in the centre channel. From its end a spine of BUFx12, one every
60 µm, runs along the centre channel to the middle of the west strip and
another to the middle of the east strip, and the tree builder builds a tree
on each spine's end for its strip. Left to build one tree over the whole die,
it made every branch about 25 buffers and 1,000 ps deep (run top-cts-3). The
sinks between the strips (lane controls, result relays, the south strip's
units and the relays' clock gates) are split by band (north channel, centre,
south strip) and by lane column, and each group gets a root buffer at its
sinks' centroid and a tree of its own. A sink in a channel between two lanes
belongs to the band nearest to it. One tree over all of them was ten
levels deep and ran up to 200 ps behind the strips (run top-grt-7). Once
the trees stand, each group root is fed by a chain of BUFx8 from the end of
the trunk, along the centre channel and through the nearest gap between
lane columns, whose length is set so that the group's registers arrive at
the mean of the strips' registers. Every chain starts at the trunk's end
itself, so that the trunk's last buffer drives no wire. The builder does
not balance a clock gate's tree against the rest, so a gate whose
registers still run more than 30 ps ahead of the top's mean gets a delay
line ahead of its clock pin. The lane clock pins are held off the builder's
nets, because with them on it the builder made a separate macro tree for
the lanes and put the top's clock gates on it, over long wires (run
top-cts-3). Each lane pin then gets a tap of its own in the same way: a
chain along the centre channel from the end of the trunk to the pin, long
enough that the pin's arrival plus the lane's mean insertion delay, taken
from the lane's slow timing view, equals the
mean arrival of the top's registers. Each run of chained scan flops is then
put in order of its clock leaves, so that neighbours on a chain share a leaf
where they can. The aim is that every top and lane register is clocked
within 100 ps.
Clock buffers are spread out and never clustered beside the interpolators. The
project's own flat timing script measures skew across the hierarchy, because
sign-off's skew figure counts the registers of one level only. ``fabric_clk``
has a small tree in the south strip. Clock gates are ``fme_clock_gate``
throughout, transparent while ``scan_en`` is high. The registers of the west
and east ports are the exception: they load by enable, because a gate's
enable is due a tree depth before its registers' clock, and the port budget
leaves no time for that (runs top-route-5 and top-grt-9).

Power grid and IR drop
----------------------

In a lane, M1 and M2 carry the follow-pins, and M5 vertical and M6 horizontal
straps cover the whole lane, the SRAMs included. The SRAMs' M4 supply pins join
the M5 straps through V4. The lane's supply pins are its M6 straps. The straps
are denser over the interpolator, SATD and decoder, which toggle every cycle
beside SRAMs that block M1 to M4.

At the top, M7 vertical straps run over everything at the lanes' M6 pitch of
5.4 µm and join the lane M6 pins, and M8 horizontal and M9 vertical straps
carry power only. The M8 and M9
straps are 1.8 µm wide on a 6.25 µm pitch, so that every bump pad covers
three straps of its net. Between the lanes the core grid stops 0.5 µm from
each lane, inside the rows' 1 µm halo, so that the M5 straps reach the
outermost rail of every channel. Supply enters from
bumps on a 50 µm array over the whole block, VDD and VSS alternating in both
directions: 19 columns by 7 rows over the 958.0 µm by 329.5 µm die, 67 VDD and
66 VSS bumps. Each bump is modelled by three feed points, 8 µm apart, on each
M9 strap of its net under its 20 µm pad. ``flow/bumps.tcl`` places the array
on the M9 strap pairs and writes the feed points for sign-off
(``signoff/aloft_fme_bumps.toml``).

The static drop must stay within 3% per rail at 1.25 times the power-virus
power. Drop is linear in current, so at the virus's own power the limit is
3 / 1.25 = 2.4%. The drops of the two levels add along the path from bump to
cell, so the limit is shared out as 0.6% inside a lane and 1.8% at the top.

The power run is the virus workload, ``+test=virus``, at both levels. It keeps
all eight lanes busy with raw tiles at the full input rate and random pixels,
accesses every SRAM each cycle, runs for under 50,000 cycles and must draw at
least 1.2 times the standard-cell power of ``+test=sustained``. SRAM power is
taken as 3 mW for each 64x256 and 1.5 mW for each 128x64, 15 mW a lane. The
flow gives both SRAMs a run-time Liberty with the kit's timing and no power
tables, so that these figures are the whole SRAM power. The estimate is about
35 mW a lane, 0.3 W in all and 1.3 W/mm². The measured figures are **to be
measured** by ``signoff run --only power,ir`` at each level.

Hot spots are cleared by added straps and vias and by spreading clustered
clock buffers. Timing and skew must still be met after every such change.
Added straps take tracks from the 256-bit window reads that fan out into the
six-tap filters, so a strap added over the lane must leave its global route
free of overflow.

Test
----

Every flop is on a scan chain, and no chain ends on the first stage of a
synchronizer. The flow's ``scan_replace`` fails on ASAP7, so an odb script swaps the flops
to ``SDFHx1``. A lane has 8 chains. The top has 33. Chains 0 to 31 each pass
through two lane chains and a share of the top's core-domain flops, and chain
32 holds only the fabric-domain flops, so no chain mixes clocks. A lane's
chains hold 1,320 or 1,321 flops each (lane-route-1). At the top, the 5,964
core-domain flops were shared out over chains 0 to 31, 186 or 187 each,
and chain 32 held the 210 fabric-domain flops (top-cts-1). The top's flops
follow the lane chains, so that each lane's scan inputs stay as the RTL
connects them. The project's chain check and a scan shift simulation through
every chain on the final netlist cover them.

With ``test_mode`` high the internal resets follow the reset pins and bypass
the synchronizers, so scan controls every reset.

MBIST runs on ``core_clk`` and is started from the AHB registers. The
controller starts a run only when the top's queues are empty, every result
has left and every lane shows ``bist_idle``. It then pulses ``bist_start`` to
all eight lanes with the chosen algorithm, through a register beside each
lane, waits for every ``bist_done`` to fall and then to rise, and returns the
48 fail bits. Each lane's ``bist_done``, ``bist_fail`` and ``bist_idle`` come
back through registers beside the lane too, since the north row's pins face
the north channel, across both rows from the controller. The bench's MBIST run (``+test=mbist``), on the RTL
and on the final netlist, makes one SRAM read a stuck bit and checks that
exactly its fail bit is set.

Resets
------

The port-visible effect of each reset alone is stated in ``doc/interface.rst``
(Resets). It is produced as follows.

Each reset pin passes through an ``fme_reset_sync`` in each clock domain:
``core_rst_n`` into ``core_clk`` and ``fabric_clk``, and ``fabric_rst_n`` into
``fabric_clk`` and ``core_clk``. The two flops of a synchronizer have no
reset of their own, so a pin reaches nothing but a first stage, and every
reset behind it asserts and releases just after an edge of its clock.

The core reset synchronizer, ``u_core_reset``, stands mid-die. The west
strip and the east strip each register its output once more and gate the
three west readies and ``e_res_valid`` with that copy, one gate each, so
they fall just after edge A, the third or fourth edge after the pin falls.
Test control stretches the reset, and each strip registers its own copy from
the synchronizer and the stretch (``u_west_reset``, ``u_tile_reset`` and
``u_source_reset`` in the west strip, ``u_east_reset`` and ``u_south_reset``),
so that no reset net crosses from one strip to another within a cycle. These copies also fall just after edge A, so the registers
behind the ports still take a transfer made at edge A and are cleared at
the next edge, and the gate keeps a ready register that is still 1 in that
cycle from completing another one.

Each lane gets the reset through a pipeline of two stages of its own
(``g_control[n].u_control``, beside the lane), and registers it again at its
pin, so the lane reset is three stages deep and a lane enters and leaves
reset two cycles after the strips. The strip copies stay low for at least six
cycles. The last credit pulse that a far lane sends before its own reset
reaches the counter's input register through the relay in the fourth, so it
lands in a
counter that is still in reset. Every credit counter resets to zero and then
counts the lanes' initial credits. The collector sends each lane its two
result credits once the lanes have left reset, a cycle after its own copy
releases. The readies rise again only when every lane has left reset and
returned its initial credits, and the core holds a full copy of the
configuration.

The configuration handshake is idle at reset in both domains, and each
domain's reset is synchronized into the other. While the core is in reset the
fabric side holds its request low and completes AHB writes at once. Every
release of the core reset starts one full reload of the configuration. A
fabric reset drops the request, and the core takes no new one while the
fabric is in reset. A request that the core has already synchronized is
still taken, because the held word is not reset. The acknowledge
synchronizer on each side has no reset either, so that after a reset of its
own side the next launch waits until the other side's true acknowledge has
fallen. The core keeps the configuration that it last received, so a fabric
reset alone does not disturb traffic in flight.

The AHB-Lite slave captures every address phase, in reset too, and an access
captured while the registers are in reset waits in its data phase until they
leave it. The reset clears the slave's phase flops only once HREADY has been
low at three edges in a row, longer than such a wait lasts, so they also come
out 0 from an unknown start.
