Design review
=============

The plan was reviewed before any design work by readers who had no part in it
and were given only the requirements and the plan. They worked concrete cases
through it, recomputed its budgets, and reported only faults that they could
show with a failing case. The plan was then fixed, and every fix below is in
``doc/spec.rst`` or ``doc/interface.rst``. A covering run marked planned has not
been made yet. The bench runs named below all pass at commit 7d1ab9a. A
later change to the architecture is reviewed the same way, and its findings
are added here.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The tile port ran at one lane's decode rate, because each window was
       sent whole to a lane with 4 credits. A batch of 12-tile compressed
       windows took about 1,024 cycles, and a 21-tile raw batch 630 cycles,
       against 555.
     - serious
     - The tiles of a batch are interleaved one tile per lane in turn. Each
       lane's tile FIFO holds one raw tile plus the credit loop, 8 beats.
     - ``+test=sustained`` with compressible tiles at the 21-tile alignment,
       ``mb_cycles`` at most 540. ``+test=virus``, counting accepted tile
       beats while the lanes have credit (4,032 beats in 4,780 cycles).
       ``+test=backpressure`` with every tile FIFO full. Sustained
       ``mb_cycles`` is 530.
   * - R2
     - A lane enable could not match the DMA's tags. With lane 5 disabled,
       either its tiles filled its FIFO and stalled ``w_tile_ready`` for good,
       or its result never came and the collector hung.
     - serious
     - No lane enable. All eight lanes are always in use.
     - The register map in ``doc/interface.rst`` has no lane enable.
       ``+test=registers`` reads every offset.
   * - R3
     - Sorting a batch before choosing lanes held every source block until
       the batch's eighth descriptor, about 486 cycles at the search rate. A
       search stage that runs one block ahead then never issued the next
       descriptor, and the block hung.
     - serious
     - Lanes are chosen in arrival order (*n* mod 8). The predicted-vector
       rank orders only the tile interleave. Each lane buffers up to four
       source blocks, each split across both 128x64s (D2).
     - ``+test=one_ahead``, a west driver that offers each block with its own
       descriptor and never runs more than one block ahead: no hang, and
       every result equals the model. ``+test=short_batch`` for batches
       closed early. ``+test=source_ahead`` with 32 source blocks sent
       before the first descriptor.
   * - R4
     - A ``LAMBDA`` write could land in the middle of a macroblock, so that
       half and quarter candidates were costed with different values and the
       result could not be predicted from the ports.
     - minor
     - Lambda is stamped on each descriptor when it is accepted. A new value
       applies to no descriptor accepted before the write and to every
       descriptor accepted after ``STATUS`` [1] has read 0, and once taken is
       never undone.
     - ``+test=registers`` with ``LAMBDA`` written in mid-traffic, the model
       every result compared against the lambdas that the rule allows.
   * - R5
     - A toggle handshake lost step when one domain was reset alone. After a
       fabric reset the core reloaded defaults in mid-macroblock, or after an
       even number of writes did not reload at all. After a core reset the
       core ran on defaults while AHB read back programmed values.
     - serious
     - Four-phase handshake, idle at reset in both domains. Each reset is
       synchronized into the other domain. Writes during a core reset
       complete at once, and every release of the core reset reloads the
       configuration.
     - ``+test=fabric_reset`` and ``+test=core_reset`` in mid-traffic, after
       odd and even numbers of writes, with AHB writes during the core reset
       and in the first cycle after each reset ends. ``+test=source_ahead``
       reloads through a 40 ns fabric clock after a core reset.
   * - R6
     - No legal chain existed for the fabric-clock flops. The 32 top chains
       already carried all 64 lane chains, so the fabric flops either went
       unscanned or mixed domains.
     - serious
     - The top has 33 chains. Chain 32 holds only the fabric-domain flops.
     - The project's chain check (one clock a chain, every flop but the
       synchronizer first stages on a chain) and the scan shift simulation
       through every chain (planned).
   * - R7
     - A west port accepted a transfer at the reset edge, because a
       synchronously reset ready flop was still 1 there, so the sender
       counted a lost beat as delivered. Lanes released after the top
       returned credits into freshly reset counters, giving 6 credits for a
       4-beat FIFO.
     - serious
     - Readies are forced low from the asynchronous output of the reset
       synchronizer and rise only after every lane has left reset and
       returned its initial credits. Credit counters reset to zero, and the
       internal reset is stretched to the lane reset depth plus two cycles.
     - ``+test=core_reset`` with the reset asserted at several phases of a
       cycle and every west valid high: no transfer at or after the first
       reset edge. A tile to lane 3 in the first cycle after release.
   * - R8
     - IR was judged at more SRAM power than the requirement's. Sign-off adds
       the locked SRAM power to the power in the macro's Liberty, about
       2.9 mW of clock energy alone for a 64x256, so each counted 6 to
       7.8 mW instead of 3.
     - serious
     - The flow gives both SRAMs a run-time Liberty with the kit's timing and
       no power tables, so the locked 3.0 and 1.5 mW are the whole SRAM
       power.
     - ``signoff run --only power,ir`` on ``fme_lane``, whose instance power
       report shows 3.000 and 1.500 mW for each SRAM (planned).
   * - R9
     - The power run was not named, so sign-off would take the bench's first
       run. If that was the sustained run, a pass could hide up to 3.6% drop
       at 1.25 times the virus power.
     - serious
     - ``workload = "test=virus"`` in the locked limits of both levels.
     - Every full sign-off run of both levels (planned).
   * - R10
     - Cell ceilings of 54,000 and 28,000 let a netlist reach three times the
       estimate. Lane skew was bounded by no locked limit. The period of
       0.925 ns was 0.9 ps short of 1 / 1.08 GHz.
     - minor
     - Period set to 0.9259 ns. The ceilings stay, because they bound a
       netlist and synthesis settings alone move a count by half. The planned
       size is held by setting ``INTERP_WIDTH`` from the first synthesis. Skew
       is measured by the project's flat timing script, because sign-off's
       skew figure counts one level's registers only.
     - The first synthesis gave 69,446 lane cells and 18,874 own top cells
       against 27,000 and 14,000, at the smallest legal width (runs
       lane-place-2 and top-place-1). The project's skew script on the routed
       design (planned).
   * - R11
     - The north channel would carry about 460 wires beside ``u_lane3``
       (separate source and descriptor buses and three result buses) against
       437 M4 and M6 tracks.
     - minor
     - Source beats and descriptors share one 128-bit feed bus per row.
     - Global route of ``aloft_fme`` with no overflow in the channels
       (planned).

The readers also recomputed these parts of the plan and found them sound:
the lane and top outlines, the SRAM orientations that face every M4 pin to the
middle of the lane, the 527-cycle schedule at W = 8, one 64-bit source read a
cycle, two window rows a cycle against one needed every two cycles, the tile
and result latencies, with every crossing short enough for one cycle of
repeated M4 and M6 wire at SS, the split of the IR limit between the levels, and the port,
uncertainty and layer entries of the limits.

Second review
-------------

A second reading of the plan against the requirements found six more cases.
Each held for the plan as written. The fix of each is in
``doc/interface.rst``, and the covering checks are part of the runs named.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A macroblock at x = 160 with vector 0 reads reference columns 157 to
       178, which lie in three tile columns. A lane that joins two tiles into
       a 32-sample row loses three edge columns, and the plan fixed neither
       the number nor the order of a window's tiles.
     - serious
     - A window's grid has 3 tile columns when ox > 8 and 7 tile rows when
       oy > 0, sent in raster order. Each tile names its grid column and row,
       and the decoder crops every row to the window's 24 samples.
     - ``+test=short_batch`` with directed windows at ox 8, 9 and 12. The
       case generator fails unless the cases together cover all 64
       alignments, and every result is compared with the model.
   * - S2
     - Lambda was stamped on each descriptor but the lane took it from a
       separate configuration input, so a write while descriptors were queued
       costed them with the new value, even between candidates of one
       macroblock.
     - serious
     - The stamped lambda travels in ``feed_data`` [71:64] of the descriptor
       beat and is stored with the descriptor. The lane has no configuration
       port.
     - ``+test=registers``: lambda 20, exactly eight descriptors accepted,
       then 40 written. The eight are costed with 20 and later ones with 40.
   * - S3
     - After a core reset alone the west readies rose before the fabric had
       reloaded lambda, so the first descriptors took the reset value while
       the register read back the programmed one.
     - serious
     - The west readies stay low until the core has received the full reload
       that every core reset release starts.
     - ``+test=source_ahead`` and ``+test=core_reset``: a descriptor offered
       at the first edge with ``w_desc_ready`` high takes the programmed
       lambda.
   * - S4
     - The west readies fell with the reset pin itself, between clock edges.
       The search stage could count a beat as sent while the engine was
       already in reset, and a ready falling inside its setup window could
       leave its flops disagreeing.
     - serious
     - Each reset is synchronized on assertion too. The readies and
       ``e_res_valid`` fall just after edge A, and the input registers enter
       reset one cycle later, so every accepted beat lands in logic that is
       out of reset.
     - A check in every bench run that no ready, ``e_res_valid`` or
       ``ahb_hreadyout`` changes except at a rising edge of its clock.
       ``+test=core_reset`` asserts the reset at several phases with every
       west valid high.
   * - S5
     - A fabric reset during a configuration transfer cleared the held word
       while the core was loading it, so the core could load the reset value
       or a mixture of old and new bits.
     - serious
     - The held word is not reset and stays stable until the handshake is
       idle. The core completes a request it has already synchronized.
     - ``+test=fabric_reset`` sweeps the reset over 16 points of a LAMBDA
       transfer. Every result is costed with the old or the new value.
   * - S6
     - An AHB write in the first cycle after a fabric reset was sampled by
       address flops still in reset, answered with OKAY and lost.
     - serious
     - The slave samples every address phase, in reset too. An access sampled
       while the registers are in reset is held with ``ahb_hreadyout`` low
       and performed once they leave reset.
     - ``+test=fabric_reset`` writes LAMBDA in the first cycle after release
       and reads it back. Later descriptors take the written value.

Far-lane relays
---------------

The lane grew to 219.3 x 137.8 µm, and a lane row now spans 913 µm, more
than the 760 µm of repeated wire that the plan allowed for one cycle. The
change that answers it (relay registers for the far lanes, a ranking
pipeline stage and a registered east ready) was read by a reader who had no
part in it, with the requirements, the plan and the change. That reader
worked each case by hand and in simulation, and found no fault in the
logic. The rows below are the case that led to the change and the reader's
two findings.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - After the top's clock tree stage (top-cts-3), lane 7's descriptor
       credit reached the west strip 340 ps late, feed data to lane 7 269 ps
       late, and tile data to lanes 3 and 7 159 ps late. Inside the west
       strip the ranking comparison missed by 220 ps and the feed grant by
       245 ps, and ``e_res_ready`` reached the collector's rotation 123 ps
       late.
     - serious
     - One relay register each way on the tile bus, the feed buses and the
       credits of lanes 2, 3, 6 and 7. Reset and BIST controls registered
       beside each lane. The ranking compares a descriptor a cycle before it
       inserts it, and the descriptor port takes one descriptor every other
       cycle, so no insertion falls between the two. The queue takes the feed
       grant a cycle late. The east port has a skid slot, so ``e_res_ready``
       reaches only registers.
     - Every bench run. ``tests/latency``: tiles 5 cycles (limit 6), results
       4 (limit 5). The top's placed and routed timing in runs/.
   * - C2
     - The interface document said that the descriptor port stops while six
       or more complete batches wait for tiles. With every descriptor
       closing a batch, the port took a descriptor while six waited, and
       stopped only at eight.
     - minor
     - The document states the rule that the logic applies: eight batches,
       counting those that descriptors still in the ranking can close.
     - A directed simulation of back-to-back one-descriptor batches, made in
       the reading only. No bench run checks the figure.
   * - C3
     - The plan keeps the channels to repeaters and routing, and the relays
       are registers in the gaps between lanes 1 and 2 and lanes 5 and 6 and
       in the north channel.
     - minor
     - The relays are register repeaters of the buses that pass through the
       channel, with no logic of their own, and they take their place as
       repeaters do. No unit logic stands in a channel.
     - ``flow/aloft_fme/relays.tcl`` sets each relay out in its window after
       global placement, and the top's global route reports overflow in the
       channels.
   * - C4
     - After the top's first global route (top-route-5), lane 2's
       ``bist_done`` reached the MBIST controller 328 ps late, and its
       ``bist_fail`` and ``bist_idle`` up to 297 ps late. The north row's
       status pins face the north channel, and the wires cross both rows to
       the south strip over the lanes, on M7, where no buffer can stand.
     - serious
     - Each lane's status returns through registers beside the lane, and the
       idle check is one cycle longer. A second reader traced the check: a
       beat taken at the last ready edge shows in the west idle flag 3 edges
       later, so the check needs 3 cycles and has 8. Done and the last fail
       bit rise on the same edge and pass the same registers.
     - Every bench run, the MBIST runs in particular. The reader's directed
       simulations (made in the reading only): a transfer to each lane and
       port at each cycle around a start, results leaving around a start,
       and 21 core resets after a failing run.

Source buffer and reset crossings
---------------------------------

Three defects were found in the frozen design by cases worked from the
interface and integration notes. The changes that answer them (a new row
layout in the lane source buffer, a reload owed through a fabric reset, and
a status request that ends only on its acknowledge) were each read by a
reader who had no part in them, with the requirements, the specification and
the change. The source buffer's reader worked the read order of every pass
by hand and ran about 13 million cycles of a unit bench with a model of the
lane control's reads, which caught each of four planted faults, and found no
fault in the logic. The crossings' reader swept both resets, MBIST starts and
status handshakes at ``fabric_clk`` periods of 2.5 to 40 ns and found no
fault at the rated clocks. The rows below are the three defects and the
readers' findings.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - Both resets held low together, then ``core_rst_n`` released and
       ``fabric_rst_n`` two core cycles later. The west readies never rose,
       for every gap from one core cycle fabric first to six core first,
       because the fabric reset cleared the reload that the core waited for.
     - serious
     - The fabric side owes a full reload from every core reset until it
       launches one, and a fabric reset leaves the debt in place.
     - ``+test=fabric_reset``, which ends with 141 releases from 16 core
       cycles fabric first to 12 core first in quarter cycles, readies within 32
       ``core_clk`` plus 8 ``fabric_clk`` cycles, and the first
       descriptors costed with the reset or the written ``LAMBDA``.
   * - D2
     - A lane refining its block *j* took block *j* + 1, which shared the
       bank being read, only in the decision gap or after the refinement.
       Its 16 beats took 151 to 659 cycles, the source port stalled for
       every lane meanwhile, and a search stage one block ahead made a
       macroblock every 94.9 to 97.7 cycles against 555 / 8.
     - serious
     - Each row is split across both SRAMs (half *h* of row *r* in bank
       (*r* mod 2) xor *h*), so the reads alternate between the banks every
       cycle and each half of a beat is written while the other bank is
       read.
     - ``+test=one_ahead``: the second block of every lane in 29 to 35
       cycles (bound 100), and 69.38 cycles a macroblock from a search
       stage one block ahead with random and with worst windows.
   * - D3
     - A core reset cleared the status request before its acknowledge and
       reloaded the held status word at every core edge while the fabric
       could still capture it. Swept across a handshake in 37 ps steps, 16 of
       137 captures made during the reset fell within 100 ps of a change of
       the word.
     - serious
     - Neither side loads its held word while either reset is asserted, and
       a core reset no longer ends the status request, which ends on its
       acknowledge.
     - ``+test=core_reset``, which ends with 541 core resets swept over
       20 ns, and ``tests/held_word``, which checks the held word in every
       bench run.
   * - D4
     - The first text of the source buffer section said that a refining
       lane never holds up the source port. A lane that holds four blocks
       takes a fifth only when one is released, up to about 549 cycles
       later.
     - minor
     - The specification states the condition: fewer than four blocks held.
     - ``+test=source_ahead``, in which each lane holds four blocks while
       the port waits on its fifth.
   * - D5
     - At a ``fabric_clk`` of 10 ns or slower, a core reset of one to two
       fabric cycles written just after an MBIST start ran the start twice
       (24 of 36 start times at 10 ns), and a core reset shorter than one
       fabric cycle left the west readies low, because the fabric did not
       see the reset in time. The parent design behaves the same. At the
       rated 2.5 ns no case failed.
     - minor
     - ``doc/interface.rst`` (Resets) requires ``core_rst_n`` low for at
       least three ``fabric_clk`` cycles, 7.5 ns at the rated clocks.
     - The reader's sweep, made in the reading only: no doubled start in
       108 runs with resets of 3.3 fabric cycles. No bench run drives a
       slow fabric clock with a short core reset.

MBIST status after a second start
---------------------------------

One more defect was found in the design by a case worked from the interface
notes (MBIST and Registers).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D6
     - A second MBIST start written while a run was in progress was
       answered by that run's done. At the end of the run the controller
       set done and fell idle for one core cycle before it took the
       pending start, and a status copy launched in that cycle showed done,
       not running, for up to 24 ``fabric_clk`` cycles, while the second
       run followed with the west readies low. Over 40 starts at random
       points of a run, 1 to 3 reads showed the first run as done.
     - serious
     - A start that reaches the core after the take, up to the edge at
       which the attempt ends, ends the attempt without done, refused or
       fail bits, and running stays high until the next take.
     - ``+test=mbist``, which writes a second start through a solid run
       and at each core cycle around its end (73 points) and reads
       ``STATUS`` back to back; on the previous controller 4 reads showed
       done early.
