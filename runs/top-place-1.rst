top-place-1: first placement of the top
=======================================

``aloft_fme`` placed with the eight lanes as hard macros, from the views of
lane-place-1, on the RTL as it stood before commit e56f473, with 8 threads
(synthesis 1:31, floorplan 2:14, placement 16:24). The top's own logic
synthesized to 18,874 cells against the plan's 14,000. The outline follows
the lane LEF: 942.7 x 324.7 µm, channels of 11.88 to 11.92 µm after snapping.

The worst path runs from the result collector's rotation register to the
east output register and crosses the die through a chain of buffers::

    Startpoint: u_result_collector/rotation[0]$_SDFFE_PN0P_
    Endpoint: u_result_collector/e_res_data[61]$_DFF_P_/D
    ...
    1356.85 v wire21686/Y (BUFx16f_ASAP7_75t_R)
    1432.84 v u_result_collector/e_res_data[61]$_DFF_P_/D
    -574.91   slack (VIOLATED)

Nothing held the collector in the east strip, so its per-lane input
registers were pulled toward the lanes and the rotation select spread over
800 µm. The fix is placement regions for the three strips of the plan, the
next top run. The check also found 32 unconstrained endpoints on the
collector's copy of result bits 53:50, which the lane never drives; commit
4c9e791 defines those bits as reserved zero (a cost fits in 18 bits) and the
collector no longer registers them.
