lane-grt-7: a buffered scan enable and a fanout limit for repair
=================================================================

``fme_lane`` of lane-final-6's RTL (7dc4237) built through global routing
with the flow and constraint changes of 734511e, to judge them before a
routed build. Three changes answer lane-final-6's misses in ``shift`` and
its slew:

* ``constraints/fme_lane.sdc`` gives ``scan_en`` a minimum input delay of 0
  alone, so that the flow's hold repair, which lifts the functional case
  analysis, sees the enable's paths, and no setup path from it is timed at
  the functional clock;
* ``flow/cts_finish.tcl``, with ``SCAN_EN_PORT_BUFFER`` set, puts a buffer
  beside the ``scan_en`` pin after repair has built the enable's tree, and
  moves to it the loads that repair had left on the port's own net: eight
  SE pins and the tree's two first buffers in lane-final-6;
* ``REPAIR_MAX_FANOUT = 100`` sets a fanout limit for repair from the clock
  tree stage on, which splits the window banks' BIST write data nets of
  145 to 163 loads.

The build ran at 3 to 5 threads beside the top's detailed routing
(top-route-19), in a build folder of its own. Two earlier forms of the port
buffer were stopped at the clock tree stage. Inserted before repair, the
buffer first stopped the stage on a stale parasitics state. With the
estimate made again it took no load, since ``insert_buffer`` moves only the
loads it is given, and given every load it took them all, but repair then
left its net of 10,632 loads whole (35 buffers in 12 nets against 434 in 13
now). The
buffer therefore comes after repair, and takes only the loads that repair
left on the port.

.. list-table::
   :header-rows: 1

   * - step
     - figures
   * - clock tree
     - repair split 13 nets (the enable and 12 over the fanout limit) with
       434 buffers; setup +11.4 ps and hold +8.0 ps after repair, as in
       lane-final-6
   * - global routing with repair
     - no overflow, 651,903 µm (650,686 in lane-final-6); setup +6.7 ps;
       79,590 instances; the largest signal net has 100
       loads, and ``scan_en`` meets ``scan_en_port_buffer`` alone

Hold in ``shift`` from ``scan_en``, read by one OpenROAD script with the
slow Liberty and ``constraints/fme_lane_shift.sdc``:

.. list-table::
   :header-rows: 1

   * - database
     - worst endpoint
     - slack
   * - lane-final-6, routed, its SPEF
     - ``u_satd/running[8]`` SE, on the port's own net
     - -65.3 ps
   * - lane-grt-7, global routing, placement parasitics
     - the same SE pin, behind the port buffer and three tree buffers
     - +23.8 ps

The script is not the sign-off: it reads -65.3 ps where sign-off read
-53.9 ps on lane-final-6. The lane has not been routed with these changes,
so ``fme_lane:slack`` and ``fme_lane:electrical`` stay open until a routed
build and its sign-off.
