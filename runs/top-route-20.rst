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
clock group, 5 slew nets, hold on 17 endpoints below the 5 ps target).

Second buffer pass and final swaps
----------------------------------

A new session of ``make top-final NUM_CORES=14`` at 613d6e5 took up the
build where the first had stopped, at the second pass's placed database.

.. list-table::
   :header-rows: 1

   * - step
     - figures
     - time (threads)
   * - second buffer pass, routed from the start
     - 23 buffers, the wires of 40,024 nets taken off; 15,443, 2,001,
       1,106, 21 and 6 violations after the first five passes, then 2 for
       25 passes, 0 after the 31st; 1,170,712 µm; peak 21.3 GB
     - 62 min (14)
   * - final threshold swaps, on the second pass's extraction
     - setup -1.5 ps (``u_tile_relay``'s bus gate enable) and hold +3.3 ps
       before; 50 swaps; no pin over the slew limit
     - 6 min (8)
   * - final stage, GDS, bump table
     - the bump table differed from the committed one: the lanes of
       lane-final-7 make the die 0.148 µm taller than those of lane-final-5,
       so every feed point lies 0.074 µm higher (table committed again in
       46e8467)
     - 9 min (8)

Sign-off
--------

The first whole run, at 46e8467, failed ``crossings`` in ``shift`` alone::

    FAIL  crossings    9 of 10 items passed, 130 s
      fail unlisted/shift: 726 crossings with no [[crossing]] entry: core_rst_n (asynchronous)
      to u_test_control.u_core_reset_fabric.stage[0] (fabric_clk), core_rst_n (asynchronous)
      to u_west_reset.stage (core_clk), fabric_rst_n (asynchronous) to
      u_test_control.u_fabric_reset.stage[0] (fabric_clk) and 1 more

The reset entry covers ``func`` and ``mbist``, and in test mode the reset
pins bypass their synchronizers. 63dc793 gives ``shift`` an entry of its
own for both pins (scheme ``other``: they stay high while the chains shift,
as the scan shift simulation holds them), and closes the top's electrical
row, which that run found with nothing under it. The run was stopped, and
``signoff run signoff/aloft_fme.toml -j 10 --record`` at 63dc793 gave, in
56 min::

    SIGNOFF OPEN aloft_fme (not signed off): 28 passed; open: levels;
    not applicable: frozen, antenna, rebuilt, faults, record

``levels`` is open only because lane-final-7 is. Every check of the top's
own passes:

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-17
     - top-route-20
   * - setup at SS
     - +13.2 ps
     - +11.6 ps
   * - hold at FF, TT, SS
     - +1.7, +8.8, +14.7 ps
     - +2.9, +11.5, +17.3 ps
   * - pins over the slew limit
     - 1 (0.385 ns)
     - none
   * - static drop at 1.25 times virus power, VDD and VSS (limit 1.8%)
     - 1.38%, 1.42%
     - 1.29%, 1.45%
   * - power on the virus workload
     - 404.9 mW
     - 406.4 mW (384.0 mW of it in the lanes' and SRAMs' figures)
   * - cells, standard-cell area
     - 39,219, 7,000.6 µm²
     - 39,387, 7,009.2 µm²
   * - wire
     - 1,168,048 µm
     - 1,170,712 µm
   * - DRC
     - 634 of 3,168 windows, 930,064 stock markers in 18 rules
     - 634 of 3,168 windows, 928,504 stock markers in 18 rules
   * - mutants caught
     - 28 of 30, 18 of 20 control
     - 28 of 30, 18 of 20 control

The mean clock arrival at the top's registers is 727 ps at SS for
``core_clk`` and 198 ps for ``fabric_clk``.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``tests/flat/run.sh func``
     - FAIL on hold: -0.5 ps at FF inside ``u_lane7``
       (``u_satd/magnitude_valid`` to ``u_integer_satd/group_sum[50]``,
       +1.2 ps in the lane alone) and +0.1 ps in ``u_lane0`` and
       ``u_lane3``; +2.8 ps on the lane's model. Setup +9.8 ps flat (+11.6
       ps on the model), hold +17.0 ps at SS; skew 95.1 ps among the top's
       registers, 97.3 ps across the lane boundary, 50.0 ps in a lane;
       latency spread 120.3 ps (321 s)
   * - ``tests/flat/run.sh "mbist shift"``
     - FAIL on the same hold path in both modes; setup, skew and hold at SS
       as in ``func`` (618 s)
   * - ``tests/scan``
     - PASS: 33 chains of 211 to 2,851 flops, 4,760 bits compared, no
       mismatch (235 s)
   * - ``tests/slvt``
     - PASS: 4,914 SLVT of 39,373 cells at the top, 12.5%; 15,291 of
       76,866 in the lane, 19.9%
   * - ``tests/power``
     - PASS: ratio 1.281 (virus 22.8 mW, sustained 17.8 mW)
   * - ``make -f flow/Makefile views VIEWS_FROM=final``
     - the 14 hand-off views of both levels written to ``build/views``,
       each SDC read back cleanly

The flat run also read the paths through the lanes' valid pins: every
``tile_valid`` path into a lane has 139.9 ps of slack or more at SS, and
every ``feed_valid`` path 128.3 ps, where lane-final-7's own sign-off
missed by 1.5 ps on ``tile_valid`` against its 30% budget. That led to the
lane changes of de02053 (lane-final-8).

.. image:: aloft_fme_routed.png

The routed top (``flow/picture.tcl`` on ``6_final.odb``, 1,600 pixels
wide): eight lanes in two rows, the tile bus in the centre channel, the
feed and result buses in the north channel and the south strip, signal
and clock wires on M2 to M7 without the supply nets (over the lanes only M7
is free, so the wires there are on M7).

What is left
------------

- The lane: setup on ``tile_valid`` and slew at FF (lane-final-7), and the
  flat hold inside ``u_lane7``. lane-final-8 carries the fixes, and the top
  must then be built again on its views.
- The skew among the top's registers is 95.1 ps and across the lane
  boundary 97.3 ps, against 100 ps.
