top-route-22: the top on the rebuilt lane-final-8
==================================================

``aloft_fme`` of the top RTL of aa81688 on the views of lane-final-8,
rebuilt from synthesis with the lane on a new machine by ``make top-final
NUM_CORES=14`` at 1ca44a5 (flow of 494ec88). The inputs are those of
top-route-21, and every step that top-route-21 finished repeated its
figures.

.. list-table::
   :header-rows: 1

   * - step
     - figures
     - time (threads)
   * - synthesis to detailed placement
     - 23,706 cells in the synthesis report
     - 8 min (8)
   * - clock tree
     - 754 setup endpoints repaired to +11.2 ps, then 4,575 hold buffers
       on 2,974 endpoints, after which setup reads -39.3 ps
     - 11 min (8)
   * - global routing with repair
     - no overflow, 1,252,944 µm; 225 buffers on 167 slew nets, 23 setup
       buffers, 219 hold buffers; setup +10.1 ps and hold +8.0 ps after
       repair
     - 17 min (8)
   * - detailed routing
     - 14,245, 1,705, 1,170, 43 and 13 violations after the first five
       passes, 0 after the 18th; 1,181,725 µm; peak 23.4 GB
     - 75 min (14)
   * - threshold and slew swaps
     - setup -55.9 ps and hold -14.7 ps before, on the flow's extraction,
       with 52 pins over the slew limit; 693 setup swaps (setup +11.0 ps)
       and 27 slew swaps, 696 cells in all
     - 2 min (8)
   * - first buffer pass, placed
     - setup +13.0 ps and hold -14.7 ps on the swapped database; 306
       buffers (4 clock groups, 25 slew nets, hold on 252 endpoints), hold
       -4.8 ps after insertion on the wires left, 583 nets cut
     - 1 min (12)

The first detailed routing overlapped a CI run of 20 min, which slowed its
second pass (28 min against 22 min for the first).

The swap session's own report after the slew swaps read setup -1,609.3 ps
on a single endpoint, with the same figure as the total. The next session,
on the database with the swaps applied and the same parasitics, read
+13.0 ps, so the figure comes from that session's timing after
``swapMaster`` and not from the swaps. Its endpoint was not traced.

The first pass's route from the start took up the wires of 40,403 nets.
It left 14,880, 1,875, 1,215, 52 and 19 violations after its first five
passes, then 6, then 4 for more than 35 passes, all four shorts on M6,
with 1,180,953 µm of wire. It was still running at iteration 58 of 64
when the build was stopped, 77 min in, so neither the first pass's routed
database nor the second pass exists. If the route ends with the shorts,
``flow/eco_route.tcl`` stops the build with the count, and the shorts are
the next thing to read (``5_5_eco_buffers_drc.rpt``).
