top-cts-4: far-lane relays, strip clock spines and clock gate taps
===================================================================

``aloft_fme`` taken from synthesis to its clock tree stage three times in
this pass, with the lane's views from lane-final-2. Timing is at SS on
placement parasitics after the tree stage's repair, with the lanes by
their slow views.

The crossings of top-cts-3
--------------------------

The worst paths after the clock tree stage of top-cts-3 crossed between the
west strip and the far lanes (lane 7's descriptor credit -340.2 ps, feed data
to lane 7 -269.1 ps, tile data to lanes 3 and 7 -158.9 ps), and a few ran
inside the west strip (the ranking comparison -220.3 ps, the feed grant
-245.3 ps) or from a port (``e_res_ready`` -123.5 ps). The RTL at 11580fb
answers each (doc/design_review.rst, C1): relay registers for lanes 2, 3, 6
and 7, reset and BIST registers beside each lane, a ranking stage, a late
feed grant and a registered east ready.

The relays at first had fenced regions in the channels. Global placement
then never converged: overflow hovered at 0.3 past 5,000 iterations, with
18 reverts of the routability loop, because the fences took the channel
space that the result relays and lane controls also need. The relays are
now placed after global placement by ``flow/aloft_fme/relays.tcl``, on a
grid in their windows, and legalized with the rest (largest move 70.1 µm).
Global placement then converged in 1,973 iterations (10 min at 8 threads),
and once more at 10 threads, but a run at 14 threads, and a later one at 10
on the same netlist, circled with the overflow of the cells outside the
strips near 0.4 past 2,300 iterations. 1,256 of those 1,732 cells are the
relays' own, crowded into the channels with the lane controls and the
result relays. The relays now belong to the west strip's group during
global placement, which they leave when relays.tcl sets them out.

Stock tree with lane taps (11580fb)
-----------------------------------

The tree stage ran in 12 min at 8 threads: setup -192.9 ps, hold -11.7 ps,
3,561 hold buffers, top registers' mean clock arrival 975.5 ps, lane taps
of 18 to 21 BUFx8. The crossings of top-cts-3 were gone (relay hops now
-62.9 to -139.9 ps), and the worst paths were now made by the tree::

    -205.6  u_source_router/g_row[1].row_data -> u_lane5/feed_data
    -202.9  e_res_ready -> u_result_collector/u_output/u_skid_gate (clock gate enable)
    -177.8  w_tile_valid -> u_west_input/u_tile/u_out_gate (clock gate enable)

The router's row 1 registers were clocked at 1,206 ps, 231 ps after the
mean, behind five long-wire buffers, three delay buffers and a clock gate.
The east skid's clock gate was clocked 280 ps ahead of the port's reference
register, so that hold repair put two hold buffers (233 ps) on
``e_res_ready``.

Global routing of this database (run top-route-2) overflowed in the tile
relay's first window, which began 60 µm west of the gap between lanes 1 and
2: at the tenth extra round 18,844 global cells were over capacity, most of
them between x = 440 and 520 µm in the centre channel, and each round took
2.5 min. It was stopped after 12 rounds. A second window, from the gap 120 µm east
(top-route-3, on the spine tree below), overflowed the same way, now
between x = 480 and 600 µm: 20,000 global cells over capacity at the fifth
round, with 52,020 tracks of overflow. In a window along the channel each
bit runs in to its register and out again past the relay's own pins. The
tile relay now stands in the gaps between lanes 1 and 2 and lanes 5 and 6,
within 100 µm of the centre channel, half of it on each side, so that each
bit enters from the west and leaves to the east; the south row's feed
relay moved from that gap to the south strip.

Strip spines, a centre delay line and clock gate taps
-----------------------------------------------------

``flow/aloft_fme/clock_spines.tcl`` runs a spine of BUFx12 every 60 µm from
the trunk's end along the centre channel to the middle of the west strip
and of the east strip, moves each strip's sinks to its spine and puts the
sinks in the middle (south strip, relays, lane controls; 716 of them) behind
a delay line of three BUFx12. The tree builder then builds a tree on each
of these nets and behind each clock gate (69 nets). Each clock gate whose
registers still run more than 30 ps ahead of the top's mean gets a delay
line ahead of its clock pin (``flow/aloft_fme/clock_taps.tcl``; six gates,
the relays' by 5 to 7 BUFx4), and the lane taps follow.

Run on the same placement as the stock tree, the tree builder alone (no
repair) gave these arrivals at the top's own registers:

.. list-table::
   :header-rows: 1

   * - tree
     - registers' mean (ps)
     - ungated, 5% to 95% (ps)
     - gated, 5% to 95% (ps)
     - relays' gated registers (ps)
   * - stock, with lane taps (top-cts-3's trial, its placement)
     - 1,001.8
     - 896 to 1,085
     - 953 to 1,025
     - not measured
   * - spines, before gate taps and the centre delay line
     - 766.2
     - 668 to 797
     - 394 to 877
     - 389 to 449
   * - spines and gate taps, before the centre delay line
     - 777.5
     - 667 to 798
     - 809 to 877
     - 814 to 840

With the centre delay line, on the placement with the moved relay windows
(d41d909), the tree stage ran in 9 min at 10 threads: mean 758.1 ps, lane
registers at 753.1 to 762.6 ps on taps of 8 to 11 BUFx8, setup -157.3 ps
as the flow reports it, hold +8.0 ps, 2,953 hold buffers. A report of
every failing endpoint on that database gives these worst groups::

    -101.4  u_lane7/feed_src_credit -> g_feed_relay[1] credit register
    -100.2  u_source_router/g_row[1].row_data -> u_lane5/feed_data
     -90.7  u_source_router/g_row[1].row_data -> g_feed_relay[1] data
     -65.4  e_res_ready -> u_result_collector/u_output/u_skid_gate

Relays beside the near lanes' pins (e4ef525)
--------------------------------------------

The relays were then tried in the gaps between lanes 1 and 2 and lanes 5
and 6 (65d8d7c). That placement gave -596.6 ps at the start of the tree
stage's repair and still -303.3 ps after it, on the hop from the tile relay
to lane 3: a bit ran from its register at x = 309 µm west to a buffer at
x = 96 µm and back. Timing-driven global placement had buffered the relays'
wires while the relays stood in the west strip's group, and those buffers
stayed behind when the relays moved.

Each relay data register now stands beside the pin of its bit on lane 1
(lane 5 for the south row's feed bus), so that every bus bit passes each
point of the channel once, and the 4,065 buffers on the relays' nets are
removed when the relays move, for repair to buffer the wires again. The
tree stage (13.5 min at 10 threads) then gave:

.. list-table::
   :header-rows: 1

   * - figure
     - stock tree (11580fb)
     - spines and taps, relays beside the pins (e4ef525)
   * - top registers' mean clock arrival
     - 975.5 ps
     - 760.4 ps
   * - lane taps
     - 18 to 21 BUFx8
     - 8 to 11 BUFx8
   * - setup WNS after repair, as the flow reports it
     - -192.9 ps
     - -154.5 ps
   * - hold WNS after repair
     - -11.7 ps
     - +8.0 ps
   * - hold buffers
     - 3,561
     - 3,682

The worst groups of failing endpoints on that database::

    -221.2  g_relay[*].u_relay/data -> u_result_collector/input_data  (112 endpoints)
    -179.4  g_relay[*].u_relay/valid -> u_result_collector/input_valid
     -89.0  u_source_router/g_row[1].row_data -> u_lane5/feed_data
     -55.7  e_res_ready -> u_result_collector/u_output/u_skid_gate (clock gate enable)
     -29.4  g_feed_relay[1].u_relay/out_data -> u_lane7/feed_data
     -19.5  u_tile_relay/out_data -> u_lane7/tile_data

The far lanes' tile and feed hops are within 30 ps now. The result relays,
which global placement puts anywhere between a lane and the east strip,
need the same treatment as the far-lane relays: each set out halfway
between its lane's result pins and the east strip. The router's row 1
registers stand in the north half of the west strip, while every load of
that row is in the south row, and their wires cross lane 4, where no buffer
can stand. Both are left for the next pass, as is the lag of the strips'
gated registers, about 60 to 100 ps behind the ungated ones, where the
sign-off's clock check bounds how far registers on port paths may stand
from the mean.

Global routing (top-route-4)
----------------------------

Global routing of that database, without repair (``SKIP_INCREMENTAL_REPAIR``,
since top-cts-3 stopped there on GRT-0232), took 13.3 min at 14 threads. It
started with overflow over the lanes, where only M7 runs upright and the
BIST result wires of the north row cross to the south strip, and cleared it
in its extra rounds::

    [INFO GRT-0096] Final congestion report:
    Total         12452251       1982335           15.92%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1191183 um

On global-routing parasitics the database reads setup WNS -316.5 ps, TNS
-27.1 ns and hold WNS -88.7 ps, against -154.5 ps and +8.0 ps on placement
parasitics after the tree stage. Detailed routing was started on it at the
end of this pass, at 14 threads. Its first pass took 27 min at about 14 GB
and left 12,482 violations, and the run did not reach its end in this pass,
so the top has no routed database, GDS or sign-off run yet.
