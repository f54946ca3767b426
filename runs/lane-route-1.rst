lane-route-1: the lane through global routing, detailed routing not finished
============================================================================

``fme_lane`` at a7984dd (every input pin registered by an enable,
``bist_idle`` a flop, 40% of the period kept for outputs) with the flow of
64cacc6: scan chains after global placement, the clock tree stage of
``flow/cts_prepare.tcl`` and ``flow/cts_finish.tcl``, and ``scan_en``
buffered once the scan case analysis is lifted. Its first attempt showed
``scan_en`` as one net of 10,632 pins at global routing (DRT-0120); the
tree stage now gives it 502 buffers.

.. list-table::
   :header-rows: 1

   * - stage
     - figures
     - time (threads)
   * - synthesis
     - 10,563 flops
     - 5.7 min (1)
   * - floorplan
     - core 217.3 x 135.5 µm, 54.2% at the start
     - 2.3 min
   * - placement
     - the floorplan check passes, with 8 chains of 1,320 or 1,321 flops;
       the placed timing was not reported for this run (lane-place-5, the
       run before it with clock-gated pin registers: -75.9 ps at
       ``feed_src_credit``, hold -7.2 ps, 65,950 cells, SLVT 21.8%)
     - 14 min (6)
   * - clock tree
     - 68,906 cells before repair; below the 8 ps hold margin were 3,697
       scan inputs, 615 data inputs and 363 SRAM pins; after repair setup
       +10.6 ps, hold -6.0 ps at ``feed_in_data[10]``, 76,558 cells
     - 6.3 min (8)
   * - global routing
     - no overflow on M2 to M6 (M2 43.9%, M3 33.3%, M4 35.7%, M5 11.3%, M6
       22.2%), 648 mm of wire, no antenna violation; after repair setup
       +8.5 ps, hold +6.5 ps, 76,842 cells
     - 12 min (8)
   * - detailed routing
     - not finished
     -

On the tree's database, with placement parasitics, the skew over
register-to-register paths is 64.5 ps and the register latency spreads over
80.9 ps (297.1 to 378.1 ps at SS), measured by ``tests/flat/run.sh --lane``.

The hold miss left at the tree stage is on an input pin register: the
port's minimum input delay is 0 against the mean clock arrival, and this
register is clocked 59 ps after the mean at FF. Global routing's repair
brought every hold slack above 0.

Detailed routing needs about 24 GB at 8 threads and 28 GB at 14. It was
killed by the kernel twice, when the sign-off mutant proofs (two Yosys
processes of about 15 GB each) ran beside it. Alone at 14 threads, its
first pass took 28 minutes and left 30,242 violations, and the second had
22,242 at 30% when it was stopped to free the machine. Detailed routing,
the final stage, the lane's views and the whole sign-off run of the lane
are therefore still to come.

The project's own checks on the netlist after global routing, written from
its database: ``tests/scan/run.sh`` passes (8 chains of 1,320 or 1,321
flops, two random patterns, with the hold buffers on the scan inputs in),
and ``tests/slvt/run.sh`` counts 15,106 SLVT cells of 76,832, 19.7%.
