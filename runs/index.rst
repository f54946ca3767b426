Runs
====

Every run that decided something, newest last. Timing is at SS (0.63 V,
100 C) with 5% OCV, 28 ps setup uncertainty, scan flops and clock gates in.
Up to detailed placement it is on placement parasitics with an ideal clock,
and hold is at FF before the clock tree. After the tree the clock is
propagated, and after routing the parasitics are extracted. Area is
standard cells only.

The RTL is frozen at 08e30ea, once both levels had been through a whole
sign-off run and the top's misses had come down to layout (top-route-11).
A later RTL change needs a reason from a report, a review or a failing
test, and its run record names it.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - RTL
     - stage
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (µm²)
   * - `lane-place-1 <lane-place-1.rst>`_
     - ``fme_lane``
     - before e56f473
     - detailed placement
     - -234.4
     - -6.97
     - +3.2
     - not routed
     - not routed
     - 63,656
     - 9,010
   * - `top-place-1 <top-place-1.rst>`_
     - ``aloft_fme``
     - before e56f473
     - detailed placement
     - -574.9
     - -35.87
     - +2.5
     - not routed
     - not routed
     - 24,479
     - 3,935
   * - `lane-place-2 <lane-place-2.rst>`_
     - ``fme_lane``
     - 14e7b4e
     - detailed placement
     - -126.7
     - -7.45
     - +3.4
     - not routed
     - not routed
     - 70,770
     - 9,752
   * - `lane-place-3 <lane-place-3.rst>`_
     - ``fme_lane``
     - 31c949d
     - detailed placement
     - +27.2
     - 0
     - +3.3
     - not routed
     - not routed
     - 65,671
     - 9,410
   * - `top-place-2 <top-place-2.rst>`_
     - ``aloft_fme``
     - 4d7956c with strip regions
     - detailed placement
     - -688.2
     - -17.48
     - +0.9
     - not routed
     - not routed
     - 24,794
     - 3,935
   * - `lane-cts-1 <lane-cts-1.rst>`_
     - ``fme_lane``
     - 419a5aa, ``bist_idle`` registered
     - clock tree, repaired
     - -28.6
     - -0.06
     - +8.0 (propagated)
     - not routed
     - not routed
     - 76,056 (tree A)
     - not recorded
   * - `top-cts-1 <top-cts-1.rst>`_
     - ``aloft_fme``
     - 50b57ba
     - detailed placement; clock tree failed
     - -1,066.4 (-254.3 without scan inputs)
     - -31.10
     - -23.4
     - not routed
     - not routed
     - 26,020
     - 4,158
   * - `lane-route-1 <lane-route-1.rst>`_
     - ``fme_lane``
     - a7984dd
     - global routing, repaired
     - +8.5
     - 0
     - +6.5 (propagated)
     - 0
     - not routed
     - 76,842
     - not recorded
   * - `top-cts-2 <top-cts-2.rst>`_
     - ``aloft_fme``
     - 50b57ba
     - clock tree trials on top-cts-1's placement
     - -356.0 without scan paths, -882.1 with them (placement parasitics)
     - not recorded
     - -17.2
     - not routed
     - not routed
     - about 30,000
     - not recorded
   * - `lane-final-1 <lane-final-1.rst>`_
     - ``fme_lane``
     - a7984dd
     - GDS, whole sign-off run
     - -22.3
     - -0.11
     - +1.0
     - 0
     - 0 routing; DRC and LVS pass
     - 76,848
     - 10,768
   * - `top-route-1 <top-route-1.rst>`_
     - ``aloft_fme``
     - 14fc408
     - global routing, setup repaired; detailed routing not finished
     - -453.3 without scan paths, -795.2 with them (placement parasitics)
     - not recorded
     - -162.4
     - 0
     - not routed
     - 33,273
     - not recorded
   * - `top-cts-3 <top-cts-3.rst>`_
     - ``aloft_fme``
     - 14fc408 (flow bf0c8c2)
     - clock tree stage with lane taps; global routing stopped (GRT-0232)
     - -279.3 (placement parasitics)
     - -95.3
     - -35.7
     - stopped
     - not routed
     - 32,783
     - not recorded
   * - `lane-final-2 <lane-final-2.rst>`_
     - ``fme_lane``
     - fd8cb72
     - GDS, whole sign-off run
     - -9.1
     - -0.03
     - +3.7
     - 0
     - 0 routing
     - 76,838
     - 10,728
   * - `lane-final-2 <lane-final-2.rst>`_, after the ECO
     - ``fme_lane``
     - fd8cb72 (flow 57c81ea)
     - GDS after 45 threshold swaps, whole sign-off run: SIGNOFF PASS
     - +2.4
     - 0
     - +3.7
     - 0
     - 0 routing; DRC and LVS pass
     - 76,838
     - 10,728
   * - `lane-final-2 <lane-final-2.rst>`_, sign-off again
     - ``fme_lane``
     - fd8cb72 (bench at 11580fb)
     - the same GDS, whole sign-off run with the top's new RTL in the bench: SIGNOFF PASS
     - +2.5
     - 0
     - +3.7
     - 0
     - 0 routing; DRC and LVS pass
     - 76,838
     - 10,729
   * - `top-cts-4 <top-cts-4.rst>`_, stock tree
     - ``aloft_fme``
     - 11580fb
     - clock tree stage with far-lane relays; global routing stopped on overflow in the relay window (top-route-2)
     - -192.9 (placement parasitics)
     - -1.1
     - -11.7
     - 18,844 global cells at round 10, stopped
     - not routed
     - not recorded
     - not recorded
   * - `top-cts-4 <top-cts-4.rst>`_, spines
     - ``aloft_fme``
     - 4a9983d (SDC d41d909)
     - clock tree stage with strip spines and clock gate taps; global routing stopped on overflow in the relay window (top-route-3)
     - -157.3 (placement parasitics)
     - not recorded
     - +8.0
     - 20,000 global cells at round 5, stopped
     - not routed
     - not recorded
     - not recorded
   * - `top-cts-4 <top-cts-4.rst>`_, relays beside the pins
     - ``aloft_fme``
     - e4ef525
     - clock tree stage
     - -154.5 (placement parasitics)
     - -5.2
     - +8.0
     - not routed
     - not routed
     - 32,471
     - 5,751
   * - `top-cts-4 <top-cts-4.rst>`_ (top-route-4)
     - ``aloft_fme``
     - e4ef525
     - global route, without repair
     - -316.5 (global-routing parasitics)
     - -27.1
     - -88.7
     - 0
     - not routed
     - 32,471
     - 5,751
   * - `lane-final-3 <lane-final-3.rst>`_
     - ``fme_lane``
     - fd8cb72 lane RTL, ECO 57c81ea, new machine
     - GDS and whole sign-off: SIGNOFF PASS
     - +6.2 (sign-off)
     - 0
     - +2.5
     - 0
     - 0 (router); DRC passes
     - 76,208
     - 10,698
   * - `top-route-5 <top-route-5.rst>`_
     - ``aloft_fme``
     - fa8c3eb (RTL 322bdd2)
     - clock tree stage
     - -42.1 (placement parasitics)
     - not recorded
     - +8.0
     - not routed
     - not routed
     - not recorded
     - not recorded
   * - `top-route-5 <top-route-5.rst>`_
     - ``aloft_fme``
     - fa8c3eb (RTL 322bdd2)
     - GDS and whole sign-off: SIGNOFF FAIL, 20 passed (failed: slack, electrical, clocks, ir, equiv, rtl, levels; structure and crossings since configured)
     - -496.9 (sign-off)
     - -20.6
     - -55.1 (FF)
     - 0
     - 0 (router)
     - 31,880
     - 5,858
   * - `top-grt-6 <top-grt-6.rst>`_
     - ``aloft_fme``
     - bab51b4 with relays shifted
     - clock tree stage; global routing failed on overflow
     - +5.8 (placement parasitics)
     - not recorded
     - +8.0
     - 389 (resistance-aware); not cleared without
     - not routed
     - not recorded
     - not recorded
   * - `top-grt-7 <top-grt-7.rst>`_
     - ``aloft_fme``
     - 12090e2
     - global routing
     - -235.6
     - -12.5
     - +8.0
     - 0
     - not routed
     - 32,191 placed
     - not recorded
   * - `top-grt-8 <top-grt-8.rst>`_
     - ``aloft_fme``
     - 12090e2 with the fixes of top-grt-7
     - global routing
     - -473.5
     - -2.2
     - -5.7
     - 0
     - not routed
     - 33,762 placed
     - not recorded
   * - `top-grt-9 <top-grt-9.rst>`_
     - ``aloft_fme``
     - placement of top-grt-8, clock groups
     - global routing (first build); clock tree stage (second)
     - -476.2; -66.7 (placement parasitics)
     - not recorded
     - -201.4; +8.0
     - 0
     - not routed
     - not recorded
     - not recorded
   * - `lane-final-4 <lane-final-4.rst>`_
     - ``fme_lane``
     - 9c35be3 (lane RTL as lane-final-3)
     - GDS, ECO and whole sign-off: SIGNOFF PASS, 27 passed
     - +6.2 (sign-off)
     - 0
     - +2.5
     - 0
     - 0 (router); DRC passes
     - 76,208
     - 10,698
   * - `top-route-10 <top-route-10.rst>`_
     - ``aloft_fme``
     - ced10c9 (RTL 9c35be3)
     - global routing
     - +10.6
     - 0
     - +8.0
     - 0
     - not routed
     - not recorded
     - not recorded
   * - `top-route-10 <top-route-10.rst>`_
     - ``aloft_fme``
     - ced10c9 (RTL 9c35be3)
     - GDS and sign-off without drc: SIGNOFF FAIL, 20 passed (open: slack, electrical, clocks, ir; failed: structure, and three stale pending rows)
     - -55.6 (sign-off)
     - -0.94
     - -15.6 (FF)
     - 0
     - 0 (router); DRC not run
     - 35,601
     - 6,611
   * - `top-route-11 <top-route-11.rst>`_
     - ``aloft_fme``
     - bbc74c0 (RTL 08e30ea)
     - global routing
     - +10.2
     - 0
     - +8.0
     - 0
     - not routed
     - 39,344
     - not recorded
   * - `top-route-11 <top-route-11.rst>`_
     - ``aloft_fme``
     - bbc74c0 (RTL 08e30ea)
     - detailed routing and sign-off before the ECO (DRC stopped for time)
     - -47.5 (sign-off)
     - -0.59
     - -18.7 (FF)
     - 0
     - 0 (router); DRC not judged
     - 39,347
     - not recorded
   * - `top-route-11 <top-route-11.rst>`_
     - ``aloft_fme``
     - bbc74c0 (RTL 08e30ea)
     - routed ECO of 398 threshold swaps, GDS and sign-off without drc: SIGNOFF FAIL, 24 passed (open: slack, clocks, electrical; failed: levels)
     - +8.9 (sign-off)
     - 0
     - -18.7 (FF)
     - 0
     - 0 (router); DRC not run
     - 39,347
     - 7,072
   * - `top-route-12 <top-route-12.rst>`_
     - ``aloft_fme``
     - bbc74c0 and the router's lane typing (RTL 08e30ea)
     - global routing from top-route-11's clock tree stage
     - +11.0
     - 0
     - +8.0
     - 0
     - not routed
     - not recorded
     - not recorded
   * - `top-route-12 <top-route-12.rst>`_
     - ``aloft_fme``
     - bbc74c0 and the router's lane typing (RTL 08e30ea)
     - detailed routing
     - not timed
     - not timed
     - not timed
     - 0
     - 0 (router)
     - not recorded
     - not recorded
   * - `top-route-12 <top-route-12.rst>`_
     - ``aloft_fme``
     - c2a2379 (RTL 08e30ea)
     - routed ECO of 213 threshold swaps, GDS and sign-off without drc: 25 passed (open: slack, clocks, electrical); drc alone passes
     - +1.4 (sign-off)
     - 0
     - -13.1 (FF)
     - 0
     - 0 (router and sign-off's drc)
     - 38,988
     - 6,981
   * - `top-route-13 <top-route-13.rst>`_
     - ``aloft_fme``
     - 3b89e3d and the retry fix after it (RTL 08e30ea), on top-route-12's routed ECO
     - routed ECO buffers (235): attempts 1 to 3 stopped on DRT-1231, attempt 4 routed clean; lost with the machine before extraction
     - not timed
     - not timed
     - not timed
     - 0
     - 0 (router)
     - not recorded
     - not recorded
   * - `lane-final-5 <lane-final-5.rst>`_
     - ``fme_lane``
     - 90a32c9 (lane RTL as lane-final-3)
     - rebuilt from synthesis, whole sign-off: SIGNOFF PASS, 27 passed; same layout as lane-final-4
     - +6.2 (sign-off)
     - 0
     - +2.5
     - 0
     - 0 (router); DRC passes
     - 76,208
     - 10,698
   * - `top-route-14 <top-route-14.rst>`_
     - ``aloft_fme``
     - 7d60086 (RTL 08e30ea), lane-final-5's views
     - rebuilt from synthesis by ``make top-final``, routed ECO of swaps and buffers, GDS, whole sign-off: 26 passed, open slack, clocks, electrical
     - -7.0 (sign-off)
     - -0.03
     - -20.7 (FF)
     - 0
     - 0 (router and sign-off's drc)
     - 39,209
     - 7,000
   * - `top-route-15 <top-route-15.rst>`_
     - ``aloft_fme``
     - 157c483 (RTL 08e30ea), lane-final-5's views
     - top-route-14 through routing, routed ECO again with two passes of buffers, GDS, whole sign-off: 25 passed, failed clocks (stale pending row) and levels (lane GDS merged again), open slack, electrical
     - -4.0 (sign-off)
     - -0.012
     - +2.6 (FF)
     - 0
     - 0 (router and sign-off's drc)
     - 39,245
     - 7,002
   * - `top-route-16 <top-route-16.rst>`_
     - ``aloft_fme``
     - 9f9cc7b (RTL 08e30ea), lane-final-5's views
     - top-route-15 with the routed ECO's final threshold swaps, GDS, whole sign-off: open electrical (2 slew pins) only
     - +13.9 (sign-off)
     - 0
     - +2.6 (FF)
     - 0
     - 0 (router and sign-off's drc)
     - 39,245
     - 7,002
   * - `top-route-17 <top-route-17.rst>`_
     - ``aloft_fme``
     - f112089 (RTL 08e30ea), lane-final-5 rebuilt
     - rebuilt from an empty build by ``make top-final``, routed ECO with the budgets read on extracted wires and L-shaped slew buffer places, GDS, whole sign-off: 28 passed, open electrical (1 slew pin) only
     - +13.2 (sign-off)
     - 0
     - +1.7 (FF)
     - 0
     - 0 (router and sign-off's drc)
     - 39,219
     - 7,001
   * - `lane-final-6 <lane-final-6.rst>`_
     - ``fme_lane``
     - 7dc4237 (source rows split across both SRAMs), ``scan_en`` timed in ``shift``
     - rebuilt from an empty build, threshold swaps, GDS; the slew buffer ECO did not converge; whole sign-off: 25 passed, failed slack (hold in ``shift`` on ``scan_en``), open electrical (116 slew pins, ``scan_en`` port unbuffered)
     - +9.1 (sign-off)
     - 0
     - -53.9 (SS, ``shift``)
     - 0
     - 0 (router and sign-off's drc)
     - 69,833 synthesized
     - 10,761
   * - `top-route-18 <top-route-18.rst>`_
     - ``aloft_fme``
     - d9b8430 (RTL c06dc31), lane-final-6
     - rebuilt from an empty build, detailed routing and threshold swaps; routed ECO still running, no sign-off
     - -9.7 (flow's extraction)
     - -0.012
     - -41.3 (flow's extraction, before hold buffers)
     - 0
     - 0 (router)
     - 23,802 synthesized
     - 
   * - `lane-grt-7 <lane-grt-7.rst>`_
     - ``fme_lane``
     - 7dc4237, flow and constraints of 734511e
     - through global routing: ``scan_en`` with a minimum delay alone, a buffer beside its pin, repair's fanout limit of 100
     - +6.7 (flow, global routing)
     - 0
     - +23.8 (SS, ``shift``, ``scan_en`` only, placement parasitics)
     - 0
     - 
     - 79,590 instances
     - 
   * - `top-route-19 <top-route-19.rst>`_
     - ``aloft_fme``
     - f4ba4dd (RTL aa81688), lane-final-6
     - rebuilt from synthesis, detailed routing and threshold swaps; the first buffer pass stopped three times on pins without an access point and the run was stopped, no sign-off
     - +10.4 (flow's extraction, after swaps)
     - 0
     - -26.3 (flow's extraction, before hold buffers)
     - 0
     - 0 (router)
     - 23,706 synthesized
     - 
   * - `lane-final-7 <lane-final-7.rst>`_
     - ``fme_lane``
     - 7dc4237, flow and constraints of 734511e, slew swaps of dbc68f9
     - lane-grt-7's databases through global routing, then detailed routing, threshold and slew swaps, GDS; whole sign-off: 25 passed, open slack (setup -1.5 ps on 6 ``tile_valid`` paths) and electrical (17 slew pins at 0.3295 ns)
     - -1.5 (sign-off)
     - -0.005
     - +1.2 (FF)
     - 0
     - 0 (router and sign-off's drc)
     - 69,833 synthesized
     - 10,676
   * - `top-route-20 <top-route-20.rst>`_
     - ``aloft_fme``
     - 7f8e888 (RTL aa81688), lane-final-7; routed ECO of dbc68f9, then 21f9158 and 613d6e5
     - rebuilt from synthesis, detailed routing, threshold and slew swaps; the first buffer pass, routed with the old wires kept, stopped on a pin without an access point; both passes routed from the start with 0 violations, final swaps, GDS; whole sign-off at 63dc793: 28 passed, open levels (the lane alone); flat hold -0.5 ps inside ``u_lane7``
     - +11.6 (sign-off)
     - 0
     - +2.9 (FF, sign-off)
     - 0
     - 0 (router and sign-off's drc)
     - 23,698 synthesized, 39,387 placed
     - 7,009
   * - lane-grt-8 (see `lane-final-7 <lane-final-7.rst>`_)
     - ``fme_lane``
     - 7dc4237, flow of 734511e with ``SETUP_SLACK_MARGIN = 20`` and ``SLEW_MARGIN = 30``
     - through global routing, to try a larger setup margin against ``tile_valid``; stopped there
     - -0.3 (``tile_valid``, budget measured again on global-routing parasitics; lane-grt-7 +2.7)
     - 
     - +8.0 (flow, repair's report)
     - 0
     - 
     - 
     - 
   * - `lane-final-8 <lane-final-8.rst>`_
     - ``fme_lane``
     - 7dc4237, flow and constraints of de02053, routed ECO of 494ec88
     - rebuilt from synthesis, the valids at 35%, slew margin 30%, hold margin 15 ps; routed ECO with one buffer pass routed from the start; SIGNOFF PASS at 195b0c9 (27 passed), after a first run that failed only on the two pending rows of lane-final-7
     - +10.4 (sign-off)
     - 0
     - +3.1 (FF)
     - 0
     - 0 (router and sign-off's drc)
     - 69,833 synthesized, 80,589 placed
     - 10,950
   * - `top-route-21 <top-route-21.rst>`_
     - ``aloft_fme``
     - 494ec88 (RTL aa81688), lane-final-8
     - rebuilt from synthesis on lane-final-8's views; lost with the machine in detailed routing
     - +10.1 (flow, global routing)
     - 
     - +8.0 (flow, global routing)
     - 0
     - 
     - 
     - 
   * - top-route-22
     - ``aloft_fme``
     - 1ca44a5 (RTL aa81688), lane-final-8 rebuilt
     - rebuilt from synthesis on the rebuilt lane's views; detailed routing with 0 violations after 18 passes; threshold swaps and the first buffer pass (306 buffers), whose route from the start still had 4 shorts on M6 when stopped
     - +13.0 (flow's extraction, after the swaps)
     - 
     - -14.7 (FF, flow's extraction, before the buffer pass)
     - 0
     - 
     - 
     - 
