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
     - both algorithms on all 48 SRAMs, and one stuck read bit found in
       exactly its SRAM
   * - ``one_ahead``, ``source_ahead``
     - a search stage one block ahead, and descriptors taken at once after a
       core reset; core resets around a lane's block end, each followed by
       an MBIST start that must be taken
   * - ``short_batch``, ``random``
     - short batches at every window alignment, and random traffic

Checks that hold in every run: results in order and equal to the model's,
readies, ``e_res_valid`` and ``ahb_hreadyout`` changing only just after a
rising edge of their clock, no transfer after edge A of a core reset, and
the AHB-Lite rules. The tile and result latencies are measured by a bench
of their own, ``tests/latency``.

The SRAM models take two injected faults: ``+sram_stuck`` holds one read
bit of the SRAM it names at 1, and ``+sram_stuck0`` one read bit of another
at 0, so that a march writing a single value misses one of them.

Gate-level runs start from random and all-ones states. From power-on the
bench judges a port only once its reset has acted, as ``interface.rst``
states under Resets. The SRAM models find the SRAM named by
``+sram_stuck`` in a flattened netlist too, where the names inside the lane
may carry a prefix.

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
     - not yet caught: lane 6 then reads as having credit at a count of 0
       and none at 1. No run drains one lane's source credits to 0 while
       the west port still offers that lane's beats, which a run with the
       source port ahead and one lane's results held would do
   * - ``lane_bist.sv`` line 93, ``operation_value`` stuck at 0
     - caught now: the march then wrote and expected zeros only, which still
       found the stuck-at-1 bit of ``mbist_fault``. That run now also holds
       a bit stuck at 0 in a second SRAM (``+sram_stuck0``, lane 2's source
       bank 1) and expects both fail bits; with the mutant planted by hand,
       MBIST_FAIL0 read 00000000 against 00020000
   * - ``fme_source_router.sv`` line 73, ``favor_source`` held in reset
     - not caught: under contention in a row the descriptor then always
       wins, and the source beat waits one cycle more. Results and their
       order are unchanged, and the delay stays inside the credit loop's
       slack, so no port shows it; only a check of the arbitration's
       alternation would

   * - ``fme_lane_control.sv`` line 30, lane 1's registered
       ``bist_algorithm`` stuck at 1
     - not caught: lane 1 then runs the second march algorithm whenever
       MBIST runs. Both algorithms pass on a fault-free SRAM, and every SRAM
       fault that the bench injects lies in another lane, so no run shows a
       difference. A run with a fault in lane 1 that only the first
       algorithm finds would catch it
   * - ``fme_lane_control.sv`` line 45, lane 5's registered ``bist_fail``
       bit 1 stuck at 0
     - not caught: the bench injects one SRAM fault, in another lane, so
       lane 5's fail bits are 0 in every run. A run with a fault in each
       lane's each SRAM in turn, or a check of every fail bit through the
       status registers with forced faults, would catch it

The equivalent cases were followed by reasoning and by probes over all
twelve runs, which never saw a difference at a port. They are not proved
formally. The survivors marked not caught are weaknesses of the bench, from
the draws at a216b71 and at the far-lane relay change (top) and at bf0c8c2
and 22a90ff (lane), and stay listed until a run catches them.
