top-route-20: the top on lane-final-7, and an ECO route from the start
=====================================================================

``aloft_fme`` of the top RTL of aa81688 on lane-final-7's views, built
from synthesis by ``make top-stamps`` and ``make -f flow/Makefile
top-route`` at 7f8e888's flow for the stages up to detailed routing, then
``make top-final NUM_CORES=14`` for the routed ECO. The lane's views
changed, so synthesis ran again; every other input of those stages is that
of top-route-19.

.. list-table::
   :header-rows: 1

   * - step
     - figures
     - time (threads)
   * - synthesis to detailed placement
     - 23,706 cells in the synthesis report
     - 12 min (8)
   * - clock tree
     - setup -112.6 ps after the tree, 2,804 endpoints below the hold
       margin, 4,090 hold buffers
     - 13 min (8)
   * - global routing with repair
     - no overflow, 1,241,562 µm; 189 more hold buffers, setup +5.1 ps and
       hold +8.0 ps after repair
     - 14 min (8)
   * - detailed routing
     - 15,228 violations after the first pass, 0 after the 31st;
       1,170,678 µm of wire; peak 23.2 GB
     - 66 min (14)
   * - threshold swaps, with the slew swaps of dbc68f9
     - setup -72.6 ps and hold -21.0 ps before, on the flow's extraction;
       240 setup and 28 slew swaps on 248 cells, setup +11.5 ps after;
       21 pins over the slew limit before, 19 after
     - 5 min (8)
   * - first buffer pass, placed
     - 112 buffers (9 clock groups, 25 slew nets, hold on 68 endpoints),
       hold -1.3 ps after insertion on the wires left, 208 nets cut
     - 8 min (12)

Routing the first buffer pass with the old wires kept
-----------------------------------------------------

The first attempt ran in a session of its own (dbc68f9). Its first pass
took up every net of the die, for 23.2 min against 21.7 min for the first
route of the same top, and its third pass stopped::

    [INFO DRT-0199]   Number of violations = 2696.
    [INFO DRT-0199]   Number of violations = 779.
    [ERROR DRT-1231] Pin u_result_collector/g_lane\[7\].g_slot\[0\].stored\[44\]$_DFF_P_/SI does not have access point

after 45 min. The second attempt, with that pin's net taken up as well,
was stopped by hand. It is the fourth layout in which the ECO's router
stopped on an input of a scan register (SI, SE or D) on a net that had
kept its wires (top-route-13, -18, -19 and -20), and a first route has
never stopped there.

What was read on top-route-19's placed ECO, which stopped on three such
pins:

* ``pin_access`` alone, run on the placed database, found a preferred
  access point for every one of the 119,455 connected signal pins, and for
  the three pins the same point that the database held from the first
  route;
* no new cell stood in the three registers' rows within 2 µm, and the
  nearest new cell was 12 to 24 µm away; neither of the first two pins'
  nets passed over a new cell;
* a first attempt in a fresh session of the same placed database, with the
  old wires kept, left 1,498 violations after its first pass (stopped
  before the third pass, to keep memory for this run).

The router's cause was not found. Since the ECO's router takes up every net
in its first pass anyway, 21f9158 takes the wires off every signal net of
the placed ECO, so that it is routed as a first route is, in one session at
14 threads. The attempt loop and ``ECO_REROUTE_PINS`` are gone with it.

Routing the first buffer pass from the start
--------------------------------------------

``make top-final`` at 21f9158 ran the threshold swaps and the first pass
again (the same 248 swaps and 112 buffers) and routed the placed ECO with
the wires of all 39,839 signal nets taken off:

.. list-table::
   :header-rows: 1

   * - route of the first pass
     - violations after the passes
     - time (threads)
   * - old wires kept (dbc68f9)
     - 2,696, 779, then stopped (DRT-1231)
     - 45 min (12)
   * - from the start (21f9158)
     - 15,359, 1,790, 1,234, 39, 13, then 4 to 2 for 37 passes, 0 after
       the 44th; 1,170,716 µm; peak 23.5 GB
     - 81 min (14)

The first route of the same top had left 15,228, 1,827 and 1,055
violations after its first three passes and reached 0 after the 31st. On
the extracted wires of the routed first pass, setup reads +2.1 ps and hold
+0.2 ps at the flow's corners, and the second pass planned 23 buffers (one
clock group, 5 slew nets, hold on 17 endpoints below the 5 ps target). Its
route from the start was running when this record was written; the top has
no final layout yet.
