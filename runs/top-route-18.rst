top-route-18: the top with the mended crossings
================================================

``aloft_fme`` built from synthesis by ``make top-final NUM_CORES=14`` at
d9b8430 (top RTL c06dc31, whose crossings keep a reload owed through a
fabric reset and the status word through a core reset), on the lane of
lane-final-6, with ``scan_en`` timed in ``shift`` (5759fc1). The flow is
that of top-route-17 with the slew buffer places of adeb030.

.. list-table::
   :header-rows: 1

   * - step
     - figures
     - time (threads)
   * - synthesis to detailed placement
     - 23,802 cells synthesized (23,789 in top-route-17), global placement
       3.1 min
     - 7 min (8)
   * - clock tree
     - 4,435 hold buffers (3,715 in top-route-17), setup +10.1 ps and
       hold +8.0 ps after repair
     - 10 min (8)
   * - global routing with repair
     - no overflow, 1,231,599 µm, 186 more hold buffers
     - 6 min (8)
   * - detailed routing
     - 14,485 violations after the first pass, then 1,811, 1,154, 58, 17,
       4 and 0 after 15 passes; 1,161,183 µm of wire, 424,064 vias; peak
       22.0 GB
     - 68 min (14)
   * - threshold swaps
     - setup -49.3 ps and hold -41.3 ps before, 413 swaps, setup -9.7 ps
       after, on the flow's extraction; 16 pins over the slew limit
     - 2 min (8)
   * - first buffer pass
     - 322 buffers (5 clock groups, 38 slew nets, hold on 162 endpoints),
       519 nets routed again
     - running

The first buffer pass began at 03:10 and was stopped at 03:28, to give
the lane's slew ECO the memory (lane-final-6). It began again at 04:37
from the same database, with the lane's views unchanged byte for byte.

This record stops here. The buffer passes, the final swaps and the final
stage were still running when it was written, so the top of this RTL has
no sign-off run yet. The last whole sign-off of the top is top-route-17,
on the RTL of 08e30ea.
