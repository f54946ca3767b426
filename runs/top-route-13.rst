top-route-13: routed ECO buffers on top-route-12
================================================

top-route-12 signed off without DRC left three kinds of miss that threshold
swaps cannot reach: hold at FF (-13.1 ps on 49 endpoints), 24 pins over the
320 ps slew limit and 11 clock pins over the 60 ps clock slew limit at TT.
Its DRC passes (see top-route-12). ``flow/eco_buffers.tcl`` is a new step
of the top's routed ECO that inserts buffers for all three on the routed
database after the swaps, on a copy of top-route-12's folder.

Cause of each miss
------------------

The ECO session reads the routed database and the SPEF that
``flow/eco.tcl`` extracted from the same wires. With the lane's early
derate of 0.85 (a guard for hold before routing) reset to the project's
0.95, its view equals sign-off's: setup +10.8 ps before the swaps' final
report, hold -13.1 ps, and the same 24 slew pins with the same slews.

- Slew: two-pin nets of 150 to 300 µm behind a small driver. The worst
  (0.414 ns) is a BUFx3 in the result collector driving 170 µm; the lane
  outputs ``res_data`` of lanes 2 and 6 already leave the lane at 270 to
  290 ps and run 300 µm to their relays.
- Clock slew: leaf nets whose far registers hang on long resistive wires.
  On ``clknet_4_6__leaf_u_status_crossing/held_clock`` a BUFx12 leaves
  17.8 ps, and the wire adds 33.6 ps and a 102.0 ps edge at
  ``held_status[120]`` (TT, the same figure that sign-off reports). The
  slow corner reads 106.8 ps.
- Hold: scan and result paths into the relays of lanes 5 and 6, whose
  clock group feed chain extracts slower than the launching group's.

The plan
--------

.. list-table::
   :header-rows: 1

   * - miss
     - rule
     - planned
   * - clock slew over 55 ps at SS (about 52 ps at TT)
     - a BUFx12 halfway from the leaf driver to the far registers, driving
       them alone; the lanes' clock pins are left alone
     - 8 leaf nets
   * - slew over 300 ps at SS
     - a BUFx6f halfway along the net, or at the nearest point off a lane
     - 41 nets
   * - hold under +5 ps (the 3 ps that flat timing reads worse than the
       lane's model, and 2 ps more)
     - one HB1xp67 for each 10 ps missing at FF, beside the endpoint, as
       far as 30 ps a buffer of setup at SS allows
     - 167 endpoints, 186 buffers

235 buffers, legalized among the locked cells, cut 447 nets, which are
routed again by incremental global and detailed routing.

Detailed routing
----------------

The detailed router reads the routed wires and reroutes the region of
every change, which took about 40 minutes a pass at 6 to 12 threads on
this top. Three attempts stopped at the start of the third pass with::

    [ERROR DRT-1231] Pin g_feed_relay\[0\].u_relay/out_data\[56\]$_DFF_P_/SI does not have access point

.. list-table::
   :header-rows: 1

   * - attempt
     - nets routed again
     - violations after passes 1 and 2
     - result
   * - 1 (6 threads)
     - 447
     - 3,474, 759
     - DRT-1231 after 65 min
   * - 2 (12 threads)
     - 7,226: also every net on a cell within 3 µm of a new one
     - 9,623, 846
     - DRT-1231 after 60 min
   * - 3 (12 threads)
     - 7,199, with a site of space beside each new cell
     - 9,369, 848
     - DRT-1231 after 58 min

That scan input is on ``g_feed_relay[0].u_relay/_062_``, about 200 µm
from the nearest new cell, on a net that the ECO does not touch. Neither
routing the neighbours' nets again nor spacing the new cells changed it,
and both slowed the router, so neither stays. The retry that the step has
for this error missed the net in attempts 2 and 3, because the database
keeps the backslashes in the escaped name and the retry took them out.
The retry now uses the name as printed, and ``ECO_REROUTE_PINS`` in
``flow/aloft_fme/config.mk`` names this pin, so that its net is routed
again from the start.

Attempt 4
---------

Attempt 4 (90a32c9, 12 threads) routed the 447 cut nets and that net with
no violation left and needed no retry:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - buffers inserted
     - 235: 8 clock leaf nets, 41 slew nets, 186 HB1xp67 on 167 hold
       endpoints
   * - violations after each pass
     - 3,470, 759, 725, 3, 1, 1, 0
   * - wire, vias
     - 1,168,041 µm, 423,154
   * - time, peak memory
     - 70 min, 23.5 GB

The ECO session's own estimate after insertion, with the cut nets still
without parasitics, read setup +5.6 ps and hold -20.9 ps. That estimate
misses the new wires, so it was to be judged on the final stage's
extraction and by sign-off. The machine was replaced while the final
stage ran, and the routed database was lost with it, so attempt 4 was
never extracted or signed off. top-route-14 builds the same flow again
from synthesis.
