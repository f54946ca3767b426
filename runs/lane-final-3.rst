lane-final-3: the lane rebuilt on a new machine and signed off again
=====================================================================

``fme_lane`` with the lane RTL and flow of lane-final-2 (lane RTL
unchanged since fd8cb72; top RTL in the bench at bab51b4), from synthesis
to GDS on a new machine, with the routed ECO stage of 57c81ea. Thread
counts differ from lane-final-2, so the layout is not the same one:
13 threads to the clock tree, 11 in global routing, 7 in detailed routing
and the ECO.

.. list-table::
   :header-rows: 1

   * - stage
     - figures
     - time (threads)
   * - synthesis, floorplan, placement, clock tree
     - 10,563 flops; 69,460 cells in the synthesized netlist
     - 22 min (13)
   * - global routing
     - no overflow, 644,859 µm; setup +8.3 ps after repair
     - 11.1 min (11)
   * - detailed routing
     - 30,217 violations after the first pass, 4,563, 3,589, 129, 9, 1, 1,
       then 0; 522.8 mm of wire; peak memory 26.9 GB
     - 2 h 51 min (7)
   * - routed ECO
     - 34 threshold swaps, setup -8.4 ps before and +11.2 ps after on the
       flow's own extraction, hold +2.3 ps
     - with the final stage
   * - final stage and GDS
     - 76,208 cells without fill and taps (5,758 hold buffers, 15,896
       SLVT), 10,698 µm² of cells; die 219.5 x 137.9 µm
     - 10 min with the ECO

The lane views for the top were then written from the final database, one
corner a session (2.8 min).

``signoff run signoff/fme_lane.toml --record`` (whole, 5 cores, 56 min)::

    SIGNOFF PASS fme_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup and hold slack, every mode and corner
     - +6.2 ps and +2.5 ps
   * - clock latency, skew, port skew
     - 312.7 ps, 53.9 ps, 21.4 ps
   * - power, IR
     - 47.8 mW on the virus workload; static drop 0.34% (2.40 mV), against
       the lane's share of 0.6%
   * - DRC
     - no violation on the 62 of 308 windows drawn; 35,403 markers in 16
       rules that stock blocks break too, not judged
   * - function
     - bench 15 runs, gate-level 24 runs, lines 100%, branches 99.4%,
       mutants 90% and 85% (control)
   * - rtl
     - every register matched; 421 of 32,995 compare points rest on random
       cycles rather than proof

The project's own checks (scan flush, flat timing, SLVT share, power
ratio) were not run on this layout in this pass; their figures in the
README are from lane-final-2. SLVT is 20.9% here by cell count.
