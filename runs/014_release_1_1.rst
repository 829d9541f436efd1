Release 1.1
===========

The release run of the 1,200 MHz grade is a whole sign-off from a clean checkout of commit
``2c031fb``, made with an empty build folder: ``make GRADE=1200 signoff RECORD=1``, which builds
synthesis against 833.3 ps, the layout to the repaired block, its GDS and the hand-off views,
runs the sign-off command on ``signoff/dgr_1200.toml``, the project's checks and the view
checks. Its routed DEF equals that of run 013 byte for byte, its first global route ended with
no overflow, and it wrote the grade's rows of ``runs/signoff.csv`` again.

::

   global route: no overflow
   SIGNOFF PASS dgr_1200: 30 passed; not applicable: frozen, antenna, levels, record
   record: 15 figures were written to runs/signoff.csv, not compared
   SCAN SHIFT PASS
   XCHECK PASS
   utilization: PASS, 56.53 % at the start, target 56 +- 1 %
   vt_mix: PASS, SLVT is 4.94 % of cells, limit 35 %
   clock_report: PASS at SS
   clock_report: PASS at FF
   lane_loops: PASS, every lane's accumulate loop closes at SS
   views_liberty: PASS, every port group at SS within 5 ps of the flat block
   views_liberty: PASS, every port group at FF within 5 ps of the flat block
   views_lef: PASS, the abstract matches the layout and the frozen die
   lef_footprint: PASS, 568 pins and the outline equal the reference
   equiv: PASS
   views_sdc: PASS, func constraints match the netlist and leave no endpoint unconstrained
   views_sdc: PASS, shift constraints match the netlist and leave no endpoint unconstrained

The goal on die area (at most 22,655 um2) passed with 22,654.3 um2, and the grade's abstract
equals release 1.0's ``views/dgr.lef`` byte for byte. The sign-off's equivalence check proved
every one of the netlist's 8,345 registers.

Release 1.0 after the grade's changes
-------------------------------------

The grade changed shared files (``flow/settings.tcl``, ``flow/floorplan.tcl``,
``flow/place.tcl``, ``flow/route.tcl``, the make files). The first three only gained hooks that
release 1.0 leaves unused, and the route stage now stops on overflow, which release 1.0's first
route does not have. ``make signoff`` on the same checkout then rebuilt release 1.0 from
synthesis in its own build folder. Its first global route ended with no overflow, its routed
DEF equals run 010's byte for byte, the sign-off compared all 17 recorded figures within their
bounds, and every project check and view check passed::

   global route: no overflow
   SIGNOFF PASS dgr: 31 passed; not applicable: frozen, antenna, levels
   record: 17 of 17 items passed
   SCAN SHIFT PASS
   XCHECK PASS
   utilization: PASS, 56.39 % at the start, target 56 +- 1 %
   vt_mix: PASS, SLVT is 1.58 % of cells, limit 35 %
   lane_loops: PASS, every lane's accumulate loop closes at SS
   lef_footprint: PASS, 568 pins and the outline equal the reference
   equiv: PASS
   selftest: every view check fails on its bad input

The two runs took 25 and 24 minutes of wall time, one after the other.

Worst paths
-----------

Setup, ``func`` at SS, from the sign-off's ``timing/func/SS/setup.rpt``. The port budget counts
from the mean clock arrival::

   Startpoint: res_ready (input port clocked by clk)
   Endpoint: u_engine.u_result.res_data[68]$_SDFFE_PP0P_
   Path Group: clk
   0.0331   slack (MET)

Hold at FF, the same scan path in ``func`` and in ``shift``, from the sign-off's slack items::

   hold/func/FF : 0.010034 ns (at least 0), u_engine.u_result.res_data[65]$_SDFFE_PP0P_/QN to u_engine.u_result.res_data[15]$_SDFFE_PP0P_/SI
   hold/shift/FF : 0.010034 ns (at least 0), u_engine.u_result.res_data[65]$_SDFFE_PP0P_/QN to u_engine.u_result.res_data[15]$_SDFFE_PP0P_/SI

``make GRADE=1200 report-worst-paths`` on the same layout gave the ten worst endpoints by unit.
For setup at SS they are five result registers fed by ``res_ready`` and five lane registers, the
product and accumulator registers of lanes 2, 4 and 6 (+33.1 to +38.3 ps). For hold at FF they
are four result-unit registers, three kernel-unit registers and one each in the scheduler, the
weight unit and the register unit (+10.0 to +10.2 ps), all on scan inputs held at the repair's
margin of 10 ps.

Hold cells by class
-------------------

``make GRADE=1200 report-hold-classes``::

   hold_classes: 941 hold buffers at FF
   class                   buffers  endpoints
   between_clock_gates         247        244
   sram_inputs                   1          1
   scan_between_groups         199        196
   scan_within_group            87         87
   scan_ports                    8          7
   ports                       397        397
   other                         2          2

Lane loops
----------

``make GRADE=1200 check-lane-loops`` at SS and 833.3 ps. Start and end points are registers
under ``u_engine.g_lane[N].u_lane``, and the cell count includes both.

.. list-table::
   :header-rows: 1

   * - lane
     - start point
     - end point
     - slack (ps)
     - cells
     - LVT
     - SLVT
   * - 0
     - ``imag_total[0]``
     - ``imag_total[19]``
     - +87.7
     - 19
     - 9
     - 10
   * - 1
     - ``real_total[0]``
     - ``real_total[17]``
     - +126.0
     - 19
     - 7
     - 12
   * - 2
     - ``real_total[0]``
     - ``real_total[13]``
     - +107.8
     - 20
     - 7
     - 13
   * - 3
     - ``imag_total[0]``
     - ``imag_total[25]``
     - +88.2
     - 20
     - 6
     - 14
   * - 4
     - ``real_total[0]``
     - ``real_total[5]``
     - +115.9
     - 20
     - 11
     - 9
   * - 5
     - ``imag_total[0]``
     - ``imag_total[14]``
     - +115.8
     - 20
     - 6
     - 14
   * - 6
     - ``real_total[0]``
     - ``real_total[17]``
     - +102.1
     - 17
     - 7
     - 10
   * - 7
     - ``imag_total[0]``
     - ``imag_total[14]``
     - +81.2
     - 20
     - 9
     - 11

Power, drop and Vt
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - power at the workload, TT
     - 70.24 mW: SRAMs 60.86 mW, internal 34.75 mW, switching 3.65 mW, leakage 1.24 mW,
       clock 2.40 mW
   * - static drop, ``VDD`` and ``VSS``
     - 8.58 mV (1.23 %) at bank 7, 8.39 mV (1.20 %) at bank 5, with 3.4 mW per SRAM
   * - SLVT share
     - 4.94 % of cells (``make check-vt-mix``)
   * - placed cells, standard-cell area, final utilization
     - 37,938, 6,440.0 um2, 58.4 %
   * - clock latency and skew at SS
     - 287.9 ps mean, 28.5 ps; port registers within 16.1 ps of the mean (limit 41.7 ps)

The DRC windows of release 1.0, run with 14 further seeds, are recorded in
``012_release_1_1.rst``.
