Clean route with the bank rows apart
====================================

With the bank rows four cell rows apart and every port buffered (commit ``a462428``), the flow
ran from synthesis to GDS in about two minutes on four to six threads, and detailed routing
finished clean.

::

   [INFO DRT-0199]   Number of violations = 0.
   worst slack max 54.54
   worst slack min 9.60
   tns max 0.00
   Design area 13318 um^2 61% utilization.

.. list-table::
   :header-rows: 1

   * - figure
     - run 003
     - run 004
   * - detailed-route violations
     - 7
     - 0
   * - worst setup slack, flow's own report
     - +61.5 ps
     - +54.5 ps
   * - worst hold slack, flow's own report
     - +6.6 ps
     - +9.6 ps
   * - utilization after finishing
     - 61 %
     - 61 %

The first global route overflowed by 8,947 tracks before its congestion iterations, and the
tightest gcell stands at 103 % of what detailed routing can fill, north of the kernel SRAM.
No picture of this run's first route was kept.
Clock-tree synthesis and hold repair added about 8,000 cells, mostly hold buffers on the
short scan paths between neighbouring flops in shift mode.
