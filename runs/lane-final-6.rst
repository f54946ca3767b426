lane-final-6: the lane with the split source rows
==================================================

``fme_lane`` built from synthesis at 7dc4237, whose source buffer splits
each row across both SRAMs so that a refining lane takes its next block at
the credit rate, with the shift constraints of 5759fc1 (``scan_en`` timed in
``shift``). The build folder was empty. ``make lane-final NUM_CORES=10`` ran
every stage at 10 threads, beside the helpers' simulations.

.. list-table::
   :header-rows: 1

   * - step
     - figures
     - time (threads)
   * - synthesis
     - 69,839 cells (69,460 in lane-final-5), the source buffer 1,027 µm²
     - 2 min (1)
   * - floorplan to clock tree
     - setup +11.4 ps and hold +8.0 ps after the tree's repair
     - 12 min (10)
   * - global routing
     - 650,686 µm, no overflow
     - 5.1 min (10)
   * - detailed routing
     - 30,799 violations after the first pass, then 4,528, 3,750, 165, 7,
       1, 1 and 0; 527,550 µm of wire; peak 27.9 GB
     - 50 min (10)
   * - routed ECO, threshold swaps
     - setup -2.9 ps before (``feed_in_data`` enables), 26 swaps, +15.0 ps
       after; hold +1.3 ps; on the flow's extraction
     - 2 min (10)

The first start of this run timed ``scan_en`` at the functional clock:
the flow's repair lifts the functional case analysis, and the input budget
then stood in ``constraints/fme_lane.sdc``, so repair after the clock tree
worked on SE pins at -581 ps. The run was stopped, and the budget moved to
the shift files (5759fc1).

A second stop came at the final stage. The RTL files' dates had moved
while the routed lane waited for it, and the flow's own rule for the final
stage, which reads dates, began to synthesize again. It was stopped, the
synthesis result was dated back, and the final stage ran alone. Its
netlist, abstract and timing views are those of the routed database.

Slew
----

The routed ECO reports 116 pins over the 320 ps slew limit::

    ECO before: 116 slew and 0 capacitance violations
    u_window_banks/g_bank[2].u_sram/_0664_/B  320.00  478.44 -158.44 (VIOLATED)

109 of them are on one net, the BIST write data of window bank 2, which a
single BUFx10 drives to 156 AND2 inputs along the macro's data pins. It
carries 101 fF, and the far pins see 478 ps. The other 7 are in the tile
decoder, at 320.3 to 322.4 ps. The net is static in functional use, and
setup on it meets with 200 ps to spare, but the limit holds for every pin.

A routed ECO of slew buffers (``flow/eco_buffers.tcl`` with the lane's
settings: slew target 300 ps, BUFx16f buffers, no clock or hold fixes)
planned 4 buffers on 4 nets, one of them taking 119 of the 156 pins. Its
incremental routing did not converge:

.. list-table::
   :header-rows: 1

   * - attempt
     - outcome
   * - two trials on a copy, at 250 and 300 ps, 4 threads
     - one stopped by the kernel for memory beside the top's detailed
       routing, the other stopped by hand
   * - the flow's stage at 4 threads
     - stopped by hand at 23 GB, to keep memory for the top's routing
   * - the flow's stage at 8 threads
     - stopped by the kernel for memory (26.5 GB) beside the top's ECO
   * - the flow's stage at 8 threads, alone
     - the router stopped twice on SE pins without an access point
       (DRT-1231), and each retry routed the whole lane again: 831 and 587
       violations after the first two passes (300 M1 and 275 M2 spacing),
       then 1,436 after the first pass of the next retry
   * - stopped after 57 min
     - the lane stands with its threshold swaps only

Sign-off
--------

``signoff run signoff/fme_lane.toml -j 4 --record``, whole, in 43 min
beside the top's routed ECO::

    SIGNOFF FAIL fme_lane (not signed off): 25 passed; failed: slack; open: electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    fail hold/shift/SS: -0.053872 ns (at least 0), scan_en to u_satd/running[8]$_SDFFE_PN0P_/SE; 11 of 33028 endpoints miss
    fail slew/func/SS: 106 pins over; worst u_window_banks/g_bank[2].u_sram/_0664_/B 0.4493 ns (at most 0.32)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en

Both misses come from timing ``scan_en`` in ``shift``. Hold in ``shift`` now
covers the enable from its port, with a minimum input delay of 0 at the
mean clock arrival, and 11 SE pins at SS (16 at FF) see it before their
clock. The flow repairs hold on the functional constraints, where the
enable has no budget, so no hold buffer stands on it. The same change
makes the port a timed input, and it reaches logic with no buffer. Both
need the lane's layout again: a hold budget for ``scan_en`` that the
flow's repair reads, and a buffer at its port.

Everything else passed: setup +9.1 ps at SS, the bench on RTL and on the
final netlist (gate-level runs 24), coverage, mutants 27 of 30 and 17 of 20
(the survivors of the earlier draws), equivalence, crossings, LVS, DRC on
62 of 308 windows (35,911 markers in 15 rules that stock blocks break
too), IR and power (47.99 mW). ``runs/signoff.csv`` holds the figures.

.. list-table::
   :header-rows: 1

   * - figure
     - lane-final-5
     - lane-final-6
   * - cells synthesized
     - 69,460
     - 69,833
   * - setup slack, SS
     - +6.2 ps
     - +9.1 ps
   * - hold slack
     - +2.5 ps (FF)
     - -53.9 ps (SS, ``shift``, ``scan_en``), +1.3 ps in ``func`` at FF
   * - pins over the slew limit
     - 0
     - 116
   * - wire
     - 522,848 µm
     - 527,510 µm
   * - power on the workload
     - 47.8 mW
     - 47.99 mW

The project's own checks on the same netlist:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``tests/scan``
     - PASS, 8 chains of 1,320 to 1,321 flops flushed (72 s)
   * - ``tests/flat --lane``
     - FAIL in ``shift`` only: hold -56.2 ps at SS and -38.3 ps at FF, on
       the same ``scan_en`` paths. ``func`` and ``mbist`` pass: setup
       +6.8 ps, hold +1.3 ps at FF, skew 50.8 ps, latency spread 62.0 ps
   * - ``tests/power``
     - PASS, virus 64.8 mW of cell power, ratio 1.545

Not run on this lane: the hand-off views (``make views`` needs the routed
top).
