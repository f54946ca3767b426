lane-final-1: the lane routed to GDS, and its whole sign-off run
================================================================

``fme_lane`` at a7984dd, continued from the global routing of lane-route-1
(flow 64cacc6; the flow's later changes leave the lane's settings as they
were). Detailed routing ran alone at 14 threads, then fill, the final
stage, the GDS and the lane's timing views, each corner in a session of its
own, from the routed database and its extracted parasitics.

.. list-table::
   :header-rows: 1

   * - stage
     - figures
     - time (threads)
   * - detailed routing
     - 30,242 violations after the first pass, 0 after the last; 525 mm of
       wire; peak memory 29.3 GB
     - 2 h 6 min (14)
   * - final stage and GDS
     - 76,848 cells without fill and taps (10,563 flops, 10,515 repair
       buffers, 1,654 clock buffers, 68 clock gates), 174,314 with them
     - about 14 min (12)
   * - timing views
     - clock insertion at the lane pin 235.5 to 331.2 ps at SS, against
       270 to 368 ps from the clock tree stage's views
     - 3 min

Own checks on the routed lane
-----------------------------

``tests/flat/run.sh --lane`` on the final netlist and its SPEF:

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - skew on paths (ps)
     - latency spread (ps)
   * - func
     - -22.3 (TNS -109.9)
     - +1.0
     - 56.2
     - 79.9
   * - mbist
     - -22.3
     - +1.0
     - 56.2
     - 79.9
   * - shift
     - +2,709.6
     - +1.0
     - 56.2
     - 79.9

The setup misses all start at ``u_window_banks/read_window_q``, which
selects the window that fills the interpolator's row buffer and so fans out
to every row-buffer bit::

    -22.3  u_window_banks/read_window_q/QN -> u_interp/rows[5][142]/D
    -19.0  u_window_banks/read_window_q/QN -> u_interp/rows[5][78]/D

``tests/scan/run.sh`` on the final netlist: SCAN PASS, 8 chains of 1,320 to
1,321 flops.
