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
   * - ``core_reset``, ``fabric_reset``
     - each reset alone in mid-traffic, asserted at several phases of the
       cycle, with an access in the first cycle after it ends
   * - ``backpressure``
     - full east backpressure
   * - ``registers``
     - every register, and lambda written in mid-traffic
   * - ``mbist``, ``mbist_fault``
     - both algorithms on all 48 SRAMs, clean and with a fault in every
       SRAM, so that each of the 48 fail bits must read 0 and then 1
   * - ``one_ahead``, ``source_ahead``
     - a search stage one block ahead, and core resets around a lane's
       block end, each followed by an MBIST start that must be taken. Each
       lane in turn holding four source blocks while the port waits on its
       fifth, and descriptors taken at once after a core reset
   * - ``short_batch``, ``random``
     - short batches at every window alignment, and random traffic

Checks that hold in every run: results in order and equal to the model's,
readies, ``e_res_valid`` and ``ahb_hreadyout`` changing only just after a
rising edge of their clock, no transfer after edge A of a core reset, and
the AHB-Lite rules. The tile and result latencies are measured by a bench
of their own, ``tests/latency``.

The SRAM models take two injected faults. ``+sram_stuck`` holds one read
bit at 1 and ``+sram_stuck0`` one read bit at 0. Each takes every SRAM
whose path names each end with the name given at the same place, so an
empty name stands for every lane and ``]`` for every bank. ``mbist_fault`` holds bit 187 of every window
bank at 1 and bit 41 of every source buffer at 0. Every fail bit must then
read 1, while a march writing a single value misses one of the two kinds.
With every fail bit at 1, a fail bit wired to another SRAM's compare no
longer shows, as it did while the run held a fault in one SRAM only. No
run checks that mapping now, which is a weakness of the bench.

In ``source_ahead`` the first eight descriptors go one result apart while
the source port runs 32 blocks ahead. Each lane in turn then holds four
blocks while the port waits on its fifth. The lanes are alike, so the port
must have taken the same number of beats of each lane's fifth block, and at
least the four of the lane's input FIFO. The RTL takes six, since the west
input registers hold two more.

Gate-level runs start from random and all-ones states. From power-on the
bench judges a port only once its reset has acted, as ``interface.rst``
states under Resets. The SRAM models find the SRAMs named by
``+sram_stuck`` and ``+sram_stuck0`` in a flattened netlist too, where the
names inside the lane may carry a prefix.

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
   * - ``lane_source_buffer.sv`` line 190, ``idle`` without the FIFO count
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
       still finds the bits stuck at 1 but not the bits stuck at 0 that
       ``mbist_fault`` holds in every source buffer. With the mutant planted
       by hand in every lane, MBIST_FAIL0 read cf3cf3cf against ffffffff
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
     - not caught: lane 1 then runs the solid algorithm whenever MBIST
       runs. Both algorithms find every fault that the SRAM models can
       hold, a read bit stuck at 1 or at 0, and a run ends with the
       slowest lane, so the fail bits and the run's length are the same.
       ``mbist_fault`` now faults lane 1 too, and with the mutant planted
       by hand it still passed. An SRAM model fault that only March C-
       finds, such as two addresses sharing one word, would catch it
   * - ``fme_lane_control.sv`` line 45, lane 5's registered ``bist_fail``
       bit 1 stuck at 0
     - caught now: ``mbist_fault`` holds a fault in every SRAM, so every
       fail bit must read 1. With the mutant planted by hand, MBIST_FAIL0
       read 7fffffff against ffffffff after both algorithms

The equivalent cases were followed by reasoning and by probes over all
twelve runs, which never saw a difference at a port. They are not proved
formally. The survivors marked not caught are weaknesses of the bench, from
the draws at a216b71 and at the far-lane relay change (top) and at bf0c8c2
and 22a90ff (lane), and stay listed until a run catches them. With the runs
as described here, the top's draw caught 28 of 30 over all modules and 18
of 20 in control logic. Its survivors were ``favor_source`` and three of
those found equivalent.
