Integration notes
=================

Aloft-FME is a hard block of 805 x 280 µm, one in each encoder pipe. You place
it with its west edge against integer motion search and its east edge facing
mode decision. Descriptors, source blocks and reference tiles enter on the
west edge, results leave on the east edge, and the AHB-Lite slave, the test
pins, the clocks and the resets are on the south edge. The block uses M1 to M7
for signals and M8 and M9 for its power grid, so no chip signal can be routed
across it.

The ports, registers and their rules are specified in ``doc/interface.rst``,
and the design behind them in ``doc/spec.rst``. These notes say what the
blocks around Aloft-FME must do.

Port budgets
------------

The block's constraints leave the following share of each cycle to your side,
on inputs and outputs alike, in the ``func`` and ``mbist`` modes.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - your side
     - driver assumed on inputs
     - load assumed on outputs
   * - ``w_*``
     - ``core_clk``
     - 370 ps
     - ``BUFx4_ASAP7_75t_R``
     - 5 fF
   * - ``e_*``
     - ``core_clk``
     - 415 ps
     - ``BUFx4_ASAP7_75t_R``
     - 10 fF
   * - ``ahb_*``
     - ``fabric_clk``
     - 1.25 ns
     - ``BUFx4_ASAP7_75t_R``
     - 5 fF

Every west and east port is registered at the pin inside the block, and no
ready depends combinationally on a valid. The west readies and ``e_res_valid``
also pass one gate from the core reset synchronizer, which is itself a
register, as described under Resets below.

Motion search and mode decision
-------------------------------

Motion search sends a descriptor and a source block of 16 beats for every
macroblock. The two ports are independent. A search stage that makes one
macroblock every 555 / 8 cycles and holds at most one that it has not handed
over keeps that rate. Results leave in descriptor order,
one for each descriptor, and carry the descriptor's tag. The descriptor port
accepts one descriptor every other cycle while the queue has room, far above
the one a macroblock that the pipe needs. Mode decision may
hold ``e_res_ready`` low for as long as it needs, and the west ports then fill
and stall.

Fetch DMA
---------

The DMA sends every tile of each macroblock's window on the tile port, in the
format given under Tiles and in the order given under Tile order in
``doc/interface.rst``. In short, the DMA must:

* Send a tile compressed only if it fits in 512 bits, and raw otherwise.
  Any tile may be sent raw.
* Start the tiles of a batch only after the batch's last descriptor has been
  accepted, and finish them before any tile of the next batch.
* Rank the batch's macroblocks by predicted vector from the same descriptors,
  and interleave their tiles one per macroblock in rank order.
* Tag each tile with its lane (descriptor number mod 8) on ``w_tile_lane``.

The tile port is a plain valid/ready port, and the DMA keeps no credit count
for it. It holds ``w_tile_valid`` and the beat until ``w_tile_ready`` is high.
The ready falls while the lane that the next beat is for has no free slot,
while MBIST runs and during a core reset. A tile out of order is still
delivered by its tag and counted in ``ORDER_ERRORS``, so a nonzero count
points to a DMA that disagrees with the rank.

The worst window is 21 raw tiles of 3 beats, 2,016 bytes a macroblock. At the
pipe's rate of 15.55 million macroblocks a second that is about 31.4 GB/s, and
compressed tiles need less.

Latency contracts
-----------------

These hold without contention and are what the DMA's credit loop and mode
decision's schedule may rely on.

.. list-table::
   :header-rows: 1

   * - path
     - from
     - to
     - at most
   * - tile
     - acceptance on the west port
     - the lane's decoder
     - 6 ``core_clk`` cycles
   * - result
     - the lane's output register
     - the east port
     - 5 ``core_clk`` cycles

Without contention a tile beat reaches the decoder 4 cycles after the port
accepts it on lanes 0, 1, 4 and 5, and 5 cycles on lanes 2, 3, 6 and 7, whose
tiles pass a relay register. A result leaves the east port 4 cycles after
the lane has registered it. ``tests/latency/run.sh`` measures both in every
``make ci``; the worst figures are 5 and 4 cycles.

Resets
------

Both resets are asynchronous at the pins and pass a two-flop synchronizer on
their own clock inside the block, on assertion as well as on release, so each
clock must run for a reset to take effect and to end. Their effects
are given under Resets in ``doc/interface.rst``. A sequence that suits most
SoCs:

#. Assert both resets with both clocks running.
#. Release ``fabric_rst_n`` and write ``LAMBDA``.
#. Release ``core_rst_n``. The core loads the configuration, and the west
   readies rise once every lane is ready.
#. Start traffic.

Either reset may also be asserted alone at any time. A core reset drops every
macroblock in flight without a result, so whatever was in flight must be sent
again. A fabric reset alone leaves traffic running.

The west readies and ``e_res_valid`` fall just after the third or fourth
rising edge of ``core_clk`` after ``core_rst_n`` falls (edge A in
``doc/interface.rst``). Your side must treat a transfer made at edge A or
earlier as made. The block drops it with the rest of the work in flight.

Configuration
-------------

The only setting is ``LAMBDA``, which you may write at any time. ``STATUS``
[1] shows when a write is still on its way to the core, and the register map
in ``doc/interface.rst`` states from which descriptor a new value applies. All
eight lanes are always in use, and there is nothing to enable.

MBIST
-----

#. Stop traffic and wait until every result has left the east port.
#. Write ``MBIST_CTRL`` with the start bit and the algorithm.
#. Poll ``STATUS`` until bit 3 (done) or bit 5 (refused) is set.
#. Read ``STATUS`` [4] and ``MBIST_FAIL0`` and ``MBIST_FAIL1`` for the SRAMs
   that failed.

The west readies stay low while MBIST runs, and the SRAM contents are
undefined afterwards, which does no harm because nothing is in flight. A
run holds the west readies low for 1,297 ``core_clk`` cycles (1.20 µs) with
March C- and 529 (0.49 µs) with the solid algorithm, the idle check
included (``+test=mbist`` at aa81688).

Scan
----

The block has 33 scan chains on ``scan_in[32:0]`` and ``scan_out[32:0]``.
Chains 0 to 31 hold only ``core_clk`` flops and chain 32 only ``fabric_clk``
flops. Hold ``test_mode`` high throughout scan test and ``scan_en`` high for
shift. Shift runs at 100 MHz on both clocks, and capture runs at the
functional clocks. Change ``scan_en`` only in a shift clock cycle, with at
most 4 ns of the 10 ns period used outside the block. In test mode the
internal resets follow the reset pins directly, and the clock gates are
transparent while ``scan_en`` is high. Hold both reset pins high while the
chains shift. The block times those reset paths only at the shift clock, so
hold them high through an at-speed capture too. In functional use hold
``test_mode`` and ``scan_en`` at 0. Chains 0 to 31 each hold 2,850 or 2,851
flops (two lane chains and 209 or 210 of the top's own), and chain 32 holds
211 (run top-route-20).

Clocks
------

``core_clk`` runs at 1.08 GHz and ``fabric_clk`` at 400 MHz, and you must
treat them as asynchronous. The block's constraints assume a clock
uncertainty of 28 ps for setup and 8 ps for hold. Both clocks enter at the
south edge, ``core_clk`` at its middle. The mean clock arrival at the
block's registers is 727 ps for ``core_clk`` and 198 ps for ``fabric_clk``
at SS, 555 and 144 ps at TT, and 458 and 114 ps at FF (run top-route-20).
The Liberty arcs include no driver on the clock pins, so your clock tree's
last driver comes on top of them.

Power
-----

The block's supply pins are its M9 straps. VDD and VSS bumps stand on a
50 µm array over the whole block, alternating in both directions like a
checkerboard, and each bump lands on the M9 strap of its own net under a
20 µm pad. Your bump array must match the strap positions in the block's LEF.
The block's IR budget of 3% per rail at 1.25 times the power-virus power
starts at the bumps, so the drop in the package and bumps is yours. On the
power-virus workload the block draws 406 mW at TT, 384 mW of it in the
lanes (run top-route-20, against an estimate of 0.3 W).

Hand-off views
--------------

``make views`` builds these views from a clean checkout with the installed
tools, after both levels, into ``build/views``. ``make signoff`` builds them
too. They were last built from the final layouts of top-route-20 and
lane-final-7, neither of which is signed off.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents and how it is made
   * - GDS
     - ``aloft_fme.gds``
     - routed ``aloft_fme`` with the eight routed lanes, the flow's final GDS,
       taken once its lane cell matches the routed lane's own GDS and is
       placed eight times
   * - LEF
     - ``aloft_fme.lef``
     - abstract of ``aloft_fme`` (``write_abstract_lef``), with its signal
       pins and with VDD and VSS as pins made of the M9 straps, over which M9
       is not blocked
   * - Liberty
     - ``aloft_fme_slow.lib``, ``aloft_fme_fast.lib``
     - timing model of ``aloft_fme`` (``write_timing_model``) on the final
       parasitics, one corner a session: SS (0.63 V, 100 °C) and FF (0.77 V,
       0 °C)
   * - netlist
     - ``aloft_fme.v``, ``fme_lane.v``
     - final Verilog netlist of each level
   * - SPEF
     - ``aloft_fme.spef``, ``fme_lane.spef``
     - parasitics of each level from the final extraction. The kit's
       extraction rules have one RC corner, so one file serves SS and FF.
   * - SDC
     - ``aloft_fme_func.sdc``, ``aloft_fme_mbist.sdc``,
       ``aloft_fme_shift.sdc``
     - constraints of ``aloft_fme`` for each mode, read on the final
       database and written out with every figure expanded, so that they
       need nothing but the netlist. Each is read back in a fresh OpenSTA
       session on the hand-off netlist, parasitics and lane models without
       a warning before it is kept.
   * - lane models
     - ``fme_lane.lef``, ``fme_lane_slow.lib``, ``fme_lane_fast.lib``
     - the lane abstract and timing models that the top was built with

With them come the lane abstract and timing model, the per-rail IR maps under
the virus workload, and the MBIST and scan shift simulations on the final
netlist.
