top-route-17: the top rebuilt from an empty build
=================================================

``aloft_fme`` built from synthesis to GDS by one ``make top-final
NUM_CORES=14`` at f112089 (RTL 08e30ea), after the lane (lane-final-5,
rebuilt the same run) on an empty build folder. It is the first build of
the routed ECO as it stands since 9bbbee1: the buffer passes read the
constraints again on the extracted wires, and place slew buffers along
either L-shaped path between driver and loads. The top's detailed routing
ran at 14 threads instead of 8, and gave the same result.

.. list-table::
   :header-rows: 1

   * - step
     - figures
     - time (threads)
   * - synthesis to detailed placement
     - global placement 5.4 min
     - 10 min (8)
   * - clock tree
     - 3,715 hold buffers, as top-route-14
     - 12.8 min (8)
   * - global routing with repair
     - no overflow, 1,237,167 µm, as top-route-14
     - 8.4 min (8)
   * - detailed routing
     - 14,383 violations after the first pass, then 1,796, 1,207, 13, 1,
       1 and 0; 1,168,048 µm of wire, 420,554 vias; peak 21.4 GB, the
       same as at 8 threads in top-route-14
     - 81 min (14)
   * - threshold swaps
     - setup -31.0 ps before and +10.8 ps after, on the flow's extraction
     - 1 min (8)
   * - first buffer pass
     - setup -0.5 ps and hold -13.1 ps before; 220 buffers (9 clock
       groups, 41 slew nets, hold on 141 endpoints), 395 nets routed
       again; 3,715 violations after the router's first pass, then 776,
       746, 9, 1, 1 and 0; peak 24.0 GB
     - 57 min (12)
   * - second buffer pass, on the first pass's extraction
     - setup -5.8 ps and hold -9.5 ps before; 25 buffers (4 slew nets,
       hold on 18 endpoints), 47 nets routed again; 733 violations, then
       295, 295, 1, 1 and 0
     - 58 min (12)
   * - final threshold swaps
     - setup -5.9 ps and hold +1.7 ps before, 21 swaps
     - 1 min (8)
   * - final stage, GDS, bump table
     - the bump table equals the committed one
     - 9 min (8)

The whole build of the top took 4 h, 81 min of it in detailed routing and
115 min in the two buffer passes.

The final swaps printed a setup WNS of -1,528.7 ps after their first round,
while their own path report, read in the next round, held no path below
the margin. The figure is the session's and not the design's: a fresh
session on the final database and the second pass's SPEF
(``flow/eco_buffers.tcl`` with ``ECO_REPORT_ONLY=1``) reads setup
+12.1 ps, TNS 0 and hold +1.7 ps. Sign-off reads +13.2 ps and +1.7 ps.

Sign-off
--------

``signoff run signoff/aloft_fme.toml -j 11 --record``, whole, in 56 min::

    SIGNOFF OPEN aloft_fme (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-16
     - top-route-17
   * - setup at SS
     - +13.9 ps
     - +13.2 ps
   * - hold at FF, SS, TT
     - +2.6, +15.8, +9.7 ps
     - +1.7, +14.7, +8.8 ps
   * - pins over the slew limit at SS
     - 2, 0.385 and 0.332 ns
     - 1, 0.385 ns
   * - static drop, VDD and VSS (limit 1.8%)
     - 1.38%, 1.42%
     - 1.38%, 1.42%
   * - cells, SLVT share
     - 39,245, 12.4%
     - 39,219, 12.4%

``electrical`` is open on one pin alone, in every mode and corner:
``g_control[2].u_control/eco_441922/A``, 0.385 ns at SS, 0.358 ns at TT
and 0.344 ns at FF against 0.32 ns. The slew pin of the result collector
is closed. ``slack``, ``clocks``, ``ir``, ``lvs``, ``routing``, the
gate-level runs (the MBIST run with the SRAM address fault among them) and
the mutant draw (28 of 30, 18 of 20 in control logic) pass. DRC passed on
634 of 3,168 windows (930,064 markers in 18 rules that stock blocks break
too), the top's power on the virus workload is 404.9 mW, and its standard
cells cover 7,000.6 µm². The worst hold at FF, +1.7 ps, is on
``u_result_collector/input_data[226]``, the endpoint that the fresh
session above also reads.

The slew net runs from ``place28588`` in the centre channel, 1.4 µm above
lane 6, to an inverter at (486.3, 61.0) µm in the channel between lanes 5
and 6, 0.3 µm inside lane 6's 2 µm clearance. Every candidate point on
the straight line and on both L-shaped paths lay on lane 6 or in its
clearance, so both passes fell back to the load: the first put
``eco_441922`` beside the inverter, with 166 µm of wire before it, and
the second put another buffer beside the first. A point in a lane's
clearance but off the lane is now moved out of the clearance into the
channel (adeb030). Planned on this database, the buffer goes to (485.7,
144.8) µm, halfway down the channel. Nothing has been routed with it.

The project's own checks on this run with lane-final-5:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``tests/flat/run.sh func``
     - PASS: setup +13.2 ps flat (+13.4 ps on the lane's model), hold
       +14.7 ps at SS and +1.7 ps at FF (the same on the model); skew
       95.8 ps among the top's registers, 86.3 ps across the lane
       boundary, 37.9 ps in a lane (394 s)
   * - ``tests/flat/run.sh "mbist shift"``
     - PASS: the same setup, hold and skew in ``mbist``; hold +1.7 ps at
       FF in ``shift`` (793 s)
   * - ``tests/scan``
     - PASS: 33 chains of 210 to 2,851 flops, 4,770 bits compared, no
       mismatch (326 s)
   * - ``tests/slvt``
     - PASS: 4,846 SLVT of 39,219 cells, 12.4%
   * - ``tests/power``
     - PASS: ratio 1.297 (virus 22.7 mW, sustained 17.5 mW)

The flat hold miss of top-route-16 (-0.9 ps at FF on
``g_relay[6].u_relay/data[36]``) is closed: the buffer passes, timing the
port budgets as sign-off does, gave that endpoint its buffer.

What is left
------------

- One slew pin, 0.385 ns against 0.32 ns. A rebuild of the routed ECO at
  adeb030 runs both buffer passes again (about 2 h) and then the top's
  sign-off.
- The skew among the top's registers is 95.8 ps against 100 ps.
