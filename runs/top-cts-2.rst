top-cts-2: clock tree trials on the placed top
==============================================

These trials ran the top's clock tree stage on the placement of top-cts-1
(RTL 50b57ba, lane views from lane-route-1's tree), each in a folder of its
own, to choose the clock structure and the repair settings for the routed
pass. Latencies are at SS unless marked, on placement parasitics with clock
wires estimated on M5. The reports are of the register clock pins, lanes
excluded, and the lane clock pins are given apart.

Tree
----

With the stock tree the top's registers were clocked 771 to 1,000 ps, and
the lane clock pins 492 to 525 ps. Three BUFx12 placed by script up the
middle channel from the south-middle pin to the centre channel (the trunk,
``flow/aloft_fme/cts_prepare.tcl``) give the tree builder the die centre as
its start. The lane clock pins then lie within 13 ps of each other.

.. list-table::
   :header-rows: 1

   * - trial
     - lane clock pins (ps)
     - top registers, 5% to 95% (ps)
     - top registers, range (ps)
   * - stock tree
     - 491.6 to 524.8
     - 856.7 to 974.5
     - 771.3 to 999.6
   * - trunk
     - 626.2 to 638.9
     - 970.3 to 1,092.9
     - 904.6 to 1,123.2
   * - trunk, tree built on the trunk's last net only (``-clk_nets``)
     - 522.3 to 665.2
     - 759.6 to 1,853.9
     - 624.0 to 1,907.2
   * - stock, leaf clusters of 16 within 40 µm
     - 491.6 to 524.8
     - 851.1 to 969.9
     - 707.2 to 1,027.2

Built on the trunk's last net alone, the tree builder left every gated
branch unbalanced, so that trial was dropped. The trunk was kept, as the
plan draws it. The result relays set the range: their flops are spread
along the wires between each lane and the collector (relay 1 from y = 7.6
to 327.8 µm), and their leaves sit in the channels.

At FF the branches to the west and east strips arrive later relative to
the mean than at SS, because the tree balanced them at SS with chains of
BUFx12 delay buffers on one side and long buffered wires on the other. The
source input registers of the west strip are clocked up to 117 ps after the
register nearest the mean at FF, so their ports miss hold against the
minimum input delay of 0::

    w_src_data[5] -> u_west_input/u_source/skid_data[5]   hold -117.4 ps at FF
    capture clock 667.0 ps (clock_leaf_10, long-wire buffers wire23587 to wire23591)
    reference u_result_collector/g_lane[7].g_slot[0].stored[17]  541.6 ps (13 delay buffers)

Repair
------

Below the 8 ps hold margin after the tree were 2,703 scan inputs and 2,060
data inputs at FF. Setup repair first chased the scan inputs: ASAP7's SDFH
has a setup check on SI without a condition, so a scan input is timed in
the functional mode too, and ``scan_in[15]`` reaches its first flop in the
west strip over 1.5 ns of placement-estimated wire (slack -1,123 ps). Hold
repair stopped at the buffer ceiling::

    [ERROR RSZ-0060] Max buffer count reached.

Three changes followed, kept for the routed pass:

- Scan reorder by clock leaf after the tree (``flow/scan_reorder.tcl``):
  neighbours on different leaves fell from 4,213 to 2,106, and scan inputs
  below the hold margin from 2,703 to 1,155.
- The kit's HB hold buffers for the top's hold repair, which the platform
  otherwise bars with the other small cells.
- A ceiling of 60% of the instances for new hold buffers.

.. list-table::
   :header-rows: 1

   * - trial
     - hold buffers
     - hold after repair (ps)
     - setup after repair (ps)
   * - trunk, BUFx2 and up only
     - over 8,800 and still running when stopped
     - about -100
     - -894.7 (scan input)
   * - trunk, HB hold buffers
     - 3,625
     - -17.2 (``w_src_data`` at the west input)
     - -356.0 without scan paths, -882.1 with them
   * - trunk, HB hold buffers, tree buffers every 60 µm
     - 3,453
     - -17.8
     - -376.3 without scan paths, -869.0 with them

What is left
------------

After repair the misses on placement parasitics, scan paths aside, were
1,313 setup endpoints. They fall into the descriptor queue's own paths
(-356 ps), the crossings from the west strip to the far lanes (distributor
to lanes 3 and 7 -175 ps, source router to lane 3 -276 ps and to lane 7
-195 ps), the relays into the collector (-232 ps) and ``e_res_ready`` into
the collector (-240 ps), and 313 hold endpoints at the west input ports.
The clock structure does not yet meet the plan. The top's registers are
clocked at about 1,020 ps (mean at SS), and the lane clock pins at about
630 ps, which puts the lane registers at 900 to 1,010 ps. From the centre,
about 170 ps of buffered wire reaches either strip, so a tree built for
where the sinks are would clock both near 600 ps (an estimate from these
trials). The register tree of the stock builder sets the latency instead,
and its branches of different make track differently across corners. The next tree is a spine
of equal buffered branches from the centre to the west and east strips,
with taps for the lanes and the strips and the clock gates at the taps.
