top-route-21: the top on lane-final-8, lost in detailed routing
================================================================

``aloft_fme`` of the top RTL of aa81688 on lane-final-8's views, built from
synthesis by ``make top-final NUM_CORES=14`` at 494ec88's flow (1ca44a5
changed only how the make file calls the final swaps). The lane's views
changed, so synthesis ran again.

.. list-table::
   :header-rows: 1

   * - step
     - figures
   * - clock tree
     - setup +11.2 ps after repair, 4,575 hold buffers
   * - global routing with repair
     - no overflow; 225 buffers on 167 slew nets, 219 hold buffers;
       setup +10.1 ps and hold +8.0 ps after repair
   * - detailed routing
     - 14,245 violations after the first pass; stopped there

The build folder was lost with the machine while detailed routing ran, so
no routed database, sign-off or flat timing came from this run. The top is
built again from synthesis on the rebuilt lane-final-8 as top-route-22.
