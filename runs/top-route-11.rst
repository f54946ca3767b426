top-route-11: the top with ungated feed relays, M7 at 5.4 µm and a routed ECO
=============================================================================

``aloft_fme`` built from synthesis with the RTL of 08e30ea, the flow of
bbc74c0 and the lane's final views of lane-final-4, at 8 threads. Against top-route-10 it
changes four things, each from a figure of that run:

- The feed relays' data registers load every cycle (``GATED(1'b0)``), since
  their clock gate's enable came from the source router in the west strip,
  480 µm away, and was due a tree depth before the registers (-55.6 ps).
- The M7 straps stand at 5.4 µm instead of 10.8 µm. Sign-off's grid
  analysis sinks each lane's current at one node of its M6 straps, and on
  top-route-10 the busiest of the 500 V6 vias over lane 1 carried 1.57 mA
  against a median of 9.5 µA. Sign-off's own IR deck, run again on
  top-route-10's layout with only the grid rebuilt, read:

  ============================  =========
  M7 straps                     VDD drop
  ============================  =========
  0.544 µm on 10.8 µm (built)   2.33%
  0.544 µm on 5.4 µm            1.38%
  1.088 µm on 5.4 µm            1.27%
  ============================  =========

  The narrower strap was taken, since signals use M7 little.
- A clock sink in a channel between two lanes joins the nearest band. Lane
  4's BIST status registers, at the south end of their channel, had shared
  a leaf with the lane's reset stage 135 µm away, at a clock slew of 414 ps.
- Repair aims 20% under the slew limit, and hold repair takes the lanes'
  own arcs 15% early instead of 5% (``HOLD_MACRO_EARLY_DERATE``), which
  the clock tree stage writes into its SDC for the later stages. A first
  try with a hold margin of 25 ps on every path instead put 10,929 hold
  buffers on the top after the tree stage, 5,590 endpoints of them scan
  inputs, and was stopped there.

.. list-table::
   :header-rows: 1

   * - stage
     - figures
     - time (8 threads)
   * - synthesis to placement
     - global placement 4.2 min
     - 7 min
   * - clock tree
     - 14 groups within 17.6 ps of the strips' 768.2 ps when tapped,
       lane pins 496.6 to 508.6 ps; 3,715 hold buffers; setup -49.6 ps on
       placement parasitics
     - 12.2 min
   * - global routing with repair
     - no overflow; 284 nets over the slew limit buffered (412 buffers),
       324 hold buffers; setup +10.2 ps, hold +8.0 ps
     - 16.4 min
   * - detailed routing
     - 14,078 violations after the first pass, then 1,866, 1,232, 27 and
       0; 1,196.7 mm of wire, 426,785 vias; peak 18.7 GB
     - 72.9 min
   * - final stage and GDS
     - 39,344 cells
     - 8 min

Sign-off before the ECO
-----------------------

``signoff run signoff/aloft_fme.toml -j 6``, whole, with the lane's views
and GDS of lane-final-4. Every check but DRC had ended after 29 min. DRC
had drawn 104 of its 634 windows after 40 min, beside detailed routing of
top-route-12, and was stopped for time, so it was not judged:

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-10
     - top-route-11
   * - setup at SS
     - -55.6 ps, 50 endpoints, TNS -0.94 ns
     - -47.5 ps, 48 of 10,116 endpoints, TNS -0.59 ns
   * - hold at FF
     - -15.6 ps, 33 endpoints
     - -18.7 ps, 58 of 17,091 endpoints
   * - pins over the slew limit at SS
     - 424, worst 0.938 ns
     - 58, worst 1.036 ns
   * - clock slew at TT (limit 60 ps)
     - 459.2 ps on 27 pins
     - 108.4 ps on 13 pins
   * - static drop, VDD and VSS (limit 1.8%)
     - 2.33%, 2.14%
     - 1.38%, 1.42% (passes)
   * - virus power
     - 403.6 mW
     - 405 mW
   * - scan outputs with two drivers (structure)
     - 32
     - none (passes)

The setup misses are spread over the result collector's inputs from the
south row's relays, the source router's row data and the west tile
register, all paths whose extracted wires came out slower than their
global routes. The hold misses are lane 7's and lane 6's result pins into
their relays at FF. Against global routing the relays' clock arrives
30 ps later routed, since the eight BUFx8 of their group's feed chain drive
long wires that extract heavier (42.4 ps a stage at FF on global routes,
up to 59.0 ps routed), while the lane's tap, on short wires, arrives 15 ps
earlier. Repair had seen +32.1 ps on that path without its guard band.

The worst slew is the core reset's copy to the reset stages of lanes 1
and 5, from the south strip to the centre channel. The global router kept
it off lane 5 although M7 is free there, and sent it round through the
channel between lanes 5 and 6 on M2 to M5. That is the subject of
top-route-12.

Flat timing with ``tests/flat/run.sh`` (every mode and corner, 1,407 s)::

    flat func slow: setup WNS -47.5 (abstract -47.5) hold WNS 13.2, skew u_lane0 -37.9, aloft_fme -75.8, crossing 98.8 ps, latency spread core_clk 150.8 ps
    flat func fast: setup WNS 179.2 hold WNS -21.5 TNS -528.6 (abstract WNS -18.7)
    flat shift slow: PASS

Skew now meets 100 ps among the top's registers (145.1 ps in top-route-10)
and across the lane boundary (139.8 ps). The flat hold is 2.8 ps worse
than on the lane's fast view. ``tests/slvt/run.sh``: 4,730 SLVT of 39,333
cells at the top, 12.0%.

Routed ECO
----------

``flow/eco.tcl`` with ``ECO_MODE=vt`` on the routed database, after its
own extraction::

    ECO before: worst slack max -47.5, tns max -563.2
    ECO: round 1, 61 paths below the margin, 402 cells made faster, setup WNS 6.2 ps
    ECO: round 2, 1 paths below the margin, 4 cells made faster, setup WNS 14.5 ps
    ECO: 398 threshold swaps, no cell moved or added

The swaps change no wire, and hold is as before. A trial of swapping the
clock buffers of the two south-strip groups to SLVT instead, to bring the
relays' clock forward, made setup -71.0 ps and hold -29.0 ps on this
layout, and was not kept.

The final stage was run again on the swapped database, and the GDS
streamed again.

Sign-off after the ECO
----------------------

``signoff run signoff/aloft_fme.toml -j 6 --only`` every check but drc (and
record), in 28 min::

    SIGNOFF FAIL aloft_fme (not signed off): 24 passed; failed: levels; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults; not run: drc, record

.. list-table::
   :header-rows: 1

   * - figure
     - before the ECO
     - after the ECO
   * - setup at SS
     - -47.5 ps, 48 endpoints
     - +8.9 ps (passes)
   * - hold at FF
     - -18.7 ps, 58 endpoints
     - -18.7 ps, 58 endpoints
   * - pins over the slew limit at SS
     - 58
     - 65, worst 1.036 ns
   * - clock slew at TT
     - 108.4 ps on 13 pins
     - 108.4 ps on 13 pins
   * - static drop, VDD and VSS
     - 1.38%, 1.42%
     - 1.38%, 1.42%
   * - standard cells, their area
     - 39,347
     - 39,347, 7,071.9 µm²

levels failed because the lane's sign-off report predates the top's RTL
change of 08e30ea, which the lane's configuration also reads. The lane's
layout is unchanged, and its sign-off run from 5fd7fd8 passes again, after which
``signoff run --only levels`` passes at the top (lane-final-4).

Own checks after the ECO, with lane-final-4:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``tests/flat/run.sh`` (all modes and corners, 1,341 s)
     - FAIL: func slow setup -3.5 ps flat, one endpoint, against +9.0 ps on
       the lane's timing model (lane 3's BIST fail register into its
       control register in the south strip); func fast hold -21.5 ps flat
       against -18.7 ps; skew 75.8 ps among the top's registers, 98.8 ps
       across the lane boundary, 37.9 ps in a lane; shift passes
   * - ``tests/scan/run.sh aloft_fme`` (356 s)
     - PASS, 33 chains of 210 to 2,851 flops, 4,770 bits compared, no
       mismatch
   * - ``tests/power/run.sh aloft_fme`` (131 s)
     - PASS, virus 22.914 mW against sustained 17.678 mW of the top's own
       cells, ratio 1.296
   * - ``tests/slvt/run.sh``
     - PASS, 4,870 SLVT of 39,333 cells, 12.4%

What stays open:

- Hold at FF on the far lanes' result relays, from the clock chains'
  estimate against extraction. The next fix is to tune the group chains
  on extracted wire loads, or a larger guard band on the lanes' arcs.
- Slew on nets that the global router sent round the lanes, which
  top-route-12 addresses.
- Clock slew over 60 ps at TT on 13 clock pins, worst 108.4 ps on the
  status crossing's held registers behind their clock gate. The tree
  builder hung ``held_status[117]``, placed at x = 400.8 µm, on a leaf
  buffer at x = 294.1 µm whose seven other registers stand at 264 to
  277 µm. It stood there from placement on, so the clustering and not a
  later move put it on that leaf. Why the builder did so, with its sink
  clusters bounded to 50 µm by default, is not yet traced.
- DRC of this layout.
