top-route-5: the top routed for the first time
===============================================

``aloft_fme`` at 322bdd2 with the flow of fa8c3eb, from synthesis to
detailed routing on a new machine, with the lane's views from its clock
tree stage (``LANE_VIEWS_FROM=cts``) while the lane was routed beside it.
Thread counts: the top at 8 in every stage, the lane at 13 to its tree,
11 in global routing and 7 in detailed routing.

Changes from top-cts-4
----------------------

The worst groups after top-cts-4's tree stage each had a cause that this
run removes:

- The east output skid buffer loads its data registers by enable instead
  of through clock gates (322bdd2), so ``e_res_ready`` no longer meets a
  gate's enable, which is due a clock-tree depth before the registers'
  clock (-55.7 ps in top-cts-4).
- Each result relay register is set out halfway between its bit's lane pin
  and the east strip, in its row's outer band, as the far-lane relays are.
- Each feed row of the source router stands a third of the way from the
  descriptor queue to its row's band. Set in the band itself, row 1 missed
  setup by 179 ps from the queue at placement, because the queue's
  selection logic takes most of the cycle before the register.
- Every register that ``relays.tcl`` moves takes the inverter on its output
  along. SDFH has only QN, and left behind, that inverter pulled each result
  bit five buffers back along the channel (-280 ps at placement).
- Hold is repaired on global-routing parasitics, with an incremental route
  after it (``flow/aloft_fme/global_route_done.tcl``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - figures
     - time (8 threads)
   * - synthesis
     - as top-cts-4 but the east skid
     - 1.5 min
   * - floorplan and placement
     - global placement converged in 1,244 iterations, twice
     - 11 min
   * - clock tree
     - top registers' mean 762.9 ps, lane taps of 6 to 10 BUFx8, setup
       -42.1 ps and hold +8.0 ps after repair, 2,911 hold buffers
     - 7.4 min
   * - global routing
     - no overflow, 1,200,359 µm; hold -78.6 ps before its repair and
       +7.3 ps after it (263 hold buffers); setup -328.0 ps, TNS -18.5 ns
     - 14.1 min

The worst groups of failing endpoints on global-routing parasitics::

    -328.0     1  u_lane2/bist_done -> u_mbist_controller/done_register
    -296.9     6  u_lane2/bist_fail -> u_mbist_controller/fail_register
    -255.6     1  u_lane2/bist_idle -> u_mbist_controller/lane_idle_register
    -217.3   111  u_tile_relay/out_data -> u_lane3/tile_data
    -216.7   111  u_tile_relay/out_data -> u_lane7/tile_data
    -198.8     1  g_feed_relay[*] credit -> u_desc_queue credit return
    -152.4    11  g_feed_relay[*].u_relay/out_data -> u_lane7/feed_data
    -106.3     4  u_core_reset/stage -> g_control[*] reset stage

The result relays, the router rows and the east port are gone from the
list. The north row's BIST status crosses both rows from the lane's north
edge to the controller in the south strip: global routing takes it over
the lanes on M7, where no buffer can stand (a 519 ps stage behind a BUFx3).
The tile and feed relays' hops out to the far lanes read 160 ps worse than
after the tree stage, on the same cells.

Detailed routing and the final stage
------------------------------------

Detailed routing ran at 8 threads beside the lane's, in 2 h 27 min at a
peak of 15.6 GB: 12,605 violations after the first pass, then 1,656, 925,
41, 1, 1 and 0, with 1,140.4 mm of wire and 349,825 vias. The final stage
(``do-finish`` and ``do-gds`` by hand, since the RTL had changed since the
run's synthesis) merged the lane GDS of lane-final-3 in 3 min. The routed
top has 31,880 own cells without fill and taps (6,857 flops, 3,174 hold
buffers, 3,742 SLVT), 5,858 µm² of cells, on a die of 958.5 x 329.6 µm.
The flow's own drop report, fed over every top strap, read 1.10%.

.. image:: aloft_fme_routed.png
   :width: 100%

The bump table (``flow/bumps.tcl``) moved by 74 nm in y with the lane's
new outline and was written again.

Whole sign-off run
------------------

``signoff run signoff/aloft_fme.toml --record`` was run whole on this
layout, from a checkout of fa8c3eb, 8 cores, with the lane's final views
and GDS (lane-final-3), in 2 h 12 min, most of it drc::

    SIGNOFF FAIL aloft_fme (not signed off): 20 passed; failed: equiv, rtl, structure, crossings, ir, clocks, electrical, levels; open: slack

The engine drew 399.5 mW on the virus workload, each lane counted with the
47.83 mW of its own run. The checks ended as follows.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, design, placement, parasitics, corners, grid, bench,
       macros, power, coverage, gatesim, exceptions, constrained, sdc,
       routing, mutants, lvs
     - pass
   * - structure
     - fail: ``ahb_hresp`` constant and 56 AHB inputs unread, with no
       ``[[allow]]`` entry. The entries are now in the configuration, each
       with its reason from the interface document, and a run of the check
       alone on this layout passes (7 of 7).
   * - crossings
     - fail: the top had no ``[[crossing]]`` entries. Entries for the reset
       pins, the handshake synchronizers and the two held words are now in
       the configuration, and a run of the check alone passes (8 of 8).
   * - equiv, rtl
     - fail: 32 of 3,240 lane inputs differ, the lanes' ``scan_in`` pins,
       because the top's flops are stitched ahead of each pair of lane
       chains. ``[[inserted]]`` names only ports, so the fix is in the flow:
       stitch the top's flops after the lane chains, so that every lane
       input stays as the RTL has it.
   * - electrical
     - fail: 1,073 pins over the 320 ps slew limit at SS, worst 1.342 ns,
       on wires that global routing took over the lanes on M7 with no
       buffer
   * - clocks
     - fail: port register skew 84.9 ps against 46.3 ps at SS (the
       descriptor queue's gated rank registers 85 ps ahead of the mean),
       and clock slew 135.4 ps at TT on 12 lane control registers
   * - slack
     - open: setup -496.9 ps at SS (351 endpoints, -20.6 ns), from
       ``u_lane2/bist_done``; hold -25.6 ps at SS and -55.1 ps at FF (161
       endpoints), on the status crossing's held word
   * - ir
     - fail: 57.2% on VSS and 5.8% on VDD, against 1.8% each
   * - drc
     - pass: no violation on the 634 of 3,168 windows drawn; 343,194
       markers in 18 rules that stock blocks break too, not judged
   * - levels
     - fail: this run was made from a checkout of fa8c3eb, and the lane's
       (lane-final-3) from bab51b4, whose bench has the top's newer RTL, so
       the lane's report counts as older than three top RTL files

The VSS drop is 401 mV in rows of the centre and north channels: 16,399
instances exceed the top's share, in groups along y = 180 and y = 320 µm.
A drop of more than half the supply means that those rows' ground reaches
the grid only far away, and since VDD in the same rows drops far less, the
likely cause is the ground straps of M5 and M6 in the channels (their
offset or their cut at the lane halos). It was not traced further in this
pass. The VDD drop peaks at the lanes' pins (40.3 mV at lane 1). A fix of
the top's grid needs a new floorplan and a new route of the top.

Own checks on the routed top
----------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``tests/scan/run.sh aloft_fme`` (with lane-final-3's netlist)
     - SCAN PASS, 33 chains of 210 to 2,849 flops, 4,768 bits compared with
       no mismatch, 405 s
   * - ``tests/slvt/run.sh``
     - 3,742 SLVT of 31,880 cells, 11.7%; the lane 20.9%
   * - ``tests/flat/run.sh func slow`` (both routed netlists and SPEFs, 704 s)
     - FAIL: setup WNS -505.7 ps flat against -496.9 ps with the lane's
       timing model (8.8 ps apart), TNS -135.7 ns flat, mostly the tile
       relay's hops into lanes 3 and 7 (-465.7 ps at the lane's input
       register); hold -25.6 ps in both; skew on register paths 37.9 ps in
       lane 0, 452.2 ps among the top's own registers and 371.5 ps across
       the lane boundary, against 80 and 100 ps; core clock latency spread
       487.4 ps. Only func at SS was run in this pass.
