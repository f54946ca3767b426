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

Sign-off
--------

``signoff run signoff/fme_lane.toml`` (whole, 2 cores, 2 h 18 min) gave
SIGNOFF FAIL with 23 checks passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, structure, design, grid, crossings, equiv, placement,
       macros, parasitics, corners, routing, power, bench, ir, coverage,
       sdc, constrained, exceptions, clocks, drc, lvs, mutants
     - pass (DRC on 62 of 308 windows, 35,325 markers in 14 rules that stock
       blocks break too; LVS by tracing metal to the cells' pins, since the
       kit has no deck; IR 0.30% on VDD and 0.21% on VSS at 47.7 mW)
   * - slack
     - setup -22.3 ps at SS in func and mbist, 14 endpoints, all from
       ``read_window_q``; hold +1.0 ps
   * - electrical
     - slew up to 0.386 ns against 0.32 on 227 pins fed by the window banks'
       read data; ``scan_out[2]`` to ``scan_out[7]`` leave their chains'
       last flops without a port buffer
   * - rtl
     - 526 of 9,800 registers' next states differ from the RTL in the
       random runs: ``u_interp.patch_register`` rows 1 and 2, the stage-0
       registers fed from them and ``u_satd.row_register[1]``; the window
       SRAMs' ``ce_in`` are unmatched. Equivalence with the synthesized
       netlist passes, and the bench passes on both netlists from every
       start. The cause is not yet found.
   * - gatesim
     - every run passes on the synthesized and the final netlist from three
       random starts and from all ones; the check failed only on a pending
       row left from before, now removed
   * - record
     - no run with ``--record`` yet

``tests/power/run.sh fme_lane`` on the routed lane: virus 62.9 mW and
sustained 40.6 mW of cell power, a ratio of 1.550 (at least 1.2).
``tests/slvt/run.sh``: 15,106 of 76,832 cells SLVT, 19.7%.

The picture ``runs/fme_lane_routed.png`` is drawn by ``flow/picture.tcl``
with ``PICTURE_STAGE=6_final`` and reduced to 1,200 pixels.
