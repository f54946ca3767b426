top-route-14: the top rebuilt from synthesis with routed ECO buffers
====================================================================

``aloft_fme`` built by ``make top-final`` from synthesis on a new machine,
with the RTL of 08e30ea, the flow of 7d60086 and the lane views of
lane-final-5, at the flow's pinned thread counts (8 to detailed routing,
12 in the routed ECO buffers). top-route-11 to 13 had been built in parts
from one another's databases, and every one of them was lost with the
machine. This is the first build of the top in which the whole flow,
including global routing over the lanes on M7 (top-route-12) and the
routed ECO buffers (top-route-13), runs from one make target.

Every figure up to the routed ECO buffers equals the earlier run's, so the
layout up to there is top-route-12's and the buffers are top-route-13's
fourth attempt.

.. list-table::
   :header-rows: 1

   * - stage
     - figures
     - time (threads)
   * - synthesis to detailed placement
     - global placement 4.3 min
     - 7.6 min (8)
   * - clock tree
     - 3,715 hold buffers, setup -49.6 ps and hold +8.0 ps on placement
       parasitics (as top-route-11)
     - 11.6 min (8)
   * - global routing with repair
     - no overflow, 1,237,167 µm; 121 nets over the slew limit (148
       buffers), 225 hold buffers; setup +11.0 ps, hold +8.0 ps (as
       top-route-12)
     - 8.2 min (8)
   * - detailed routing
     - 14,383 violations after the first pass, then 1,796, 1,207, 13, 1,
       1 and 0; 1,168.0 mm of wire, 420,554 vias; peak 20.6 GB
     - 105 min (8)
   * - threshold swaps
     - setup -31.0 ps before and +10.8 ps after 213 swaps, on the flow's
       extraction
     - 1 min (8)
   * - routed ECO buffers
     - 235 buffers (8 clock leaf nets, 41 slew nets, 186 HB1xp67 on 167
       hold endpoints), 447 nets routed again and the scan input's net;
       3,470 violations after the first pass, then 759, 725, 3, 1, 1 and
       0; 1,168,041 µm of wire, 423,154 vias; peak 23.9 GB
     - 61 min (12)
   * - final stage, GDS, bump table
     - the bump table equals the committed one
     - 9 min (8)

The whole build took 3 h 48 min, 105 min of it in detailed routing and
61 min in the routed ECO buffers.

Sign-off
--------

``signoff run signoff/aloft_fme.toml -j 11 --record``, whole, was started
at 01:04 on this layout, with the project's own checks beside it.
