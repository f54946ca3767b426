top-route-16: final threshold swaps on top-route-15
====================================================

``aloft_fme`` as top-route-15, followed by the routed ECO's new last step
of 9f9cc7b: threshold swaps on the final wires, with the port budgets
measured again from the routed clock as sign-off measures them, and no
swap through a cell with under 10 ps of hold. The lane is lane-final-5,
whose ECO and final stage were run again by make at 9f9cc7b (``flow/eco.tcl``
had changed) and gave the same netlist, abstract and timing views.

The database was not reached by one make run. The ECO stamp of the top,
written again for 9f9cc7b with top-route-15's results in place, still
removed them, because the new step's database was listed among the
results and did not exist yet. Top-route-15's final database, which the
final stage had written from the second buffer pass unchanged (same size,
no fill), was therefore copied to ``5_route.odb``, and the step's two
commands were run as ``flow/Makefile`` runs them. An interrupted views run
of the lane had meanwhile dated the lane's Liberty anew, so the flow's
final stage ran synthesis and placement again (every result of the same
size as before) and was stopped at the clock tree; the final stage was
then run by its own steps (``do-finish``, ``do-gds``).

.. list-table::
   :header-rows: 1

   * - step
     - figures
     - time (threads)
   * - final threshold swaps
     - setup -5.9 ps before and +12.1 ps after 36 swaps (18 cells to SLVT,
       11 to LVT, 7 HB1xp67 to LVT), hold +2.6 ps before and after, on the
       session's extraction
     - 1.5 min (8)
   * - final stage, GDS, bump table
     - the bump table equals the committed one
     - 9 min (8)

Sign-off
--------

The lane's whole sign-off was run again on its new GDS first
(``SIGNOFF PASS fme_lane: 28 passed``, 25 min at ``-j 6``), then
``signoff run signoff/aloft_fme.toml -j 11 --record`` on the top, in 51 min::

    SIGNOFF FAIL aloft_fme (not signed off): 26 passed; failed: slack, clocks; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-15
     - top-route-16
   * - setup at SS
     - -4.0 ps, 3 endpoints
     - +13.9 ps
   * - hold at FF, SS, TT
     - +2.6 ps at FF
     - +2.6, +15.8, +9.7 ps
   * - pins over the slew limit at SS
     - 2, 0.385 and 0.341 ns
     - 2, 0.385 and 0.332 ns
   * - static drop, VDD and VSS (limit 1.8%)
     - top's own power only
     - 1.38%, 1.42%, with each lane at 47.83 mW

The ``slack`` and ``clocks`` checks fail only on their pending rows, which
no longer cover a miss and have been removed. The slew pin of
``u_result_collector/_5077_`` improved from 0.341 to 0.332 ns with its
driver made SLVT, and stays over the limit. Open is ``electrical`` alone.
DRC passed on 634 of 3,168 windows (930,017 markers in 18 rules that stock
blocks break too), LVS and ``levels`` passed, the top's power on the virus
workload is 404.9 mW, and its standard cells cover 7,002.1 µm².

The project's own checks on this run with lane-final-5:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``tests/flat/run.sh func``
     - FAIL: setup +13.9 ps flat (+15.5 ps on the lane's model), hold
       +15.4 ps at SS; hold -0.9 ps at FF flat (+2.6 ps on the model) from
       ``u_lane6/u_cost_select/result_data[36]`` into
       ``g_relay[6].u_relay/data[36]``; skew 98.5 ps among the top's
       registers, 86.2 ps across the lane boundary, 37.9 ps in a lane
       (403 s)
   * - ``tests/flat/run.sh "mbist shift"``
     - FAIL: the same hold miss at FF in both modes (759 s)
   * - ``tests/scan``
     - PASS: 33 chains of 210 to 2,851 flops (319 s)
   * - ``tests/slvt``
     - PASS: 4,851 SLVT of 39,245 cells, 12.4%
   * - ``tests/power``
     - PASS: ratio 1.297 (virus 22.7 mW)

What is left
------------

- Two slew pins. The buffers of the routed ECO are now also placed along
  either L-shaped path between driver and loads. For
  ``g_control[2].u_control/net28587`` the vertical-first path runs up the
  channel between lanes 5 and 6, so its halfway point lies off the lanes.
  The rule has been run through planning on this database (2 slew nets, 3
  hold endpoints), but the buffer places it chose were not printed, and
  nothing has been routed with it. A rebuild of the ECO with it reruns
  both buffer passes.
- Flat hold at FF, -0.9 ps on one lane output, where the lane's model reads
  3.5 ps more. The buffer passes aim at 5 ps on the model, and this
  endpoint reached +2.6 ps after the second pass's routing.
- The buffer passes still read the routing stage's SDC. Planned again on
  this database (a copy, ``ECO_SPEF`` its final SPEF), they read hold of
  -0.2 to +2.0 ps on 13 of the result collector's output registers, on
  paths from ``e_res_ready``, whose budgets sign-off measures from the
  routed mean arrival and finds met. The buffer passes now read the
  constraints again on the extracted wires too (``flow/eco_constraints.tcl``).
  Planned that way on the same copy, the session reads setup +12.1 ps and
  hold +2.6 ps, as sign-off does, and plans buffers for 3 hold endpoints
  (``g_relay[6].u_relay/data[36]`` among them, the flat check's miss) and
  the 2 slew nets. Nothing has been routed with it.
