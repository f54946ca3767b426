lane-final-7: the lane with a buffered scan enable
==================================================

``fme_lane`` of RTL 7dc4237 with the flow and constraints of 734511e,
routed and signed off. The build took lane-grt-7's databases through
global routing, which those same files had made, and ran detailed routing,
the routed ECO and the final stage with ``make lane-final NUM_CORES=14``.
The routed ECO ran a second time at dbc68f9, whose threshold swaps also
take the drivers of nets over 300 ps of slew.

.. list-table::
   :header-rows: 1

   * - step
     - figures
     - time (threads)
   * - detailed routing
     - 30,930 violations after the first pass, then 4,864, 3,652, 182, 3, 1, 1 and 0;
       529,289 µm of wire, 813,320 vias; peak 29.7 GB
     - 42 min (14)
   * - routed ECO, threshold swaps
     - setup +8.0 ps and hold +1.2 ps on the flow's extraction, no setup
       swap; 24 pins over the slew limit before, 17 after three slew swaps
       (``u_tile_decoder/place6243`` LVT to SLVT, two AO21 in ``u_ctrl``
       RVT to LVT)
     - 4 min (4)
   * - sign-off (``signoff run --record``, ``-j 4``)
     - SIGNOFF OPEN, 25 passed, open slack and electrical
     - 42 min

The lane's timing and abstract views written from this database are the
same bytes before and after the slew swaps, so the top (top-route-20) uses
them either way.

Sign-off
--------

Hold now meets in every mode, ``shift`` included, where lane-final-6 missed
by 53.9 ps on the enable's own net. Two small misses are left::

    OPEN  slack        52 of 54 items passed
      fail setup/func/SS: -0.001512 ns (at least 0), tile_valid to
      tile_in_data[251]$_DFFE_PP_/D; 6 of 22396 endpoints miss, by 0.005105 ns in all
    OPEN  electrical   16 of 19 items passed
      fail slew/func/FF: 17 pins over; worst u_tile_decoder/_19276_/A2 0.3295 ns (at most 0.32)

The setup miss is the tile input's enable: ``tile_valid`` drives a BUFx12
and then a BUFx6f of 37 loads (97.7 ps), both SLVT already, ahead of the
256 ``tile_in_data`` enables. The routed ECO read the same path at +8.0 ps.
The difference is the port budget's reference register. The flow's
constraints name the register that stood nearest the mean clock arrival
after the tree (``u_tile_decoder/row_bits[3][57]``, in ``5_route.sdc``),
and sign-off measures the mean again on the final wires and takes
``u_source_buffer/g_beat[2].pixels[40]``, whose clock arrives 7.2 ps later
at SS (midway between early and late arrival, on sign-off's parasitics), so
every input budget of the lane moved by that much after the last repair.
The other 2.3 ps between the two figures lie between the flow's extraction
and sign-off's, and were not traced.

The path itself is long for a 30% budget. The capture register's clock
branch shares only the clock pin with the reference register's, so the 5%
derates cost about 30 ps of clock arrival, and the enable's two buffer
levels across the lane's south edge take 130 ps ahead of the mux. A second
global routing with a setup margin of 20 ps instead of 10 ended on the same
path at -0.3 ps against the budget measured again (lane-grt-7: +2.7 ps), so
repair does not find a faster tree. The flat timing of the top on this lane
(top-route-20) reads 139.9 ps of slack or more on every ``tile_valid``
path into a lane and 128.3 ps on every ``feed_valid`` path, so the top has
time to give. The
slew miss is one decoder net of 70 loads; the swap of its driver to SLVT
took the far pins from 332 to 329.5 ps, so the net needs a buffer, which
the routed ECO at the lane does not place. On global-routing parasitics
(``estimate_parasitics -global_routing`` on lane-grt-7's database) the
same net read 248.8 ps and ``lambda[4]`` 225.4 ps, both under the repair
target of 256 ps that ``SLEW_MARGIN = 20`` sets, against 332 and 321 ps
extracted after routing: the estimate falls short by a third on these
nets, more than the margin allows.

The fixes (de02053) change the lane's timing views, and with them the top's
inputs. The two valids keep 35% of the period at the lane instead of 30%
(sign-off's slack check on this layout then passes), repair aims 30% under
the slew limit, hold repair aims 15 ps over the hold check because ``u_lane7``
read -0.5 ps in the flat run of top-route-20, and the lane's routed ECO reads
the constraints again on the extracted wires, as the top's final swaps do.

.. list-table::
   :header-rows: 1

   * - figure
     - lane-final-6
     - lane-final-7
   * - setup at SS (sign-off)
     - +9.1 ps
     - -1.5 ps, 6 endpoints
   * - hold (sign-off)
     - -53.9 ps at SS in ``shift``
     - +1.2 ps at FF
   * - pins over 320 ps
     - 116, worst 0.478 ns
     - 17, worst 0.3295 ns
   * - ``scan_en`` at the pin
     - logic and 8 SE pins on the port's net
     - ``scan_en_port_buffer`` alone
   * - wire
     - 527,550 µm
     - 529,289 µm
   * - cell area
     - 10,761 µm²
     - 10,676 µm²

Own checks on this database, all passing: ``tests/flat/run.sh --lane``
(setup +0.7 ps at SS, hold +1.2 ps at FF, skew 49.5 ps, latency spread
63.0 ps; ``shift`` hold +17.1 ps at SS and +1.2 ps at FF),
``tests/scan/run.sh fme_lane`` (8 chains of 1,320 or 1,321 flops flushed)
and ``tests/power/run.sh fme_lane`` (virus to sustained ratio 1.545). The
flat script reads +0.7 ps of setup where sign-off reads -1.5 ps; the cause
of the 2.2 ps between them was not traced.

.. image:: fme_lane_routed.png

The routed lane (``flow/picture.tcl`` on ``6_final.odb``, 1,200 pixels
wide): the four window SRAMs at the corners, the two source SRAMs at the
north edge, signal and clock wires on M2 to M6.
