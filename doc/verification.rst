Verification
============

The top-level testbench (``tb/``) drives Aloft-FME at its ports from the
cases in ``tests/cases`` and checks every result against the reference
model's, bit for bit, in order. It is written from ``interface.rst`` and this
specification, not from the RTL. The lane is tested where it stands: its
sign-off configuration runs the same bench with the lanes as the design
under test.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it shows
   * - ``sustained``
     - throughput; prints ``FIGURE mb_cycles``, the longest interval between
       two results of one lane
   * - ``virus``
     - the power workload: all eight lanes busy with incompressible tiles at
       the full input rate
   * - ``core_reset``
     - the core reset alone in mid-traffic, asserted at several phases of
       the cycle, with an access in the first cycle after it ends. Then core
       resets swept in 37 ps steps over 20 ns, so that they meet every point
       of a status handshake
   * - ``fabric_reset``
     - the fabric reset alone in the same way. Then both resets held
       together for 20 core cycles and released from 16 core cycles apart
       with the fabric first to 12 with the core first, in quarter cycles.
       The west readies must rise within 32 ``core_clk`` cycles plus 8
       ``fabric_clk`` cycles of the later release, and the results must take
       the reset ``lambda``, or a value written in the first fabric cycle
       after the fabric's release
   * - ``backpressure``
     - full east backpressure
   * - ``registers``
     - every register, and lambda written in mid-traffic
   * - ``mbist``, ``mbist_fault``
     - both algorithms on all 48 SRAMs, clean and with a fault in every
       SRAM. Each of the 48 fail bits must read 0 clean and 1 after March
       C- with the faults, while the solid algorithm must pass the eight
       SRAMs whose only fault is two addresses sharing a word. In
       ``mbist``, a second start written through a solid run and at each
       core cycle around its end, with ``STATUS`` read back to back: no
       read may show done or refused before a run begun after the write can
       have ended
   * - ``one_ahead``
     - a search stage one block ahead, and core resets around a lane's
       block end, each followed by an MBIST start that must be taken. Then
       each lane taking its second source block within 100 cycles of the
       first beat while it refines its first block, and a search stage one
       block ahead that makes a macroblock every 555 / 8 cycles, over 160
       macroblocks with random windows and with 21 raw tiles each. It must
       keep that rate within 2%, printed as ``FIGURE
       stream_mb_cycles_random`` and ``FIGURE stream_mb_cycles_worst``
   * - ``source_ahead``
     - each lane in turn holding four source blocks while the port waits on
       its fifth, and descriptors taken at once after a core reset
   * - ``short_batch``, ``random``
     - short batches at every window alignment, and random traffic

Checks that hold in every run: results in order and equal to the model's,
readies, ``e_res_valid`` and ``ahb_hreadyout`` changing only just after a
rising edge of their clock, no transfer after edge A of a core reset, and
the AHB-Lite rules. The tile and result latencies are measured by a bench
of their own, ``tests/latency``.

The held status word must not change from its launch to the fabric's
capture of it. That check reads the status crossing's own signals, which
the sign-off bench may not do, so ``tests/held_word`` builds the same bench
with a checker bound into the crossing and runs every bench run through it.
On the RTL of 58b85f1, before the crossings' reset terms, it fails in
``core_reset``, where the word changed 0.8 ns before a capture.

The SRAM models take three injected faults. ``+sram_stuck`` holds one read
bit at 1 and ``+sram_stuck0`` one read bit at 0. ``+sram_alias`` makes the
address decoder ignore one address bit (``+sram_alias_bit``, 0 by default)
on reads and writes, so that each word with that bit set is the same
storage as the word with it clear. Each takes every SRAM whose path names
each end with the name given at the same place, so an empty name stands
for every lane and ``]`` for every bank. The bench rejects a fault name
that matches no SRAM and a bit outside the word or the address.

``mbist_fault`` holds bit 187 of every window bank at 1, bit 41 of source
buffer 0 in every lane at 0, and lets source buffer 1 in every lane ignore
address bit 0. A march writing a single value misses one of the two stuck
kinds. The solid algorithm writes one value to every word before it reads
any, so it misses the shared words, which March C- finds in its first
ascending read. The bench predicts the fail bits from the algorithm and
the faults, and requires the address fault in an SRAM that holds no stuck
bit. After March C- every fail bit must read 1. After the solid algorithm
the fail bits of source buffer 1 must read 0 and all others 1, so that run
also shows a fail bit wired to another SRAM's compare when one of the two
is a source buffer 1. A swap among the other 40 SRAMs shows in no run,
which is a weakness of the bench.

In ``source_ahead`` the first eight descriptors go one result apart while
the source port runs 32 blocks ahead. Each lane in turn then holds four
blocks while the port waits on its fifth. The lanes are alike, so the port
must have taken the same number of beats of each lane's fifth block, and at
least the four of the lane's input FIFO. The RTL takes six, since the west
input registers hold two more.

No run reaches the MBIST controller's answer to a start that arrives while
its idle check refuses the one before: that needs a busy engine and a write
landing in the check's nine cycles. The branch is unexercised, and a fault
in it would pass the bench.

Gate-level runs start from random and all-ones states. From power-on the
bench judges a port only once its reset has acted, as ``interface.rst``
states under Resets. The SRAM models find the SRAMs named by
``+sram_stuck``, ``+sram_stuck0`` and ``+sram_alias`` in a flattened
netlist too, where the names inside the lane may carry a prefix.

Mutants
-------

Sign-off draws one-bit mutants of the RTL and requires the bench to catch
26 of 30 over all modules and 14 of 20 in control logic. The figures and
the runs that gave them are in the README. The survivors of the last draw
were each followed to the ports:

.. list-table::
   :header-rows: 1

   * - survivor
     - finding
   * - ``lane_ctrl.sv`` line 424, ``delay_block_end`` reset lost
     - caught now: after a core reset in the cycle of a block end, lane 0
       held a source slot and refused the next MBIST start (``one_ahead``)
   * - ``lane_source_buffer.sv`` line 208, ``idle`` without the FIFO count
     - shows only at the lane's ``bist_idle`` pin, for one cycle, while the
       MBIST controller needs nine idle cycles in a row; a lane-level bench
       would catch it
   * - ``lane_tile_decoder.sv`` line 367, ``last_word`` row 0 or 2
     - only slows the decoder (about 2 cycles a constant tile); rows 1 and 3
       are caught by ``short_batch``
   * - ``lane_ctrl.sv`` line 467, ``idle`` with the mode held idle
     - equivalent: a lane that is not idle always holds a block in flight
   * - ``lane_cost_select.sv`` lines 87 and 88, ``code_integer``
     - equivalent: the integer cost register is read only when it holds
       the integer vector's length
   * - ``lane_ctrl.sv`` line 151, ``fill_start`` for ``window_oy``
     - equivalent: the register is read only while the window is valid,
       when it cannot change
   * - ``lane_satd.sv`` line 63, integer SATD ``row_valid`` reset
     - equivalent: the extra load is overwritten before it is read
   * - ``lane_satd.sv`` line 217, bit 10 of the ``satd`` reset value
     - equivalent: ``satd`` is read only while ``satd_valid`` is high, and
       the reset clears ``satd_valid``, so the reset value is never seen
   * - ``fme_sram_64x256.sv`` line 22, BIST address bit 5 (lane 3, bank 2)
     - equivalent: every functional access moves by 32 words together
   * - ``fme_credit_counter.sv`` line 44, bit 0 of the source router's
       lane 6 count inverted in ``available``
     - caught now: lane 6 then reads as having no credit at a count of 1,
       so its count never falls to 0 and its input FIFO takes three beats
       instead of four. With the mutant planted by hand, ``source_ahead``
       saw the port take 5 beats of lane 6's fifth block against 6 of
       every other lane's
   * - ``lane_bist.sv`` line 93, ``operation_value`` stuck at 0
     - caught now: the march then writes and expects zeros only, which
       still finds the bits stuck at 1 but neither the bits stuck at 0 nor
       the shared words that ``mbist_fault`` holds in the source buffers.
       With the mutant planted by hand in every lane, MBIST_FAIL0 read
       cf3cf3cf against ffffffff after March C-
   * - ``fme_source_router.sv`` line 73, ``favor_source`` held in reset
     - not caught: under contention in a row the descriptor then always
       wins, and the source beat waits one cycle more. Results and their
       order are unchanged, and the delay stays inside the credit loop's
       slack. Neither ``interface.rst`` nor ``spec.rst`` states how the two
       streams share a row's feed bus or how long a source beat may wait,
       so no port behaviour that they specify changes. Planted by hand,
       the mutant passed all twelve runs. Only a check of the
       arbitration's alternation would catch it

   * - ``fme_lane_control.sv`` line 30, lane 1's registered
       ``bist_algorithm`` stuck at 1
     - caught now: lane 1 then runs the solid algorithm whenever MBIST
       runs, and a run ends with the slowest lane, so the run's length
       does not change. Both algorithms find a read bit stuck at 1 or at
       0, but only March C- finds the words that source buffer 1 shares
       in ``mbist_fault``. With the mutant planted by hand, MBIST_FAIL0
       read fffff7ff against ffffffff after March C-, lane 1's source
       buffer 1 passing
   * - ``fme_lane_control.sv`` line 45, lane 5's registered ``bist_fail``
       bit 1 stuck at 0
     - caught now: ``mbist_fault`` holds a fault in every SRAM, so every
       fail bit must read 1 after March C-. With the mutant planted by
       hand, MBIST_FAIL0 read 7fffffff against ffffffff after March C- and
       5f7df7df against df7df7df after the solid algorithm

The equivalent cases were followed by reasoning and by probes over all
twelve runs, which never saw a difference at a port. They are not proved
formally. The survivors marked not caught are weaknesses of the bench, from
the draws at a216b71 and at the far-lane relay change (top) and at bf0c8c2
and 22a90ff (lane), and stay listed until a run catches them. Only
``favor_source`` is still marked not caught. The draws were repeated by
``make ci`` at c6c6bc4, after ``mbist_fault`` gained the address fault. The
top's draw caught 28 of 30 over all modules and 18 of 20 in control logic,
with ``favor_source`` and three of those found equivalent surviving. The
lane's draw caught 27 of 30 (2 more proved equivalent by sign-off, 1 set
aside by its rule) and 17 of 20, with six survivors, each listed above.
``make function`` drew them again at 62de004, after the source buffer
change and the bench's reset, source rate and status sweeps, with the same
counts and the same survivors. The top's draw on the RTL of aa81688, after
the MBIST controller change, again caught 28 of 30 and 18 of 20, with
``favor_source`` and the equivalent cases at ``lane_ctrl.sv`` line 151 and
``lane_satd.sv`` line 63 surviving.
