lane-final-4: the lane rebuilt again, the same layout
=====================================================

``fme_lane`` rebuilt from synthesis on another new machine, with the lane
RTL and flow of lane-final-3 and the same thread counts in the stages
that decide the layout (13 to the clock tree, 7 in global and detailed
routing and the ECO). Global routing took 6.8 min and detailed routing
78 min, against 11.1 and 171 min on the machine of lane-final-3.

Every figure equals lane-final-3's: 30,217 violations after the first
routing pass and 0 at the end, 522,848 µm of wire, the routed ECO's 34
threshold swaps (setup -8.4 ps before and +11.2 ps after on the flow's
extraction), 76,208 cells without fill and taps. The views for the top
were then written from the final database, one corner a session, with the
pins' 320 ps slew limit that ``flow/views.tcl`` now adds; the slow view's
mean clock insertion is 279.3 ps, against 310.7 ps in the view from the
clock tree stage.

``signoff run signoff/fme_lane.toml -j 5 --record`` from 9c35be3, whole,
in 25 min::

    SIGNOFF PASS fme_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup +6.2 ps and hold +2.5 ps in every mode and corner, clock latency
312.7 ps, skew 53.9 ps, port skew 21.4 ps, 47.8 mW on the virus workload,
static drop 0.34% (2.40 mV), DRC with no violation on the windows drawn,
LVS, bench (mb_cycles 531), gate-level runs, coverage and mutants all
pass, as in lane-final-3.

The top's RTL change of 08e30ea (ungated feed relays) and the bench change
of 219b7c5 left the lane's layout as it was, but the lane's configuration
reads the whole RTL and bench, so the top's levels check found the report
above out of date. ``signoff run signoff/fme_lane.toml -j 10`` from 5fd7fd8,
whole, on the same layout, in 20 min::

    SIGNOFF PASS fme_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

with the same figures (setup +6.2 ps, hold +2.5 ps, 47.8 mW). The top's
``levels`` check passes against it.
