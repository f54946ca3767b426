top-route-12: global routing over the lanes on M7
=================================================

top-route-11's worst slew (1.036 ns) sat on the core reset's copy from the
south strip to the reset stages of lanes 1 and 5 in the centre channel. Its
route ran 108 µm west along the south strip on M2, up the channel between
lanes 5 and 6 on M5 and back east along the centre channel on M4, about
350 µm for a crossing of 140 µm. Over all of top-route-11, no M7 segment
crossed a lane, and M7 carried 1.34% of its capacity.

The cause was isolated on top-route-11's clock tree database with every
signal net removed but that one, each time from the same start:

.. list-table::
   :header-rows: 1

   * - change before global routing
     - route of the test net
   * - none
     - round lane 5, on M2 and M3
   * - M7 straps removed
     - round lane 5
   * - every obstruction of the lane abstract removed
     - round lane 5
   * - signals allowed up to M8 (not a legal setting here)
     - straight over lane 5 on M7
   * - lane master typed as a core cell
     - straight over lane 5 on M7

So the global router keeps every wire off a block's footprint up to the
top routing layer, whatever the abstract obstructs. ``flow/aloft_fme/
global_route.tcl`` now types the lane master as a core cell for the
length of each call of the router, and back to a block after it, so that a
lane blocks the layers of its obstructions, M1 to M6, and nothing else.

The clock tree database of top-route-11 was routed globally again with the
change, at 4 threads:

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-11
     - top-route-12
   * - M7 resource after reduction
     - 1,415,373
     - 5,166,593
   * - M7 use
     - 18,996 (1.34%)
     - 61,487 (1.19%)
   * - overflow
     - 0
     - 0
   * - wire length
     - 1,266,310 µm
     - 1,237,167 µm
   * - nets over the slew limit at repair
     - 284 (412 buffers)
     - 121 (148 buffers)
   * - setup, hold after repair (flow's view)
     - +10.2, +8.0 ps
     - +11.0, +8.0 ps
   * - the repaired database routed globally again in an analysis
       session and timed on the sign-off constraints: setup, pins over the
       slew limit
     - -34.0 ps, 20 pins (worst 970 ps)
     - -25.9 ps, none

Detailed routing of this database was started twice beside the sign-off
and flat timing runs of top-route-11, and both times the kernel stopped it
for memory in its first pass. The third start, at 8 threads, routed it in
101 min beside other runs, at a peak of 19.9 GB:

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-11
     - top-route-12
   * - violations after each pass
     - 14,078, 1,866, 1,232, 27, 0
     - 14,383, 1,796, 1,207, 13, 1, 1, 0
   * - wire
     - 1,196.7 mm, 13.7 mm of it on M7
     - 1,168.0 mm, 35.3 mm of it on M7
   * - vias
     - 426,785
     - 420,554
   * - antenna violations
     - 0
     - 0

The change stays in the flow, and the next build of the top from synthesis
carries it.

Routed ECO and sign-off
-----------------------

The routed ECO (``flow/eco.tcl``, ``ECO_MODE=vt``) read setup -31.0 ps
before and +10.8 ps after 213 threshold swaps, against -47.5 ps and 398
swaps on top-route-11. The final stage and GDS followed, and the bump
table came out equal to the committed one.

``signoff run signoff/aloft_fme.toml -j 12 --only`` every check but drc
(and record). size, equiv and gatesim first stopped on a synthesis netlist
missing from this build's folder, which had been started from top-route-11's
clock tree stage; with the netlist of that same synthesis in place they
were run again (``--only size,equiv,gatesim``) and pass. Together::

    SIGNOFF FAIL aloft_fme (not signed off): 22 passed; failed: gatesim, size, equiv; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults; not run: drc, record
    PASS  size, PASS  equiv, PASS  gatesim (run again)

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-11
     - top-route-12
   * - setup at SS
     - +8.9 ps
     - +1.4 ps
   * - hold at FF
     - -18.7 ps, 58 endpoints
     - -13.1 ps, 49 endpoints (worst a shift path from lane 7's reset
       stage into lane 6's relay)
   * - hold at SS and TT
     - met
     - -1.0 ps (1 endpoint) and -1.7 ps (3), relay into result collector
   * - pins over the slew limit at SS
     - 65, worst 1.036 ns
     - 24, worst 0.414 ns
   * - clock slew at TT
     - 108.4 ps on 13 pins
     - 102.0 ps on 11 pins
   * - static drop, VDD and VSS
     - 1.38%, 1.42%
     - 1.38%, 1.42%
   * - standard cells, their area
     - 39,347, 7,071.9 µm²
     - 38,988, 6,980.8 µm²

``tests/flat/run.sh func`` (func only): setup +1.4 ps flat against +3.0 ps
on the lane's model, hold -1.0 ps at SS and -13.1 ps at FF flat and on the
model alike, skew 71.4 ps among the top's registers and 87.1 ps across the
lane boundary. mbist, shift, the scan flush and the power ratio were not
run on this layout.

DRC
---

``signoff run signoff/aloft_fme.toml --only drc -j 8`` on this GDS took
52 min and passes::

    PASS  drc  gds/wires: 0 wires, vias or pins of the database are missing from the GDS
               gds/cells: 0 cells differ between the GDS and the database
               deck: ran 258 rules
    note: 929572 markers lie in 18 rules that stock blocks break too, and are not judged
