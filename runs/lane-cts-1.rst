lane-cts-1: first clock trees of the lane
=========================================

``fme_lane`` with every input pin registered (419a5aa), scan chains stitched
after global placement (``flow/scan_chains.tcl``: 10,562 flops in eight
chains of 1,320 or 1,321, 16.0 mm of wire between flops) and the clock tree
stage of ``flow/cts_prepare.tcl`` and ``flow/cts_finish.tcl``. With the new
port budget of 70% of the period outside the lane, placement (lane-place-4)
read -127.9 ps at SS on ``bist_idle``, which was still an AND of idle flags
on its way to the pin::

    bist_idle (output)                    249.77  377.64 -127.87 (VIOLATED)

``bist_idle`` became a flop, and the placement was repeated (lane-place-5,
not committed as such: the flop went into a7984dd). The tree was then built
twice on it, and twice more as trials in a copy of the build.

.. list-table::
   :header-rows: 1

   * - run
     - hold margin
     - hold buffers
     - setup WNS after repair
     - worst endpoint
   * - tree A, on lane-place-4
     - 15 ps
     - 10,567
     - -46.8 ps
     - ``bist_idle``
   * - tree B, on lane-place-5
     - 8 ps
     - 8,031
     - -28.6 ps
     - ``u_feed_in_gate`` ENA, ``feed_src_credit``
   * - trial, ``-balance_levels``
     - 8 ps
     - 8,032
     - -25.7 ps
     - the option is obsolete and changed nothing
   * - trial, HB delay cells allowed for hold
     - 8 ps
     - 32
     - -30.1 ps
     - hold repair stopped at -27.0 ps

Before repair in tree B, 3,176 scan inputs, 805 data inputs and 396 SRAM
pins lay below the hold margin. A scan input is fed straight from the
previous flop's QN, so most hops need a hold buffer. With the HB delay
cells freed, repair stopped with 27 ps of hold left, so the plain BUFx2
hold buffers stay.

The remaining setup misses had one cause. The tile and feed beat registers
sat behind an ICG whose enable came straight from the lane pin, while the
ICG's clock arrived 148 ps after the source against 370 ps at the registers::

    u_feed_in_gate/u_icg/ENA (ICGx1_ASAP7_75t_R) 1014.37 1048.70  -34.33 (VIOLATED)

The beat registers now load by an enable (a7984dd). ``feed_src_credit``
(-16.5 ps) is a credit flop near the source SRAMs driving a pin 60 µm away,
and the lane now keeps 40% of the period for its outputs (a7984dd).

Register clock latency at SS in tree B, with placement parasitics:

.. list-table::
   :header-rows: 1

   * - quantile
     - latency (ps)
   * - minimum
     - 324.4 (interpolator, ungated)
   * - 1%
     - 329.6
   * - median
     - 361.4
   * - 99%
     - 413.7 (control, gated)
   * - maximum
     - 417.6 (a source SRAM's clock pin)

Read as the spread over all registers, the 93 ps is above the 80 ps allowed
within a lane. The gated branches arrive latest. The project's skew script
reports both the skew between the registers of each timing path and this
spread, on the routed lane.

The project's own checks were first run on the netlist of lane-place-5,
before its tree:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``tests/scan/run.sh``
     - SCAN PASS: 8 chains, 1,320 to 1,321 flops, two random patterns
   * - ``tests/power/run.sh fme_lane``
     - virus 51.291 mW, sustained 29.225 mW of standard-cell power at TT
       on placement parasitics, 1.755 times (SRAMs left out, 10,559 of
       10,563 register outputs annotated); an estimate, because the clock
       tree is missing
   * - ``tests/slvt/run.sh``
     - 14,374 of 65,950 cells SLVT, 21.8%
