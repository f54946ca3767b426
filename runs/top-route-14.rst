top-route-14: the top rebuilt from synthesis with routed ECO buffers
====================================================================

``aloft_fme`` built by ``make top-final`` from synthesis on a new machine,
with the RTL of 08e30ea, the flow of 7d60086 and the lane views of
lane-final-5, at the flow's pinned thread counts (8 to detailed routing,
12 in the routed ECO buffers). top-route-11 to 13 had been built in parts
from one another's databases, and every one of them was lost with the
machine. This is the first build of the top in which the whole flow,
including global routing over the lanes on M7 (top-route-12) and the
routed ECO buffers (top-route-13), runs from one make target.

Every figure up to the routed ECO buffers equals the earlier run's, so the
layout up to there is top-route-12's and the buffers are top-route-13's
fourth attempt.

.. list-table::
   :header-rows: 1

   * - stage
     - figures
     - time (threads)
   * - synthesis to detailed placement
     - global placement 4.3 min
     - 7.6 min (8)
   * - clock tree
     - 3,715 hold buffers, setup -49.6 ps and hold +8.0 ps on placement
       parasitics (as top-route-11)
     - 11.6 min (8)
   * - global routing with repair
     - no overflow, 1,237,167 µm; 121 nets over the slew limit (148
       buffers), 225 hold buffers; setup +11.0 ps, hold +8.0 ps (as
       top-route-12)
     - 8.2 min (8)
   * - detailed routing
     - 14,383 violations after the first pass, then 1,796, 1,207, 13, 1,
       1 and 0; 1,168.0 mm of wire, 420,554 vias; peak 20.6 GB
     - 105 min (8)
   * - threshold swaps
     - setup -31.0 ps before and +10.8 ps after 213 swaps, on the flow's
       extraction
     - 1 min (8)
   * - routed ECO buffers
     - 235 buffers (8 clock leaf nets, 41 slew nets, 186 HB1xp67 on 167
       hold endpoints), 447 nets routed again and the scan input's net;
       3,470 violations after the first pass, then 759, 725, 3, 1, 1 and
       0; 1,168,041 µm of wire, 423,154 vias; peak 23.9 GB
     - 61 min (12)
   * - final stage, GDS, bump table
     - the bump table equals the committed one
     - 9 min (8)

The whole build took 3 h 48 min, 105 min of it in detailed routing and
61 min in the routed ECO buffers.

Sign-off
--------

``signoff run signoff/aloft_fme.toml -j 11 --record``, whole, on this
layout, with the project's own checks beside it, in 55 min::

    SIGNOFF OPEN aloft_fme (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-12 (threshold swaps only)
     - top-route-14 (swaps and ECO buffers)
   * - setup at SS
     - +1.4 ps
     - -7.0 ps, 9 of 10,116 endpoints, TNS -26.3 ps
   * - hold at FF
     - -13.1 ps, 49 endpoints
     - -20.7 ps, 7 of 17,091 endpoints, TNS -69.5 ps
   * - hold at SS and TT
     - -1.0 ps (1), -1.7 ps (3)
     - -7.0 ps (1), -9.0 ps (3)
   * - pins over the slew limit at SS
     - 24, worst 0.414 ns
     - 1, 0.387 ns
   * - clock slew at TT (limit 60 ps)
     - 102.0 ps on 11 pins
     - 145.7 ps on 8 pins
   * - static drop, VDD and VSS (limit 1.8%)
     - 1.38%, 1.42%
     - 1.38%, 1.42%

Every other check passes, among them equivalence, gate-level simulation,
crossings, the scan structure, the power grid, routing, LVS and DRC. DRC
ran on 634 of the die's 3,168 windows, and 929,821 markers lie in 18 rules
that stock blocks break too. The top's power on the virus workload is
404.9 mW, and its standard cells cover 6,999.5 µm².

The buffers removed 23 of the 24 slew pins and every hold miss but 7, and
the status crossing's held registers (102.0 ps of clock slew before) now
meet 60 ps. Three of their own rules caused the misses that are left:

- Clock slew. The leaf net ``clknet_leaf_26_clock_spine_east_net_8_regs``
  had 9 registers over the target in two groups, 6 of the result
  collector's output skid registers at y = 142 to 159 µm and 3 of its
  input registers at y = 318 to 320 µm. The rule put one BUFx12
  (``eco_541703``) halfway to their centroid, at y = 205 µm, where it
  drives both groups on long wires: 152 ps at SS on the input registers
  and 69 to 73 ps on the skid registers.
- Hold. The same buffer delays the clock of those 9 registers, so the
  scan paths into them from registers on the old leaf now miss hold at FF
  (``input_data[94]``/SI -20.7 ps, ``input_data[103]``/SI -19.9 ps,
  ``skid_data[38]``/SI -7.0 ps). Hold was planned before the buffers went
  in.
- Setup. The hold buffer on ``u_output/out_data[30]``/D takes 42.8 ps at
  SS against the 30 ps that the plan allowed for, on a path from
  ``e_res_ready``.
- Slew. The one pin left is the input of the slew buffer ``eco_941707``
  in lane 2's control block, 166 µm from its driver ``place28588``: the
  net was 330 µm long, and one buffer halfway left each half too long
  for the small driver.

The project's own checks on the final netlists of this run and
lane-final-5:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``tests/flat/run.sh func``
     - FAIL: setup -7.0 ps flat (-7.9 ps on the lane's model), hold
       -7.0 ps at SS and -20.7 ps at FF flat and on the model alike; skew
       98.4 ps among the top's registers (limit 100 ps), 86.4 ps across the
       lane boundary, 37.9 ps in a lane (361 s)
   * - ``tests/flat/run.sh "mbist shift"``
     - FAIL: mbist as func; shift setup met, hold -7.0 ps at SS and
       -20.7 ps at FF on the same scan inputs (1,065 s for both modes)
   * - ``tests/scan``
     - PASS: 33 chains of 210 to 2,851 flops through the lanes, 4,770 bits
       compared, no mismatch (333 s)
   * - ``tests/slvt``
     - PASS: 4,833 SLVT of 39,209 cells at the top, 12.3%
   * - ``tests/power``
     - PASS: virus 22.7 mW against sustained 17.5 mW of the top's own
       cells, ratio 1.297

Next pass
---------

The routed ECO step now differs in four ways, each from a miss above:

- Each group of far clock registers within 40 µm of one another
  (``ECO_CLOCK_GROUP_SPAN``) gets its own buffer. Where a leaf's driver is
  already an ECO clock buffer, the groups are driven from the leaf itself
  and that buffer is removed, so that no buffer stacks behind another.
- A slew net is split into spans of at most 110 µm (``ECO_SLEW_SPAN``).
- Each hold buffer counts 45 ps of setup at SS (``ECO_HOLD_STEP_SLOW``).
- Hold is planned once the clock and slew buffers stand, and a second
  pass of the step, planned on the first pass's extracted wires
  (``flow/extract.tcl``), follows the first in ``make top-final``.

A second pass with these rules was tried on a copy of this run's routed
database, planned from its final SPEF::

    ECO before: worst slack max 3.5, worst slack min -20.7
    ECO plan: 2 clock groups, 4 nets for slew
    ECO: clock buffer on eco_5_net41702 removed, its registers regrouped
    ECO after the clock and slew buffers, on the wires left: worst slack min -8.2
    ECO plan: 17 hold endpoints
    ECO: 26 buffers, 48 nets to route again

The nets that a change touches lose their parasitics in this session, so
its figures after insertion are estimates; the hold figure after the hold
buffers (-18.4 ps) is of that kind. The copy's detailed routing was
stopped after 3 minutes to leave the cores to sign-off's DRC, so this
pass has not been routed, extracted or signed off.

The new ECO settings stand in ``flow/aloft_fme/config.mk``, which is an
input of the top's synthesis stage, so the next ``make top-final`` builds
the top again from synthesis and runs both passes.
