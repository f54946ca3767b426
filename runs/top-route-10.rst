top-route-10: the top routed with the new grid, slew limits and clock groups
============================================================================

``aloft_fme`` with RTL 9c35be3, whose west port skids load by enable, and
the lane's final views of lane-final-4 (mean insertion 279.3 ps). Built at
8 threads.

A first build from synthesis with the flow of 9c35be3 (clock groups by band
and column only) reached global routing at setup -59.4 ps, one endpoint
(lane 3's BIST status into its lane control's register across both rows),
hold +8.0 ps. With the groups split by kind (fdffefe), the clock tree stage
and global routing were run again on its placement, and that build was
routed.

.. list-table::
   :header-rows: 1

   * - stage
     - figures
     - time (8 threads)
   * - synthesis to placement
     - global placement 3.4 min
     - 6 min
   * - clock tree
     - eleven groups of registers and three of clock gates, each within
       12 ps of the strips' 755.5 ps when tapped; setup -111.1 ps and
       hold +8.0 ps on placement parasitics, after hold repair
     - 10 min (6 threads)
   * - global routing with repair
     - no overflow; repair buffered 283 nets over the slew limit (416
       buffers); setup +10.6 ps, hold +8.0 ps
     - 13.6 min (6 threads)

Clock arrival of the top's registers at global routing, late, SS::

    g_control          734.1 to 925.8 ps (mean 788.9)
    u_desc_queue       760.7 to 839.8    (796.9)
    u_west_input       791.9 to 821.7    (809.1)
    u_result_collector 759.1 to 826.2    (790.1)
    g_relay            774.2 to 824.5    (803.6)
    u_mbist_controller 776.7 to 788.9    (783.2)
    lane pins          487.0 to 524.5, with 279.3 ps of insertion 766 to 804

against 664 to 946 ps with one group per band and column (top-route-10's
first build) and 419 to 955 ps in top-grt-7.
