top-cts-3: the top's clock gates on the lanes' macro tree, and lane taps
=======================================================================

``aloft_fme`` at 1e3843c, placed with the lane's views from the clock tree
stage of the lane at a216b71 (the abstract is the same from every lane
stage, since the lane's grid blocks M1 to M6 whole). The first tree was the
flow of top-route-1; the trials after it ran the tree builder alone on the
same placement, without repair, at SS on placement parasitics, and report
the clock arrival at the register clock pins of the top (lanes excluded)
and at the lane clock pins.

The tree of top-route-1
-----------------------

After its repair the tree clocked the top's registers from 878 to 1,322 ps
and the lane pins at 596 ps, so that the lanes' registers (pin plus the
lane view's insertion of 274 to 346 ps) ran about 120 ps ahead of the top's
mean. Setup after the tree stage was -872.5 ps and hold -48.9 ps; after
global routing (39 min at 5 threads, no overflow, 1,198 mm of wire, 32,214
own cells) setup repair of the worst 5% left -896.1 ps at a chain hop into
``u_west_input/u_tile/out_data[227]/SI``.

The tree builder had split the trunk's net in two::

    [INFO CTS-0011]  Clock net "clock_trunk_net_3" for macros has 67 sinks.
    [INFO CTS-0011]  Clock net "clock_trunk_net_3_regs" for registers has 1548 sinks.

The 67 macro sinks are the eight lanes and 59 of the top's clock gates. The
macro tree reached the gates over long wires, which repair then buffered,
and a gate's registers were clocked up to 1,160 ps against 949 ps for the
register that feeds them. The worst such path, from
``u_desc_queue/rank_vectors[13]`` to ``u_desc_queue/g_sort[0].key[13]``,
went through four long-wire buffers ahead of the gate (310 ps), and hold
repair then put three HB4 hold buffers (537 ps) on its data.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - ungated registers, 5% to 95% (ps)
     - gated registers, 5% to 95% (ps)
     - lane pins (ps)
   * - the tree of top-route-1, before repair
     - 836 to 1,026
     - 883 to 958
     - 555 to 560
   * - the same with ``-balance_levels``
     - 836 to 1,026 (no change)
     - 883 to 958
     - 555 to 560
   * - lanes held off the net
     - 883 to 1,073
     - 940 to 1,012
     - not connected
   * - lanes held off, buffers 100 um apart
     - 827 to 1,022
     - 895 to 959
     - not connected
   * - lanes held off, then a tap for each lane
     - 896 to 1,085
     - 953 to 1,025
     - 672 to 700

With the lanes held off the net, the clock gates join the register tree
and their registers are clocked with the others. Each lane pin is then
driven by a tap of its own (``flow/aloft_fme/lane_taps.tcl``): a chain of
17 to 20 BUFx8 spread along the channel from the end of the trunk to the
pin, lengthened until the pin arrives at the top's register mean (1,001.8
ps) less the lane's mean insertion (309.7 ps, the mean of the slow view's
minimum and maximum clock tree paths). The lanes' registers then sit at
981 to 1,010 ps against the top's mean of 1,002.

The register tree itself still runs about 25 buffers deep, because the
builder's H-tree makes every branch as long as the longest across a die of
958 by 330 um; the registers of the west strip are clocked about 150 ps
ahead of those of the east strip. That is left for a spine of the plan's
shape.

Scan inputs in the functional mode
----------------------------------

Most of the worst setup endpoints were SI pins. The kit's SDFH has an SI
setup check with no condition on SE, so with ``scan_en`` held at 0 the
check was still made at the functional period, on chain hops that carry
hold buffers for shift. The functional and memory test constraints now
leave SI setup untimed (``set_false_path -setup`` to every SI pin), and
``flow/check_floorplan.tcl`` checks what makes that hold: every scan flop's
SE is driven from ``scan_en`` through buffers only. That check fails when
it is pointed at another port (``CHECK_SCAN_ENABLE_PORT=test_mode``: 6,174
scan flops not driven from it). SI setup is timed in the shift mode.

The clock tree stage with lane taps
-----------------------------------

The flow at bf0c8c2 (lane taps, SI setup exception) ran the top's clock
tree stage in full on the same placement, at 2 threads in 25 min. The
taps took 18 to 21 BUFx8 each and put the lane pins at 694 to 706 ps
against a target of 693.1 ps. After repair, setup was -279.3 ps (against
-872.5 ps for the tree of top-route-1) and hold -35.7 ps (against -48.9
ps), with 3,996 hold buffers and 32,783 placed cells of the top's own.

The worst setup paths are now the long crossings between the west strip
and the far lanes, not the tree::

    -340.2  u_desc_queue/u_credits/credit_return[7]/D   lane 7's credit, across the die
    -269.1  u_lane7/feed_data[118]                      source router to lane 7
    -230.6  u_source_router/u_credits/credit_return[3]/D

The register arrivals in the saved database were wider than in the trial
that ran the tree builder alone: the result collector's gated registers
reached 1,288 to 1,430 ps, against at most 1,038 ps for any gated register
in the trial. The collector's lane 1 gate sat behind eight long-wire
buffers (about 700 ps) on the builder's second tree, the one it makes for
clock gates beside the register tree. Holding every clock net out of the
repair that buffers ``scan_en`` after the tree changed nothing (the same
arrivals and slacks to 0.1 ps; that repair touched 87 nets, none of them
clock nets), so those buffers come from the builder's own long-wire repair
or from the legalization after it (a cell moved up to 66.9 um there). The
cause is not yet pinned down.

Global routing of this database stopped after its repair of slew and
length (GRT-0232, congestion too high) on a repair net running upright at
x = 135.7 um over lane 0, the x of lane 0's clock pin; the first pass had
routed with no overflow. The top was therefore not taken to detailed
routing in this pass.
