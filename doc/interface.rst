Interface
=========

Aloft-FME takes integer motion vectors from motion search on its west edge,
refines each one to quarter-sample precision, and returns the refined vector
and its cost on its east edge. This page specifies everything that can be
seen at the ports and registers of ``aloft_fme``. Verification is written
from it, and where it is silent the behaviour is not specified.

All west and east ports are on ``core_clk`` and use valid/ready handshakes.
A transfer takes place at a rising edge of ``core_clk`` at which both valid
and ready are high. A sender must hold valid and the data stable until the
transfer. Every ready is driven by a register, except for the reset gating
described in `Resets`_, and never depends combinationally on the valid or
data of the same port.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.08 GHz
   * - ``fabric_clk``
     - in
     - 1
     -
     - AHB-Lite clock, 400 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``fabric_rst_n``
     - in
     - 1
     - async
     - fabric reset, active low
   * - ``w_tile_valid``, ``w_tile_ready``
     - in, out
     - 1, 1
     - core
     - tile beat handshake
   * - ``w_tile_data``
     - in
     - 256
     - core
     - tile beat
   * - ``w_tile_lane``
     - in
     - 3
     - core
     - lane that the tile is for
   * - ``w_tile_last``
     - in
     - 1
     - core
     - last beat of a tile
   * - ``w_src_valid``, ``w_src_ready``
     - in, out
     - 1, 1
     - core
     - source beat handshake
   * - ``w_src_data``
     - in
     - 128
     - core
     - one row of 16 source pixels
   * - ``w_desc_valid``, ``w_desc_ready``
     - in, out
     - 1, 1
     - core
     - descriptor handshake
   * - ``w_desc_data``
     - in
     - 64
     - core
     - descriptor
   * - ``e_res_valid``, ``e_res_ready``
     - out, in
     - 1, 1
     - core
     - result handshake
   * - ``e_res_data``
     - out
     - 64
     - core
     - result
   * - ``ahb_*``
     - 
     -
     - fabric
     - AHB-Lite slave, 32-bit data (`Registers`_)
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan test, 0 in functional use
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 33, 33
     - both
     - scan chains 0 to 31 on ``core_clk``, chain 32 on ``fabric_clk``

The AHB-Lite slave has ``ahb_hsel``, ``ahb_haddr[31:0]``,
``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``,
``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready`` in, and
``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp`` out.

Macroblocks, lanes and order
----------------------------

A macroblock is described by one descriptor and one source block of 16
source beats. Descriptors and source blocks are numbered from 0 in the order
in which they are accepted, counting from the end of the last core reset.
Descriptor *n* and source block *n* belong to the same macroblock, and both
go to lane *n* mod 8. The two ports are independent: a source block may be
sent before or after its descriptor.

Results leave on the east port in descriptor order, one result for each
descriptor. Descriptors wait in the engine's queue (16 entries) and in the
lanes (four each), and finished results wait for the east port, so more
than 16 descriptors can be accepted ahead of their results. Each lane
buffers up to four source blocks.

Because the tiles of a batch follow its last descriptor, a sender that
issues descriptor n + 2 only after result n must close every batch after at
most two descriptors with ``batch_end``.

Descriptor
----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 11:0
     - ``mv_x``
     - integer horizontal vector in samples, two's complement
   * - 23:12
     - ``mv_y``
     - integer vertical vector in samples, two's complement
   * - 37:24
     - ``pmv_x``
     - predicted horizontal vector in quarter samples, two's complement
   * - 51:38
     - ``pmv_y``
     - predicted vertical vector in quarter samples, two's complement
   * - 52
     - ``batch_end``
     - closes the current batch after this descriptor
   * - 53
     - reserved
     - ignored
   * - 63:54
     - ``tag``
     - returned unchanged in the result

The value of ``lambda`` in force when the descriptor is accepted is stored
with it and used for its cost (`Registers`_).

Source block
------------

Beat *k* of a source block (0 to 15) holds row *k* of the 16x16 luma
macroblock. Pixel *c* of the row is in bits ``8c+7:8c``.

Result
------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 15:0
     - ``mv_x``
     - refined horizontal vector in quarter samples, two's complement
   * - 31:16
     - ``mv_y``
     - refined vertical vector in quarter samples, two's complement
   * - 49:32
     - ``cost``
     - cost of the refined vector, unsigned
   * - 53:50
     - reserved
     - 0
   * - 63:54
     - ``tag``
     - the descriptor's tag

Refinement
----------

The reference window of a macroblock is the 24x24 block of reference
samples whose top-left sample is at offset (-4, -4) from the integer
position, so window sample (wx, wy) is reference sample
(16 mb_x + mv_x - 4 + wx, 16 mb_y + mv_y - 4 + wy). Window sample (4, 4)
is therefore the first sample of the block at the integer position.

A candidate is an offset (qx, qy) in quarter samples from the integer
position, with each of qx and qy in -3 to 3. Its prediction P(x, y), for x
and y in 0 to 15, is the H.264 luma sample at quarter-sample position
(4 (x + 4) + qx, 4 (y + 4) + qy) of the window, computed by the six-tap
half-sample filter (1, -5, 20, 20, -5, 1) and the quarter-sample average
(A + B + 1) >> 1 of the two nearest integer or half samples (at the four
diagonal positions, the two nearest half samples), with the rounding and
clipping of the H.264 luma interpolation process (Novel data storage for H.264 motion compensation, section 2,
MC in H.264). The centre half sample ``j`` is filtered from unrounded
intermediate values. The filters only read window samples, because every
candidate stays within three samples of the block.

The cost of a candidate is

    cost = (SATD >> 1) + lambda * (bits(4 mv_x + qx - pmv_x) + bits(4 mv_y + qy - pmv_y))

SATD is the sum, over the sixteen 4x4 blocks of the macroblock, of the sum
of the absolute values of the 4x4 Hadamard transform H D H of the residual
D = source - P, where H has the rows (1, 1, 1, 1), (1, 1, -1, -1),
(1, -1, -1, 1) and (1, -1, 1, -1). The shift is applied to the total, not
to each block. bits(v) is the length of the signed Exp-Golomb code of v,
2 floor(log2(k + 1)) + 1 with k = 2v - 1 for v > 0 and k = -2v otherwise.
A cost always fits in 18 bits: a 4x4 block's sum of absolute Hadamard
coefficients is at most 16 x 4 x 255 = 16,320, so SATD >> 1 is at most
130,560, and the vector term is at most 255 x 62 = 15,810.

The candidates are tried in this order, and the one with the lowest cost
wins. A later candidate wins only with a strictly lower cost.

1. The integer position (0, 0).
2. The half positions, in the order (-2, -2), (0, -2), (2, -2), (-2, 0),
   (2, 0), (-2, 2), (0, 2), (2, 2).
3. The quarter positions around the winner (bx, by) of steps 1 and 2, in
   the order (bx - 1, by - 1), (bx, by - 1), (bx + 1, by - 1), (bx - 1, by),
   (bx + 1, by), (bx - 1, by + 1), (bx, by + 1), (bx + 1, by + 1).

The result carries (4 mv_x + qx, 4 mv_y + qy) of the winner and its cost.

Tiles
-----

Reference samples arrive as tiles of 16x4 luma samples, aligned in the
reference picture to multiples of 16 horizontally and 4 vertically. The
window of a macroblock is covered by a grid of tile columns and tile rows.
With ox = (mv_x - 4) mod 16 and oy = mv_y mod 4, the grid has 3 columns if
ox > 8 and 2 otherwise, and 7 rows if oy > 0 and 6 otherwise. Its top-left
tile holds window sample (0, 0) at tile sample (ox, oy). The fetch side
sends every tile of the grid, 12 to 21 tiles, in raster order (tile row by
tile row, west to east). Tile i of a macroblock is the i-th tile of its grid
in this order.

A tile is sent as one to three beats with the same ``w_tile_lane``, and
``w_tile_last`` is high on its last beat only. The beats form one bit
string: bit p of the tile is bit p mod 256 of beat floor(p / 256). Bits beyond the
tile's content in its last beat are ignored.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 0
     - ``raw``
     - 1: the samples follow uncompressed
   * - 2:1
     - ``column``
     - tile column in the window's grid, 0 to 2
   * - 5:3
     - ``row``
     - tile row in the window's grid, 0 to 6
   * - 6
     - ``window_last``
     - 1 on the last tile of the window
   * - 7
     - reserved
     - sent as 0, ignored
   * - 16:8, 25:17, 34:26, 43:35
     - ``length0`` to ``length3``
     - code length in bits of tile rows 0 to 3 (ignored when raw)
   * - 47:44
     - reserved
     - sent as 0, ignored

A raw tile holds sample (r, c), for row r in 0 to 3 and column c in 0 to
15, in bits ``48 + 8 (16 r + c) + 7`` down to ``48 + 8 (16 r + c)``, and so
takes three beats.

A compressed tile holds the codes of row 0 from bit 48, and the codes of row
r from bit 48 + length0 + ... + length(r-1). Each row holds 16 codes, one
for each sample from column 0 to 15. A code is the signed Exp-Golomb code of
the sample's residual d: with k as for bits(v) above and m = floor(log2(k +
1)), it is m zero bits followed by the m + 1 bits of k + 1, most significant
first, at increasing bit positions. The residual is the sample minus its
prediction, wrapped into -128 to 127. The prediction of sample (r, c) is
sample (r, c - 1) for c > 0, sample (r - 1, 0) for c = 0 and r > 0, and 128
for (0, 0). A decoded sample is (prediction + d) mod 256. The fetch side
sends a tile compressed only if 48 + length0 + ... + length3 is at most 512,
so a compressed tile takes one or two beats. Any tile may be sent raw. Lengths that do not match the
codes give undefined samples in that window, and no other effect.

Tile order
----------

Descriptors form batches of eight consecutive descriptors. A descriptor with
``batch_end`` set closes its batch early, and the next descriptor starts a
new one. The tiles of one batch are sent after the last descriptor of that
batch has been accepted, and before any tile of the next batch.

Within a batch the macroblocks are ranked by predicted vector: ``pmv_y``
ascending, then ``pmv_x`` ascending, and ties in descriptor order. The tiles
are interleaved one tile per macroblock in rank order: tile 0 of every
macroblock of the batch, then tile 1 of every macroblock that has more than
one tile, and so on, until every tile of the batch is sent. The fetch side
derives the same order from the same descriptors, so that neighbouring
reference areas are read in sequence.

The engine checks every tile against this order at its first beat.
``ORDER_ERRORS`` counts a tile four ``core_clk`` cycles after its first beat
is accepted, or later while the tile port is held up by a lane without room.
A tile whose ``w_tile_lane`` is not the lane of the next expected tile adds one to
``ORDER_ERRORS``, and the expected position moves on by one tile all the
same. A tile that arrives while no batch is complete and waiting for tiles
also adds one. In every case the tile is delivered to the lane that its
``w_tile_lane`` names, so a lane decodes whatever tiles it is sent in the
order in which it is sent them.

Flow control
------------

The tile port accepts one beat a cycle while the lanes have room. Each lane
has an 8-beat tile buffer, so a lane that has no room stalls
``w_tile_ready`` only until it has decoded part of its buffer. The source
port accepts at most one beat a cycle, and only while the target lane has
credit. All 16 beats of a block go to one lane, whose input FIFO holds 4
beats, so the lane's credit loop rather than the port sets the rate within
a block, about one beat every other cycle. The descriptor
port accepts one descriptor every other cycle while the queue has room: ``w_desc_ready`` is low in the cycle after each transfer, because the
batch ranking compares each descriptor with the ranked ones a cycle before
it inserts it. The descriptor port also stops accepting while the complete batches that
wait for their tiles, together with those that accepted descriptors still in
the ranking can close, number eight. That can only happen when batches are
closed early by ``batch_end``. A lane needs at most 540 cycles for a macroblock, so with
the eight lanes busy the engine refines one macroblock every 67.5 cycles on
average.

Without contention a tile beat reaches its lane's decoder at most 6 cycles
after it is accepted, and a result leaves the east port at most 5 cycles
after the lane has registered it.

Registers
---------

The registers are on ``fabric_clk``. The slave decodes ``ahb_haddr[7:0]``
and ignores ``ahb_haddr[31:8]``, ``ahb_hburst`` and ``ahb_hprot``. Every
access completes with an OKAY response, and with no wait state unless it
is held through a fabric reset (see Resets). Only word
accesses to the listed offsets have an effect, and bits that the table does
not list read 0 and ignore writes. Other sizes, writes to
read-only or unmapped offsets (unaligned ones included) are ignored, and
such reads return 0.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - contents
   * - 0x00
     - ``ID``
     - RO
     - 0x464D4531
     - identification
   * - 0x04
     - ``LAMBDA``
     - RW
     - 0x4
     - [7:0] vector-cost weight
   * - 0x08
     - ``STATUS``
     - RO
     - see text
     - [0] core in reset, [1] configuration transfer pending, [2] MBIST
       running, [3] MBIST done, [4] MBIST failed, [5] MBIST start refused
   * - 0x0C
     - ``ORDER_ERRORS``
     - RO
     - 0
     - [15:0] tiles out of order, saturating
   * - 0x10
     - ``RESULT_COUNT``
     - RO
     - 0
     - results sent, wrapping
   * - 0x14
     - ``TILE_BEATS``
     - RO
     - 0
     - tile beats accepted, wrapping
   * - 0x18
     - ``TILE_STALLS``
     - RO
     - 0
     - cycles with ``w_tile_valid`` high and ``w_tile_ready`` low, wrapping
   * - 0x1C
     - ``MBIST_CTRL``
     - RW
     - 0
     - [0] start (write 1; reads 0), [1] algorithm (0 March C-, 1 solid
       zeros and ones)
   * - 0x20
     - ``MBIST_FAIL0``
     - RO
     - 0
     - fail bits of SRAMs 0 to 31
   * - 0x24
     - ``MBIST_FAIL1``
     - RO
     - 0
     - [15:0] fail bits of SRAMs 32 to 47

SRAM 6 l + s is SRAM s of lane l, where s = 0 to 3 are the window banks and
4 and 5 the source buffers.

Configuration reaches the core by a request/acknowledge handshake. A write
to ``LAMBDA`` or a write of 1 to ``MBIST_CTRL`` start marks the
configuration as changed. When the handshake is idle and the configuration
has changed, the slave sends ``LAMBDA`` and any pending start together, and
``STATUS`` [1] stays high until the core has acknowledged them. Writes that
land during a transfer go in the next one. A new ``lambda`` applies to no
descriptor accepted before the write, and to every descriptor accepted after
a read has returned ``STATUS`` [1] = 0 following the write. Between the two
either value may apply, but once a descriptor has taken the new value every
later one takes it too.

The algorithm sent with a start is ``MBIST_CTRL`` [1] as it stands when the
transfer starts.

The status registers (``STATUS`` [5:2], ``ORDER_ERRORS``, the counters and
the fail bits) are copies that the core sends by the same kind of handshake,
again as soon as the last one has been taken. A read returns a copy at most
24 ``fabric_clk`` cycles old. A write of 1 to the MBIST start clears
``STATUS`` [5:2] and the fail bits at once, and they stay 0 until a copy
taken after the core has received the start arrives, so a read never shows
the previous run as done. ``STATUS`` [0] is the core reset synchronized into
the fabric domain, and its reset value follows the core reset. ``STATUS``
[1] reads 0 while ``STATUS`` [0] is 1. The counters count from the end of the
engine's internal reset, a few cycles after ``core_rst_n`` rises. Whether
``TILE_STALLS`` counts the cycles before ``w_tile_ready`` first rises after a
core reset is not specified.

MBIST
-----

A start waits until the engine has finished its initialization after a
core reset, and is then taken only while the engine is idle: no descriptor, source beat
or tile is held, and every result has left the east port. Otherwise it is
refused and ``STATUS`` [5] is set until the next start. While the engine
checks that it is idle and while MBIST runs, every west ready is low: for
at most 9 cycles when the start is refused, and from the check to the end of
the run when it is taken. ``STATUS`` [2] is high
from the take until the run ends. A start that the core has not yet
acknowledged, or that is written while the core is in reset, is sent with
the reload after the core reset. A start already acknowledged is lost with
the core reset. It tests all 48 SRAMs with the chosen algorithm and
then sets ``STATUS`` [3], with ``STATUS`` [4] and the fail bits showing
which SRAMs failed. It leaves the SRAM contents undefined, which does no
harm because no macroblock is in flight. A new start clears the done, fail
and fail-bit copies. A start written while MBIST runs is taken when that run
ends, and a second run follows; ``STATUS`` [2] stays high between the two
runs, and ``STATUS`` [5:3] and the fail bits show the second run alone.

Resets
------

Each reset pin passes through a two-stage synchronizer in its own clock
domain on assertion as well as on release, so every internal reset and every
port output changes only just after a rising edge of its clock. Hold each
reset pin low for at least four cycles of its clock, with the clock running.
Hold ``core_rst_n`` low for at least three ``fabric_clk`` cycles as well
(7.5 ns at the rated clocks), because the fabric side must see the core
reset and abort its handshake before the core leaves reset. A shorter core
reset can leave the west readies low, or run an MBIST start twice.
After power-on the outputs are defined once the resets have acted: the west
readies and ``e_res_valid`` from just after edge A, and ``ahb_hreadyout``
from just after the third rising edge of ``fabric_clk`` with
``fabric_rst_n`` low.

Call edge A the first rising edge of ``core_clk`` after which the core
reset, through its synchronizer and one more register, reads low. It is the
third or fourth edge after ``core_rst_n`` falls. The west readies and
``e_res_valid`` are low from just after edge A until the core is running
again, so no transfer completes after edge A. A transfer that completes at
edge A or before is taken by the input registers, which enter reset one
cycle after edge A, and is then dropped with all other work in flight.

A core reset alone clears every lane, queue, counter, MBIST state and the
core's copy of the configuration, and drops every macroblock in flight
without a result. The registers keep their values and stay readable, with
``STATUS`` [0] high, and a status copy read during or just after the core
reset is the previous copy or a complete new one. After ``core_rst_n`` rises, the west readies stay low
until every lane has left reset and returned its initial credits, and the
core has received a full copy of the configuration (or the fabric is in
reset, in which case the core uses the reset values). Descriptor and source
numbering restarts at 0, and the first descriptor after the reset opens a
new batch.

A fabric reset alone returns every register to its reset value and aborts
any handshake in flight on the fabric side. A transfer whose request was
raised before the fabric reset may still be taken by the core, since its
held word is not reset, and the core then completes it. The core therefore
holds either the value it had or the one being sent, never a mixture and
never the reset value. The core keeps the configuration that it last
received, so traffic in flight is not disturbed, and takes no new request
while the fabric is in reset. The status copies read 0 until the core sends
the next one.

The AHB-Lite slave samples every address phase, in reset too, while
``ahb_htrans`` is IDLE as the protocol requires during reset. An access
whose address phase is sampled while the registers are still in reset,
including the first rising edge of ``fabric_clk`` after ``fabric_rst_n``
rises, is held: ``ahb_hreadyout`` stays low in its data phase until the
registers leave reset, and the access is then performed as usual. No access
completes while the registers are in reset.

When both resets are asserted together, each behaves as above, whatever the
order of the two releases and the time between them. The west readies rise
at most 32 ``core_clk`` cycles plus 8 ``fabric_clk`` cycles after the later
release, and the first descriptors take ``LAMBDA`` as the registers hold it,
which is the reset value 4 unless you wrote it after ``fabric_rst_n`` rose.

Test
----

With ``test_mode`` high the internal resets follow the reset pins directly
and the clock gates are transparent while ``scan_en`` is high. Chains 0 to
31 hold only ``core_clk`` flip-flops and chain 32 only ``fabric_clk``
flip-flops. In functional use ``test_mode`` and ``scan_en`` are 0.
