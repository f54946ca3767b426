top-grt-8: slew limits on the lane's pins, rejoined clock registers and the new grid
====================================================================================

The fixes of top-grt-7 in one build, from synthesis to global routing at 8
threads: the lane's views from its clock tree stage, written again with
the 320 ps pin limit; the clock registers moved off cloned buffers; the
core grid 0.5 um from the lanes, and M8 and M9 straps of 1.8 um on a
6.25 um pitch (from 1.6 um on 25 um), which divides the bump pitch, so
that every bump covers three straps of its net.

.. list-table::
   :header-rows: 1

   * - figure
     - top-grt-7
     - top-grt-8
   * - setup after the tree stage (placement parasitics)
     - +10.0 ps
     - -62.4 ps
   * - setup at global routing
     - -235.6 ps
     - -473.5 ps
   * - TNS at global routing
     - -12.5 ns
     - -2.2 ns
   * - hold at global routing, before and after its repair
     - -33.4, +8.0 ps
     - -170.9, -5.7 ps
   * - overflow
     - 0
     - 0
   * - own grid estimate, VDD and VSS
     - 0.73%, 9.28%
     - 0.43%, 0.40%

The far lanes' tile and feed beats are gone from the failing list: repair
buffered them once the pins had a limit. What fails now::

    -473.5     5  g_control[*].u_control/bist_fail[*] -> u_mbist_controller/fail_register[*]
    -249.0     2  g_control[*].u_control/bist_idle -> u_mbist_controller/lane_idle_register[*]
    -137.7     2  g_control[*].u_control/bist_done -> u_mbist_controller/done_register[*]
    -126.5     1  u_test_control/core_released -> u_tile_reset/stage
     -68.1     1  w_tile_valid -> u_west_input/u_tile/g_gated.u_out_gate/u_icg
     -37.9     1  w_desc_valid -> u_west_input/u_descriptor/g_gated.u_out_gate/u_icg
     -26.2     3  u_result_collector/rotation[*] -> u_result_collector/u_output/out_data[*]

Two causes remain.

- Skew. The lane controls' registers, now all on the centre tree, are
  clocked at 859 ps and the MBIST controller at 638 ps (early, with OCV).
  The centre tree spans every lane from one root, ten levels deep.
- Stages that global routing lengthens. Repair after placement sets its
  buffers on straight lines across the lanes, and legalization moves them
  into the channels: one stage of the BIST status runs 463 ps between two
  BUFx16f, and the core reset's release 264 ps behind a BUFx3. The top has
  had no repair after global routing since top-cts-3.

Both are answered in top-grt-9. The west ports' clock gates lost setup to a
hold buffer (HB4xp67, 174 ps) that hold repair put on the shared stem of
``w_tile_valid``.
