lane-place-3: interpolator in five stages
=========================================

``fme_lane`` at commit 31c949d, with 4 threads. lane-place-2 failed on 182
endpoints, all inside the interpolator's six-tap sums. Each six-tap filter is
now computed as outer + 5 x inner, with outer = p0 + p5 and inner =
4 (p2 + p3) - p1 - p4, and the centre filter as outer + 5 x middle + 25 x inner
over the column parts, so no stage adds more than six terms. That takes one
more pipeline stage, which lengthens the decision gap by a cycle: 531 cycles a
macroblock in the bench's sustained run, against 530.

.. list-table::
   :header-rows: 1

   * - figure
     - lane-place-2
     - lane-place-3
   * - setup WNS at SS (ps)
     - -126.7
     - +27.2
   * - setup TNS at SS (ns)
     - -7.45
     - 0
   * - hold WNS at FF, ideal clock (ps)
     - +3.4
     - +3.3
   * - placed cells
     - 70,770
     - 65,671
   * - standard-cell area (µm²)
     - 9,752
     - 9,410
   * - scan flops
     - 9,459
     - 10,170
   * - SLVT share
     - 22.2%
     - 22.6%

The interpolator's own worst path now has +77.5 ps. The lane's worst path
runs from the ``core_rst_n`` pin, with its half-period budget, through the
reset buffer tree to the source buffer::

    462.95  462.95 ^ input external delay
    ...
     97.46  735.25 ^ place7004/Y (BUFx3_ASAP7_75t_L)
     ...
     16.74  842.83 ^ u_source_buffer/_3301_/Y (AO21x2_ASAP7_75t_SL)
     27.23   slack (MET)

That path will lose its margin to clock skew after the tree is built. A reset
register at the lane's pin, with the top's lane reset pipeline one stage
shorter, is the next change if it fails there. Not run: the clock tree,
routing and every later stage.
