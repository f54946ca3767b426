top-route-1: the top's first pass through the clock tree and routing
=====================================================================

``aloft_fme`` at 14fc408 (one credit counter module) with the flow of
this run's commits: the clock trunk, scan reorder by clock leaf and the HB
hold buffers of top-cts-2, and the lane's views from lane-route-1's clock
tree stage for synthesis to global routing. The lane's final views
(lane-final-1) were in place from global routing on. This pass was to take
the top to GDS however its timing stood.

.. list-table::
   :header-rows: 1

   * - stage
     - figures
     - time (threads)
   * - synthesis
     - 19,543 cells
     - 1 min (1)
   * - floorplan and placement
     - die 958.0 x 329.5 µm, channels 11.9 µm
     - 22 min (4)
   * - clock tree
     - trunk of three BUFx12 to the centre channel; 88 delay buffers from
       the tree builder; scan runs reordered (neighbours on different
       leaves 4,264 before, 2,242 after); below the hold margin 1,248 scan
       inputs and 2,519 data inputs; 507 setup and 4,136 hold buffers; setup
       -835.2 ps, hold -70.7 ps after repair
     - 14 min (8)
   * - global routing
     - 151 global cells over capacity after 30 rounds at the stock 0.25
       track reduction (GRT-0116, stopped); none after 21 rounds at 0.15;
       333 buffers for slew, then setup repair of the worst 5% of 2,562
       endpoints (165 buffers), worst setup -1,043.7 ps at a scan input
     - 36 min (8)
   * - detailed routing
     - not finished in this pass
     -

Two stops on the way set this run's settings. Global routing's repair of
every setup endpoint ran for 15 minutes without moving the worst slack,
because the misses come from the clock tree (top-cts-2), so only the worst
5% are repaired there. Its hold repair then met relays that miss hold by up
to 210 ps against the lanes' final views, and ran for 20 minutes with
buffers alone, so hold is repaired at the clock tree stage only, until a
tree balances the top against the lanes.

After global routing, on placement parasitics and the lane's final views,
the top held 33,273 cells of its own (4,040 of them HB hold buffers). Setup
missed by up to 453.3 ps at 1,757 endpoints, scan paths aside, and by
795.2 ps on the scan inputs; hold missed by up to 162.4 ps at 1,055
endpoints, most of them relays and west input registers clocked later than
their launching registers.
