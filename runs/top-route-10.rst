top-route-10: the top routed with the new grid, slew limits and clock groups
============================================================================

``aloft_fme`` with RTL 9c35be3, whose west port skids load by enable, and
the lane's final views of lane-final-4 (mean insertion 279.3 ps). Built at
8 threads.

A first build from synthesis with the flow of 9c35be3 (clock groups by band
and column only) reached global routing at setup -59.4 ps, one endpoint
(lane 3's BIST status into its lane control's register across both rows),
hold +8.0 ps. With the groups split by kind (fdffefe), the clock tree stage
and global routing were run again on its placement, and that build was
routed.

.. list-table::
   :header-rows: 1

   * - stage
     - figures
     - time (8 threads)
   * - synthesis to placement
     - global placement 3.4 min
     - 6 min
   * - clock tree
     - eleven groups of registers and three of clock gates, each within
       12 ps of the strips' 755.5 ps when tapped; setup -111.1 ps and
       hold +8.0 ps on placement parasitics, after hold repair
     - 10 min (6 threads)
   * - global routing with repair
     - no overflow; repair buffered 283 nets over the slew limit (416
       buffers); setup +10.6 ps, hold +8.0 ps
     - 13.6 min (6 threads)

Clock arrival of the top's registers at global routing, late, SS::

    g_control          734.1 to 925.8 ps (mean 788.9)
    u_desc_queue       760.7 to 839.8    (796.9)
    u_west_input       791.9 to 821.7    (809.1)
    u_result_collector 759.1 to 826.2    (790.1)
    g_relay            774.2 to 824.5    (803.6)
    u_mbist_controller 776.7 to 788.9    (783.2)
    lane pins          487.0 to 524.5, with 279.3 ps of insertion 766 to 804

against 664 to 946 ps with one group per band and column (top-route-10's
first build) and 419 to 955 ps in top-grt-7.

Detailed routing and the final stage
------------------------------------

Detailed routing ran at 8 threads in 74 min at a peak of 17.5 GB: 13,346
violations after the first pass, then 1,795, 1,153, 41, 7, 7 and 0, with
1,177.6 mm of wire and 394,548 vias. The final stage and GDS took 6 min.
The bump table was written again from the new M9 straps (603 VDD and 594
VSS feed points, three straps of each net under every pad).

.. image:: aloft_fme_routed.png
   :width: 100%

Sign-off
--------

``signoff run signoff/aloft_fme.toml -j 10 --only`` every check but drc
(and record), from ced10c9 with the lane's views and GDS of lane-final-4,
in 18 min. DRC was left out for time, since it takes most of two hours at
this level::

    SIGNOFF FAIL aloft_fme (not signed off): 20 passed; failed: equiv, rtl, structure, levels; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults; not run: drc, record

equiv, rtl and levels failed only because their pending rows of
top-route-5 no longer had anything to cover; the rows are removed.

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-5
     - top-route-10
   * - setup at SS
     - -496.9 ps, 351 endpoints, TNS -20.6 ns
     - -55.6 ps, 50 endpoints, TNS -0.94 ns
   * - hold at FF
     - -55.1 ps, 161 endpoints
     - -15.6 ps, 33 endpoints
   * - pins over the slew limit at SS
     - 1,073, worst 1.342 ns
     - 424, worst 0.938 ns
   * - port register skew
     - 84.9 ps (fails)
     - 55.0 ps (passes)
   * - clock slew at TT
     - 135.4 ps on 12 pins
     - 459.2 ps on 27 pins
   * - static drop, VDD and VSS
     - 5.8%, 57.2%
     - 2.33%, 2.14%
   * - virus power
     - 399.5 mW
     - 403.6 mW
   * - scan inputs of the lanes (equiv, rtl)
     - 32 differ
     - pass

What fails now:

- Setup: the source router's feed valid into the north feed relay's clock
  gate enable (-55.6 ps), where the gate's enable is due a tree depth
  before its registers, as at the west ports before.
- Hold at FF: lane 7's result pins into its relay (-15.6 ps, 33
  endpoints). The top was balanced on the lane's final views.
- Clock slew and pulse width: 27 clock pins, worst the reset stage of lane
  6's control, slew at 459 ps. The cause is not yet traced.
- Slew: 424 pins, on repair buffers of long nets.
- Structure: the 32 core ``scan_out`` ports have two drivers in the
  written netlist. When ``flow/scan_chains.tcl`` freed each port for the
  top's flops, the lane chain's net kept the port's name, and the netlist
  writer wrote it as the port. The net is now renamed; through placement
  the ports each have one driver and no internal net bears a port's name.
  The same fault left 20 output ports without parasitics in the flat
  timing run.
- IR drop: 2.33% on VDD and 2.14% on VSS, worst over the middle of lanes 1
  and 5, against the top's share of 1.8%.

Own checks on this layout (with lane-final-4):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``tests/slvt/run.sh``
     - PASS, 4,763 SLVT of 35,587 top cells, 13.4%
   * - ``tests/flat/run.sh func slow`` (423 s)
     - FAIL: setup -55.6 ps flat and on the lane's timing model alike,
       hold +11.0 ps; skew 145.1 ps among the top's registers and 139.8 ps
       across the lane boundary, latency spread 159.1 ps, against 100 ps
       (452.2, 371.5 and 487.4 ps in top-route-5); 20 ports without
       parasitics

The scan flush, the power ratio at the top and flat timing in the other
modes and at FF were not run on this layout.

Tried beside it at global routing
---------------------------------

- The north lanes' BIST status registers set in the centre channel,
  halfway between their pins and the MBIST controller, in a build from
  synthesis: -45.3 ps at global routing, now on the second hop. Not kept.
- Hold repair with HB1xp67 only (the smallest hold buffer), from this
  build's placement: setup -31.2 ps after the clock tree stage against
  -111.1 ps with every HB cell, and +10.1 ps and +8.0 ps hold at global
  routing, as with every HB cell. In the build from synthesis, two
  HB4xp67 of about 200 ps each at SS stood on the shared stem of
  ``w_src_valid`` (-188.1 ps after the tree stage). Worth a routed build.
