top-place-2: strip regions for the top's units
==============================================

``aloft_fme`` with placement regions for the west, east and south strips,
found from the core and the placed lanes (``flow/aloft_fme/regions.tcl``),
held through global placement and released before legalization
(``release_regions.tcl``). OpenROAD treats every region as a fence for cells
outside its group, whatever its type: kept to detailed placement, 1,125 port
and repair buffers failed to legalize (DPL-0036). The lane views are still
those of lane-place-1. Floorplan to placement took 71 minutes with 6
threads, 64 of them in global placement (19 routability rounds); a variant
took 8, so the figure varies widely.

.. list-table::
   :header-rows: 1

   * - figure
     - top-place-1
     - top-place-2
   * - setup WNS / TNS at SS
     - -574.9 ps / -35.87 ns
     - -688.2 ps / -17.48 ns
   * - the same without paths through the stale lane views
     - -574.9 ps / -35.37 ns
     - -327.4 ps / -9.65 ns
   * - rotation to ``e_res_data``
     - -574.9 ps
     - +208.7 ps
   * - ``e_res_ready`` to the collector
     - -222.4 ps
     - +168.9 ps
   * - hold at FF, ideal clock
     - +2.5 ps
     - +0.9 ps

The collector path is cured. What limits the top now:

1. Stale lane views (-688 to -394 ps). The worst paths run through the
   reset-gated lane outputs that commit e56f473 removed; the views predate
   it. New views from lane-place-3 remove them.
2. Far-lane crossings (-25 to -233 ps). With the lane at 215.5 µm a row
   spans 898 µm, not the plan's 760, and buffered wire costs about
   0.70 ps/µm here (``tile_valid`` to ``u_lane3``: 810 µm, 563 ps). The
   lane's control pins leave the top 480 to 560 ps.
3. Strip-to-strip control in one cycle: the core reset synchronizer drives
   ``e_res_valid`` (-302 ps) and the west readies (-97 to -187 ps); the
   collector's ``input_valid`` into the MBIST idle test is -327 ps.

Leaving the 1,118 registers that face lane pins out of the strips was tried
and was worse (-591 ps, 473 failing endpoints). The remaining fixes are in
the RTL: a relay register per lane in the result path (3 of 5 cycles used),
a register at the lane's control pins (or a tile relay with a 10-beat FIFO),
a reset synchronizer copy at each strip, and a registered collector ``empty``.
The check now fails when a unit cell lies outside its strip: on top-place-1 it
reports 3,334 cells of ``u_result_collector`` outside the east strip.
