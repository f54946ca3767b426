top-route-15: two passes of routed ECO buffers
==============================================

``aloft_fme`` built by ``make top-final`` at 157c483 with the lane views of
lane-final-5. The routed ECO settings had moved from
``flow/aloft_fme/config.mk`` to ``flow/aloft_fme/eco.mk`` and the routed
ECO had been given a stamp of its own. Moving the settings changes nothing
before the ECO, so the synthesis stamp was written again for the new
``config.mk`` and the stages from synthesis to detailed routing are
top-route-14's. The ECO stamp removed the ECO's results, and the ECO ran
again from the routed database with the rules of c2c6867: clock sinks in
groups of 40 µm, slew nets split into spans of at most 110 µm, hold
planned after the clock and slew buffers, and a second pass planned on the
first pass's extracted wires.

.. list-table::
   :header-rows: 1

   * - step
     - figures
     - time (threads)
   * - threshold swaps
     - 213 swaps, as top-route-14
     - 1 min (8)
   * - ECO buffers, first pass
     - 250 buffers: 9 BUFx12 for clock groups, 41 BUFx6f on slew nets,
       200 HB1xp67 on 169 hold endpoints; 453 nets routed again
     - 66 min (12)
   * - extraction
     - ``5_5_eco_buffers.spef``; on it, setup +6.6 ps and hold -7.9 ps in
       the ECO session
     - 0.6 min (8)
   * - ECO buffers, second pass
     - no clock group, 4 slew nets, 17 HB1xp67 on 15 hold endpoints; 40
       nets routed again, with 680, 286, 283, 11, 1, 1 and 0 violations
       after the router's passes; 1,168,013 µm, 423,644 vias
     - 68 min (12)
   * - final stage, GDS, bump table
     - the bump table equals the committed one
     - 9 min (8)

The make run took 2 h 26 min. The layout holds 271 ECO buffers: 9 BUFx12,
45 BUFx6f and 217 HB1xp67.

Sign-off
--------

``signoff run signoff/aloft_fme.toml -j 11 --record``, whole, in 55 min::

    SIGNOFF FAIL aloft_fme (not signed off): 25 passed; failed: clocks, levels; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-14 (one pass)
     - top-route-15 (two passes)
   * - setup at SS
     - -7.0 ps, 9 endpoints
     - -4.0 ps, 3 of 10,116 endpoints, TNS -10.1 ps
   * - hold at FF
     - -20.7 ps, 7 endpoints
     - +2.6 ps, met
   * - pins over the slew limit at SS
     - 1, 0.387 ns
     - 2, 0.385 and 0.341 ns
   * - clock slew at TT (limit 60 ps)
     - 145.7 ps on 8 pins
     - met
   * - cell area
     - 6,999.5 µm²
     - 7,002.1 µm²

The ``clocks`` check failed only because its pending row no longer had a
miss to cover, and the row has been removed. ``levels`` failed because the
lane's GDS had been merged again by this make run, so that no lane sign-off
run had judged that file. The power of the lanes was therefore left out,
and the power (22.3 mW) and IR drop of this run are the top's own cells
only. DRC passed on 634 of 3,168 windows (930,017 markers in 18 rules that
stock blocks break too), and LVS passed.

The project's own checks on this run's final netlist with lane-final-5:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``tests/flat/run.sh func``
     - FAIL: setup -4.0 ps flat (-2.5 ps on the lane's model), hold +15.4 ps
       at SS and -0.9 ps at FF flat (+2.6 ps on the model), on lane 6's
       result pin into its relay; skew 98.5 ps among the top's registers,
       86.2 ps across the lane boundary, 37.9 ps in a lane (436 s)
   * - ``tests/flat/run.sh "mbist shift"``
     - FAIL: mbist as func, shift hold -0.9 ps at FF flat (841 s)
   * - ``tests/scan``
     - PASS: 33 chains of 210 to 2,851 flops (339 s)
   * - ``tests/slvt``
     - PASS: 4,833 SLVT of 39,245 cells, 12.3%
   * - ``tests/power``
     - PASS: ratio 1.297 (virus 22.7 mW)

Causes
------

- Setup. Every ECO session read the routing stage's SDC, in which each
  port budget counts from the register that stood nearest the mean clock
  arrival after the tree (``u_desc_queue/g_order[2].stored[34]``).
  Sign-off measures the mean again on the final wires, where the ECO's
  clock buffers have moved it, and counts from
  ``u_result_collector/input_data[39]`` at 759.8 ps. The three misses are
  all port paths, from ``w_tile_valid`` through the tile input register's
  load enable. A last step now swaps thresholds on the final wires with
  the port budgets measured again, and leaves alone any cell with under
  10 ps of hold (``ECO_FINAL``). On this database it reads setup -5.9 ps,
  as sign-off does, and +12.1 ps after 36 swaps, with hold unchanged at
  +2.6 ps.
- Slew on ``g_control[2].u_control/net28587``. Its driver
  ``place28588`` (BUFx3) stands in the channel between lanes 5 and 6 at
  (486, 62) µm, and its load at (544, 169) µm. The straight line between
  them crosses lane 6, so the buffer's place was taken near the load, and
  the router ran 106 µm up M3 and 56 µm along M2 before it. Both passes
  did the same. Buffers are now placed along either L-shaped path as well
  as the straight line (``free_point`` in ``flow/eco_buffers.tcl``); this
  has been planned on this database but not routed.
- Slew on ``u_result_collector/net21172``: 177 µm down M5 from a BUFx5 at
  the north-east corner. It read under 300 ps in the second pass and was
  not planned; the final swaps make its driver SLVT.
