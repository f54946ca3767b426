top-cts-1: the top placed with registered lane pins, and its first clock tree
===========================================================================

``aloft_fme`` at 50b57ba: result relays, reset copies per strip, registered
idle flags and reset gates, synchronized reset assertion, and lanes whose
every pin is registered (lane views of the placed lane with a trial tree,
then of the lane's own tree). The scan chains were stitched after global
placement: 5,964 core and 210 fabric flops of the top in 33 chains, 29.6 mm
of wire between flops. Floorplan to placement took 37 minutes with 6
threads. The die is 958.0 x 329.5 µm for lanes of 219.3 x 137.8 µm.

Placement
---------

.. list-table::
   :header-rows: 1

   * - figure
     - top-place-2
     - top-cts-1, placed
   * - setup WNS at SS, every endpoint
     - -688.2 ps
     - -1,066.4 ps
   * - setup WNS at SS without scan inputs
     - -327.4 ps (without the stale views)
     - -254.3 ps, 473 endpoints
   * - hold at FF, ideal clock
     - +0.9 ps
     - -23.4 ps
   * - own cells
     - 24,479
     - 26,020 (4,158 µm²), SLVT 11.8%

Placement repairs slew and capacitance only, so the long wires across the
die are judged here before any timing repair. The worst paths without scan
inputs all cross the die to or from a far lane::

    -254.3  scan_out[13]                      from u_lane3/scan_out[3]
    -250.5  u_result_collector/input_data[6]  from g_relay[0].u_relay/data[6]
    -238.1  u_source_router/credit_return[7]  from u_lane7/feed_src_credit
    -198.7  u_lane7/feed_data[107]            from u_source_router/g_row[1].row_data[107]

The scan inputs (-1,066 ps) are the first flops of the top's chain
segments, which sit in the west strip, fed from the scan pins on the south
edge through unrepaired wire. The relay of lane 0 stands beside lane 0, so
its path to the collector in the east strip still spans the die.

Clock tree
----------

The tree builder balanced the registers against the lanes' insertion delay
from their timing views, and the result is unusable. Register clock latency
at SS, from a run of the tree without repair:

.. list-table::
   :header-rows: 1

   * - sinks
     - latency (ps)
   * - fabric registers
     - 233 to 238
   * - core registers, 5% to 95%
     - 923 to 1,266
   * - core registers, latest
     - 1,277 (``u_source_router`` rows, gated)
   * - lane clock pins
     - 551 to 580

The gated branches of the top (the skid and output registers of the west
input, the distributor's bus register, the source router rows) arrive up to
350 ps after the ungated registers. With the tree as built, repair left
setup at -895.2 ps on 1,443 endpoints, and hold repair stopped with the
error below after 8,490 buffers, at -113.0 ps on scan inputs between
branches::

    [ERROR RSZ-0060] Max buffer count reached.

No database was written, so routing of the top did not start. The top needs
a clock structure of its own, as the plan draws it: a trunk from the clock
pin at the south middle up the middle channel to the centre channel, taps
for the eight lane clock pins and for each strip, the clock gates placed at
the taps so that every gated branch starts at the same depth, and the tree
builder run below the taps only. The far-lane crossings then need their
repair, and the scan chains of the top a segment order that starts at the
south edge. This is the next run of the top.
