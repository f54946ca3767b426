lane-final-5: the lane rebuilt from synthesis at 90a32c9
========================================================

``fme_lane`` built again from synthesis on a new machine, with the lane RTL
and flow of lane-final-4 and the same thread counts (13 to the clock tree,
7 from global routing on). Every figure equals lane-final-4's, so the
layout is the same one.

.. list-table::
   :header-rows: 1

   * - stage
     - figures
     - time (threads)
   * - synthesis to clock tree
     - 69,460 cells synthesized
     - 13 min (13)
   * - global routing
     - 644,859 µm, no overflow
     - 8.6 min (7)
   * - detailed routing
     - 30,217 violations after the first pass, then 4,563, 3,589, 129, 9,
       1, 1 and 0; peak 26.3 GB
     - 81 min (7)
   * - routed ECO, final stage, GDS
     - 34 threshold swaps, setup +11.2 ps on the flow's extraction
     - 6 min (7)
   * - views, one corner a session
     - slow, typical and fast Liberty and the abstract
     - 2.6 min

``signoff run signoff/fme_lane.toml -j 6 --record``, whole, in 27.5 min
beside the top's synthesis and placement::

    SIGNOFF PASS fme_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The recorded figures in ``runs/signoff.csv`` did not change: setup
+6.2 ps, hold +2.5 ps, 47.8 mW, 522,848 µm of wire. DRC ran on 62 of the
308 windows with no violation, and 35,403 markers lie in 16 rules that
stock blocks break too.

The project's own checks on the same netlist:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``tests/scan``
     - PASS, 8 chains of 1,320 to 1,321 flops flushed (68 s)
   * - ``tests/flat --lane``
     - PASS, setup +8.9 ps at SS, hold +2.3 ps at FF, skew 37.9 ps,
       latency spread 57.4 ps (133 s)
   * - ``tests/power``
     - PASS, virus 64.4 mW against sustained 40.7 mW of cell power, ratio
       1.581 (142 s)

The top's first call of ``make top-final`` on this build placed the lane
again at 8 threads: the stage stamps had touched the synthesis results to
the present, after the floorplan. ``flow/stage_inputs.py`` now dates
unchanged inputs before their results instead (f15133b). The placement
was then made again at 13 threads in a separate folder, where detailed
placement read the same HPWL as the first run (414,552.1 µm before and
426,554.0 µm after legalization), and copied back, so the stage
databases of this build are the ones the routed lane came from.

Rerun at 9f9cc7b
----------------

``flow/eco.tcl`` changed at 9f9cc7b, so make ran the lane's routed ECO and
final stage again: the same 34 threshold swaps, and the same netlist,
abstract and timing views byte for byte (the SPEF differs only in its
date line). The new GDS was signed off whole again::

    SIGNOFF PASS fme_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Rebuilt from a clean build at f112089
-------------------------------------

The build folder was empty at the start of this run, so ``make top-final
NUM_CORES=14`` built the lane from synthesis, at 14 threads throughout. It
gave the same figures at every stage: 69,460 cells synthesized, 644,859 µm
at global routing, 30,217 violations after the router's first pass and 0
after its last, and the same 34 threshold swaps (setup -8.4 ps before and
+11.2 ps after, hold +2.3 ps, on the flow's extraction).

.. list-table::
   :header-rows: 1

   * - step
     - time (threads)
   * - synthesis
     - 2.5 min (1)
   * - floorplan, placement, clock tree
     - 15 min (14)
   * - global routing
     - 5.4 min (14)
   * - detailed routing, peak 29.7 GB
     - 48 min (14)
   * - routed ECO, final stage, GDS, views
     - 11 min

The first sign-off call on this build, made without ``make sram-views``,
stopped in 17 checks on the missing run-time Liberty of the SRAMs. With
the views written, ``signoff run signoff/fme_lane.toml -j 4 --record``
ran whole in 50 min beside the top's placement and routing::

    SIGNOFF PASS fme_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its 13 figures equal those in ``runs/signoff.csv``. The bench, with the
address fault in ``mbist_fault``, passed on the RTL and on the final
netlist, and the mutant draw caught 27 of 30 and 17 of 20 in control
logic. ``tests/scan`` (8 chains of 1,320 to 1,321 flops, 90 s),
``tests/power`` (ratio 1.581) and ``tests/flat --lane`` (setup +8.9 ps,
hold +2.3 ps at FF, skew 37.9 ps, 138 s) gave the figures above again.
