top-grt-7: the top at 12090e2 on a new machine, judged at global routing
=========================================================================

``aloft_fme`` at 12090e2 (BIST status registers beside each lane, top
flops after each pair of lane chains), from synthesis to global routing at
8 threads, with the lane's views from its clock tree stage while the lane
was routed beside it. This judges the BIST status registers alone, which
top-grt-6 could not separate from the relay shift.

Global placement took 3.0 min, the clock tree stage 4.2 min and global
routing 8.1 min. Global routing ended without overflow. After the tree
stage setup read +10.0 ps and hold +8.0 ps on placement parasitics; on
global-routing parasitics setup read -235.6 ps (TNS -12.5 ns) and hold
-33.4 ps before its repair and +8.0 ps after.

Worst groups of failing endpoints on global-routing parasitics::

    -235.6     1  g_control[*].u_control/bist_fail[*] -> u_mbist_controller/fail_register[*]
    -196.0   118  u_tile_relay/out_data[*] -> u_lane3/tile_data[*]
    -183.1   104  u_tile_relay/out_data[*] -> u_lane7/tile_data[*]
    -145.2    16  g_feed_relay[*].u_relay/out_data[*] -> u_lane3/feed_data[*]
     -98.3     2  u_test_control/core_released -> g_control[*].u_control/u_reset/stage[*]
     -80.5     1  u_test_control/west_enable -> u_west_input/u_source/in_ready
     -68.0     1  g_feed_relay[*].u_relay/in_credit[*] -> u_desc_queue/u_credits/credit_return[*]
     -53.0     2  g_relay[*].u_relay/data[*] -> u_result_collector/input_data[*]

Causes
------

Far-lane tile and feed beats. Each far-lane tile bit left its relay
through one INVx4 and crossed 410 um of channel to the pins of lanes 2, 3,
6 and 7 without a buffer, at a slew of 1.97 ns and 656 ps of wire delay.
Repair never saw it: the lane's timing view, written by
``write_timing_model``, gives its pins no ``max_transition``, so no limit
applied at the far end. ``flow/views.tcl`` now adds the kit's 320 ps as the
view's default limit, which is the limit of the cells behind the pins.

Clones on the clock. Between the PRE_CTS hook and the tree builder the
flow clones clock buffers next to their register loads
(``repair_clock_inverters``). It cloned the last buffer of the centre delay
line twice, and the tree builder, given the net list before, built no tree
on the clones' nets. 15 registers (lane controls' BIST status and reset
stages) sat on the clones at 419 to 453 ps, while their neighbours on the
tree reached 860 to 955 ps; the core reset's release to a lane control lost
380 ps of skew. ``flow/cts_finish.tcl`` now moves such registers to the
nearest leaf below the buffer that was cloned and removes the clones.

Ground of the channel rows. The core grid stopped 1 um from each lane, as
far as the rows do, so the M5 straps ended 0.06 um short of the outermost
rail of each channel. Below the north row and above it that rail is VSS:
at y = 178.74 um it carries M1 and M2 but no via to M5 over the whole
length of the centre channel, while every other rail has one every 5.4 um.
Those rows drew their ground along the rail from the strips, which is the
401 mV of top-route-5. The grid now stops 0.5 um from each lane
(``flow/aloft_fme/pdn.tcl``).

The project's own grid estimate (OpenROAD's analysis with a bump array of
50 um and 20 um bumps, default activity, placed database) reads, for the
old grid and the new one of top-grt-8:

.. list-table::
   :header-rows: 1

   * - rail
     - top-grt-7 grid
     - top-grt-8 grid
   * - VDD
     - 0.73%
     - 0.43%
   * - VSS
     - 9.28%
     - 0.40%

These are estimates for comparing grids only. Sign-off's figure needs a
routed top.
