lane-final-8: the lane with the valids' budget, slew and hold margins
=====================================================================

``fme_lane`` of RTL 7dc4237 built from synthesis with the flow and
constraints of de02053, by ``make lane-final NUM_CORES=14`` and ``make
lane-views``. Against lane-final-7, the two valids keep 35% of the period
at the lane, repair aims 30% under the slew limit and 15 ps over hold, and
the routed ECO reads the constraints again on the extracted wires
(lane-final-7 and top-route-20 give the causes).

.. list-table::
   :header-rows: 1

   * - step
     - figures
     - time (threads)
   * - synthesis to detailed placement
     - the same netlist as lane-final-7's, byte for byte
     - 15 min (14)
   * - clock tree
     - setup +10.6 ps after repair, 57 hold buffers
     - 4 min (14)
   * - global routing with repair
     - no overflow; 41 buffers on 23 slew nets (22 at a margin of 20%);
       setup +10.3 ps, 564 hold buffers, hold +12.0 ps (target 15 ps)
     - 7 min (14)
   * - detailed routing
     - 31,270 violations after the first pass, then 5,082, 4,229, 155, 3
       and 0; 536,186 µm; peak 29.1 GB
     - 40 min (14)
   * - routed ECO, threshold swaps
     - setup -5.6 ps and hold +7.0 ps on the flow's extraction, with the
       budgets measured again; 34 swaps, setup still -5.6 ps; no pin over
       the slew limit
     - 5 min (14)

The routed ECO's setup miss is on ``tile_valid`` again, along another
tree::

    601.8  940.4 v input external delay
     33.1  976.4 v input410/Y (BUFx12_ASAP7_75t_SL)
     45.8 1022.1 v place8109/Y (BUFx24_ASAP7_75t_SL)
    154.7 1176.9 v _2153_/Y (AO21x2_ASAP7_75t_SL)
                 ...
     -5.6   slack (VIOLATED)

With 35% of the period, repair at global routing left one BUFx24 on the
whole enable, and the routed net's far loads reached 300 ps of slew, so
their AO21 took 155 ps. Every cell on the path is SLVT. 246ac30 gives the
lane's routed ECO the top's buffer pass, placed by ``flow/eco_buffers.tcl``
and routed from the start by ``flow/eco_route.tcl``, and swaps thresholds
again on its wires. On this database it planned one buffer for the 15 far
pins of the enable net (``net8106``, 24 µm from its driver) and one for
each of five clock nets with registers over 55 ps of clock slew, four of
them beat clocks of the source buffer.

.. list-table::
   :header-rows: 1

   * - step, at 494ec88
     - figures
     - time (threads)
   * - threshold swaps again, from the routed database
     - the same 34 swaps, setup -5.6 ps
     - 5 min (14)
   * - buffer pass, placed
     - 6 buffers (5 clock groups, 1 slew net), no hold endpoint below
       5 ps; setup +10.1 ps and hold +9.6 ps on the wires left
     - 3 min (14)
   * - buffer pass, routed from the start
     - the wires of 81,238 nets taken off; 31,117, 4,997, 4,221, 187, 3,
       2, 2 and 0 violations; 536,037 µm; peak 28.7 GB
     - 37 min (14)
   * - final threshold swaps, on the pass's extraction
     - setup +0.2 ps and hold +3.1 ps before; 6 swaps, setup +8.2 ps
     - 4 min (14)
   * - final stage, GDS and views
     - one corner a session
     - 12 min (14)

The first attempt of the buffer pass stopped before it placed anything,
because ``flow/eco_buffers.tcl`` read the top's global-routing settings
file, which the lane does not have; 494ec88 reads it only where a level
names one.

Sign-off
--------

``signoff run signoff/fme_lane.toml -j 6 --record``, beside the top's
build::

    FAIL  electrical   19 of 20 items passed
      fail pending/*: nothing fails under the pending row fme_lane:electrical: remove the row
    FAIL  slack        54 of 55 items passed
      fail pending/*: nothing fails under the pending row fme_lane:slack: remove the row

Both misses of lane-final-7 are closed, and the two failures are the
pending rows that stood for them: every other check passed, the mutants
with 27 of 30 caught (17 of 20 in control logic). The rows were removed,
and the lane's sign-off ran again from the project's checkout at 195b0c9,
where the lock is compared too, in 26 min beside the top's build::

    SIGNOFF PASS fme_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - lane-final-7
     - lane-final-8
   * - setup at SS (sign-off)
     - -1.5 ps, 6 endpoints
     - +10.4 ps
   * - hold at FF (sign-off)
     - +1.2 ps
     - +3.1 ps
   * - pins over 320 ps
     - 17, worst 0.3295 ns
     - none
   * - wire
     - 529,289 µm
     - 536,037 µm
   * - cell area
     - 10,676 µm²
     - 10,950 µm²
   * - static drop, VDD and VSS (limit 0.6%)
     - 0.233%, 0.186%
     - 0.227%, 0.216%

Own checks on this database, all passing: ``tests/flat/run.sh --lane``
(setup +10.6 ps at SS, hold +3.1 ps at FF and +22.4 ps at SS, skew
68.1 ps, latency spread 88.4 ps, the same in every mode),
``tests/scan/run.sh fme_lane`` (8 chains of 1,320 or 1,321 flops flushed,
no mismatch) and ``tests/power/run.sh fme_lane`` (virus to sustained ratio
1.548). The lane's skew rose from 49.5 ps to 68.1 ps, against 80 ps: the
five clock buffers of the routed ECO each delay a few registers whose
clock slew stood over the ECO's target of 55 ps at SS. That target lies
about 5% under sign-off's limit of 60 ps at TT, and lane-final-7's clocks
passed sign-off without those buffers.

Rebuilt on a new machine
------------------------

The build folder was lost with the machine, so ``make top-final
NUM_CORES=14`` at 1ca44a5 built the lane again from synthesis before the
top. Every step repeated exactly: 69,833 cells from synthesis, 57 hold buffers at
the tree, 41 slew buffers on 23 nets and 564 hold buffers at global
routing, 31,270, 5,082, 4,229, 155, 3 and 0 violations in detailed
routing, the same 34 swaps and 6 ECO buffers, 31,117 to 0 violations in
the ECO route, and 6 final swaps from setup +0.2 ps to +8.2 ps, in 2 h 29
min to the views (14 threads). A new GDS carries a new date, so the lane was signed off again
(``signoff run signoff/fme_lane.toml -j 6 --record``, 30 min beside the
top's synthesis and placement)::

    SIGNOFF PASS fme_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

with setup +10.4 ps, hold +3.1 ps, 48.26 mW and the DRC windows and
markers above. ``tests/flat/run.sh --lane``, ``tests/scan/run.sh
fme_lane`` and ``tests/power/run.sh fme_lane`` gave the figures above
again and pass.
