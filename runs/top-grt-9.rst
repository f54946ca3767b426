top-grt-9: clock groups between the strips and repair after global routing
==========================================================================

Two builds from the placement of top-grt-8, each rerun from the clock tree
stage, to try the answers to its two causes.

Clock groups. The sinks that are not in the west or east strip were on one
tree from the trunk's end, which spanned the whole die. They are now split
by band (north channel, centre, south strip) and lane column, eleven
groups, each with a root buffer at its sinks' centroid and a tree of its
own. After the trees are built each root gets a chain from the trunk's end,
along the centre channel and through the nearest gap between lane columns,
whose length is adjusted until the group's registers arrive at the mean of
the strips' (``flow/aloft_fme/clock_spines.tcl``, ``clock_taps.tcl``). At
the tree stage every group came within 12 ps of the strips' 763.5 ps.

Repair after global routing. The flow's repair now runs on global-routing
parasitics, followed by an incremental route. In this build it found 247
slew violations and buffered them with 347 buffers, and the incremental
route cleared without overflow. Stopped on congestion (GRT-0232) in
top-cts-3, it passed here.

The first build started every chain a step out from the trunk's end, so
that the trunk's last buffer drove 21 first stages spread over about 1 mm
of wire. It ended global routing at setup -476.2 ps and hold -201.4 ps and
is not judged further. Every chain now starts at the trunk's end itself
(``clock_path`` in ``flow/aloft_fme/clock_chain.tcl``), and the roots are
taken off the trunk's end before the strips are measured. The second
build, to the tree stage only, read setup -66.7 ps on placement
parasitics, with the lane controls' BIST status and the west ports' clock
gate enables (-85.4 ps) worst.

Note for reading such databases: the platform's clock wire estimate
(51 ohm/um) makes the strips' registers look 100 to 130 ps later than the
flow's own estimate on M5 (19 ohm/um), which the taps use. On global-routing
parasitics the strips of top-grt-8 came within about 30 ps of the taps'
figure.

Both answers, with the west port skids loading by enable, go into
top-route-10.
