top-route-19: the top with the MBIST status mend and a scan enable minimum
==========================================================================

``aloft_fme`` built from synthesis by ``make top-final NUM_CORES=14`` at
f4ba4dd: the top RTL of aa81688, whose MBIST controller answers a start
written during a run with the next run alone (design review D6), and
``scan_en`` with a minimum input delay of 0 at both clocks in the top's
common constraints, so that the flow's hold repair sees the enable's paths.
The lane is lane-final-6, whose views the top read unchanged. The flow is
that of top-route-18.

.. list-table::
   :header-rows: 1

   * - step
     - figures
     - time (threads)
   * - synthesis to detailed placement
     - 23,706 cells in the synthesis report, global placement 2.8 min
     - 6 min (8)
   * - clock tree
     - 4,359 hold buffers; 33 SE pins of the enable among the endpoints
       below the hold margin before repair
     - 9 min (8)
   * - global routing with repair
     - no overflow, 1,240,318 µm, 151 more hold buffers, setup +10.3 ps
       and hold +8.0 ps after repair
     - 8 min (8)
   * - detailed routing
     - 0 violations after 47 passes; 1,169,465 µm of wire; peak 22.4 GB
     - 69 min (14)
   * - threshold swaps
     - setup -40.6 ps and hold -26.3 ps before, on the flow's extraction;
       452 swaps, setup +10.4 ps after; 15 pins over the slew limit
     - 1 min (8)
   * - first buffer pass
     - 296 buffers (5 clock groups, 33 slew nets, hold on 176 endpoints),
       hold -1.6 ps after insertion on the wires left, 485 nets routed
       again; three attempts stopped on a pin with no access point
     - 150 min (12), stopped

Each attempt of the first buffer pass routed the whole top again and
stopped in the router's third pass (DRT-1231) on a scan register's input,
12 to 24 µm from the nearest new cell, on a net whose wires the ECO had
kept:

.. list-table::
   :header-rows: 1

   * - attempt
     - violations after the router's passes
     - stopped on
   * - 1
     - 2,781, 797
     - ``u_status_crossing/held_status[44]`` SE
   * - 2
     - 3,560, 1,570
     - ``g_relay[3].u_relay/data[3]`` D
   * - 3
     - 4,333, 2,343
     - ``u_desc_queue/g_entry[7].stored[34]`` SI

The flow allows four attempts, and the second buffer pass and the final
stage would have followed, about two hours more, so the run was stopped at
11:05 during the fourth. The top of this RTL has no final layout and no
sign-off run.

A trial of the first pass from the same database then routed again from
the start, beside the 485 nets that the new cells cut, every signal net of
the 2,041 cells within a row and 2 µm of a new cell (3,922 nets). The
router's passes left 6,647 and then 973 violations, and the third pass
stopped on the same pin as attempt 1, ``u_status_crossing/held_status[44]``
SE. Kept wires next to the new cells are therefore not the cause, and the
trial's script was not kept. The pin's register stands at (558.5, 24.0) µm
in the south strip, 10 µm from a slew buffer that the pass placed at
(568.0, 28.0) µm. Why the router finds no access point on it is not yet
known.
