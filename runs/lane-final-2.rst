lane-final-2: the lane again from synthesis, with the changes that lane-final-1 called for
========================================================================================

``fme_lane`` at fd8cb72 with the flow of a216b71, from synthesis to GDS on
a new machine (the build of lane-final-1 was gone). The run carried the
changes that the whole sign-off run of lane-final-1 called for:

- eight copies of ``u_window_banks/read_window_q``, each selecting 64 of
  the 512 read-data bits (setup -22.3 ps there in lane-final-1);
- a slew margin of 20% in repair (``SLEW_MARGIN``), since placement
  parasitics had read the window banks' read-data nets short (0.386 ns
  against 0.32 once routed);
- a port buffer of its own on every scan output, placed by
  ``flow/scan_chains.tcl`` (``scan_out[2]`` to ``[7]`` had none);
- the interpolator's and SATD's register arrays packed, so that synthesis
  and the RTL name their flops alike (the rtl check had 877 of 9,806
  registers differ, on memory words that synthesis widened and renamed).

The RTL was later written with flat vectors for the row buffer and patch
register (22a90ff), because Icarus cannot index three packed dimensions
by loop variables. The flops and their names are the same: sign-off's rtl
check passes between that RTL and this run's netlist after global routing
(a probe run of the check alone, 614 s). The final stage was started by
hand on the routed database (``do-finish``, ``do-gds``), and the
synthesized netlist that sign-off compares with was written again from
fd8cb72, because a plain ``make finish`` after 22a90ff had begun a new
synthesis.

.. list-table::
   :header-rows: 1

   * - stage
     - figures
     - time (threads)
   * - synthesis
     - 10,563 flops, eight ``read_window_q`` copies kept
     - about 5 min (1)
   * - floorplan and placement
     - core 217.3 x 135.5 µm, 54.2% at the start; floorplan check passes
       in every mode
     - 17 min (9)
   * - clock tree
     - 27 delay buffers; after repair setup +10.8 ps, hold -4.2 ps
     - 6.3 min (9)
   * - global routing
     - no overflow; after repair setup +2.0 ps, hold +7.5 ps
     - 27.8 min (10)
   * - detailed routing
     - 29,976 violations after the first pass, 4,778, 3,564, 128, then
       0; 518.6 mm of wire; peak memory 29.2 GB
     - 2 h 12 min (13)
   * - final stage and GDS
     - 76,838 cells without fill and taps (10,563 flops, 10,799 repair
       buffers, 1,612 clock buffers and 514 clock inverters, 68 clock
       gates), 10,728 µm² of cells; the flow's own static drop 8.0 mV on
       VDD and 7.4 mV on VSS at SS
     - 6.5 min (10)

Own checks on the routed lane
-----------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``tests/flat/run.sh --lane``
     - setup -9.2 ps at SS in func and mbist (TNS -26.5 ps), +2,710.8 ps in
       shift; hold +3.7 ps at FF; skew on register paths 59.5 ps, latency
       spread 74.1 ps; fails on the setup miss
   * - ``tests/scan/run.sh``
     - SCAN PASS, 8 chains of 1,320 or 1,321 flops, in 115 s
   * - ``tests/slvt/run.sh``
     - 16,100 SLVT of 76,828 cells, 21.0%
   * - ``tests/power/run.sh fme_lane``
     - cell power 65.6 mW on ``virus`` against 41.6 mW on ``sustained``,
       ratio 1.578 (SRAMs 18.2 mW apart)

Sign-off
--------

``signoff run signoff/fme_lane.toml --record`` (whole, 8 cores, 41 min)
gave SIGNOFF FAIL with 24 checks passed, slack open, and rtl, electrical
and record failing only because their pending rows no longer had anything
to hold: each of those checks passed on its own items. The rows were
removed after the run. Figures of the run (``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS (func, mbist)
     - -9.1 ps, 6 endpoints from ``tile_valid`` to ``tile_in_data``
       enables, 25.9 ps in all
   * - hold slack, FF
     - +3.7 ps
   * - clock latency, skew, port skew, slew
     - 306.3 ps at SS, 74.4 ps, 24.5 ps, 48.8 ps
   * - routing
     - no router violation, 518.6 mm of wire, 803,778 vias
   * - DRC
     - no violation on the 62 of 308 windows drawn; 34,974 markers in 15
       rules that stock blocks break too, not judged
   * - LVS
     - passes, with the metal and vias traced to the cells' pins (the kit
       has no LVS deck; the SRAMs are black boxes)
   * - power, IR
     - 47.7 mW on the workload (SRAMs 15.4 mW); static drop 0.24% (1.70 mV)
   * - function
     - bench 15 runs, gate-level 24 runs, lines 100%, branches 99.4%,
       mutants 90% and 85% (control)
   * - rtl
     - every register matched; 424 of 32,995 compare points rest on random
       cycles rather than proof

Routed ECO
----------

The six endpoints that missed were repaired on the routed database by
``flow/eco.tcl``, after the whole run above. A first attempt with the
resizer's full repair (10 slew buffers, 4 resized and 1 cloned gate for
setup, 161 hold buffers to reach the 8 ps margin, 374 nets to route again)
was stopped: detailed routing on the fully routed lane had 975,225
violations at 30% of its first pass. The resizer's threshold-only move
then crashed (signal 11). The stage that stands swaps the cells on each
failing path one threshold flavour faster by hand (RVT to LVT to SLVT),
which changes no wire:

.. list-table::
   :header-rows: 1

   * - round
     - paths below the 10 ps margin
     - cells swapped
     - setup WNS at SS (ps)
   * - before
     - 23
     -
     - -9.7 (TNS -29.3)
   * - 1
     - 23
     - 39
     - -2.3
   * - 2
     - 12
     - 16
     - +1.9
   * - 3
     - 5
     - 0 (every cell on them already SLVT)
     - +1.9

45 cells changed flavour (some twice), none moved or was added, and hold
stayed at +3.7 ps. These slacks are the flow's own, on its extraction;
sign-off read 0.6 ps less pessimistically before the ECO.

The first database written by that session failed sign-off's layout
checks although slack and electrical passed (run of 06342ac, 12 cores):
9 M2 jogs of 3 nm were missing from the GDS (lvs and drc ``gds/wires``),
and the deck found 252 M2.S.6, 1,690 M3.S.6, 18,772 V1.M2.EN.2 and 13
V1.S.3 markers that no stock block has. Extraction in that session had
re-encoded the wires; net7816, for one, went from ``M2 ( 104877 35595 0 )
( 104880 * )`` to a path that ends ``VIA23 ( 104880 * ) ( 104877 * 0 )``.
The stage now writes the swaps to ``5_4_eco_swaps.tcl``, and
``flow/eco_apply.tcl`` applies them to the routed database as read, with
no extraction, before the final stage.

Sign-off after the ECO
----------------------

The swaps applied to the routed database as read (the flow's
``lane-eco`` stage, 57c81ea), then the final stage and the GDS, in a build
folder of their own. ``signoff run`` on that layout, with the project's
configuration pointed at it (8 cores): lock, placement, design, size,
grid, structure, equiv, crossings, lvs, bench, electrical, parasitics,
slack (54 of 54 items), corners, macros, coverage, exceptions,
constrained, clocks, sdc, routing, power, gatesim, rtl, ir, drc, mutants
and record pass too, and the run ends::

    SIGNOFF PASS fme_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

(2,269 s). The project's own checks on it:
``tests/flat/run.sh --lane`` PASS (setup +2.4 ps at SS, hold +3.7 ps at
FF, skew 59.5 ps, latency spread 74.1 ps), ``tests/scan/run.sh`` PASS,
SLVT 21.0% (16,113 of 76,828).
