lane-place-2: lane with outputs from flops
==========================================

``fme_lane`` at commit 14e7b4e, with the pin-to-pin gating of lane-place-1
removed and the final tile decoder, with 4 threads (synthesis about 5 minutes,
placement about 25). Synthesis gave 69,446 cells. Placed: 70,770 cells,
9,752 µm², 57% utilization, SLVT 22.2%, 9,459 scan flops. ``signoff --early``
on the placed database passes lock, placement (taps), sdc, constrained and
exceptions in ``func``, ``mbist`` and ``shift``.

Setup at SS is -126.7 ps (TNS -7.45 ns). All 182 failing endpoints are inside
the interpolator:

.. list-table::
   :header-rows: 1

   * - endpoints
     - path
   * - 91
     - ``u_interp/patch_register`` to ``u_interp/stage0_vertical``
   * - 57
     - ``u_interp/patch_register`` to ``u_interp/stage0_horizontal``
   * - 24
     - into ``u_interp/stage1_centre``
   * - 10
     - into ``u_interp/predict_samples``

The worst is a six-operand six-tap column sum of about 25 cells in series::

    61.14   61.14 ^ u_interp/patch_register[0][60]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    ...
    27.06  996.70 ^ u_interp/_49559_/Y (XNOR2x2_ASAP7_75t_SL)
    -126.75   slack (VIOLATED)

The decoder's bit-pointer loop, the main risk of the plan, does not appear
among the failing paths. The fix is a pre-add stage in each six-tap filter
(the pairs p0 + p5, p1 + p4 and p2 + p3 registered before the weighted sum),
which adds interpolator latency only at the decision gap.
