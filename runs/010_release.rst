Release 1.0
===========

The release run is a whole sign-off from a clean checkout of commit ``c8721e5``, made with an
empty build folder: ``make signoff RECORD=1``, which builds synthesis, the layout to the
repaired block, its GDS and the hand-off views, runs the sign-off command, the project's checks
and the view checks. It took 27 minutes of wall time. Its design and flow equal those of run
009, and it wrote ``runs/signoff.csv`` byte for byte as run 009 had.

::

   SIGNOFF PASS dgr: 30 passed; not applicable: frozen, antenna, levels, record
   SCAN SHIFT PASS
   XCHECK PASS
   utilization: PASS, 56.39 % at the start, target 56 +- 1 %
   vt_mix: PASS, SLVT is 1.58 % of cells, limit 35 %
   clock_report: PASS at SS
   clock_report: PASS at FF
   lane_loops: PASS, every lane's accumulate loop closes at SS
   views_liberty: PASS, every port group at SS within 5 ps of the flat block
   views_liberty: PASS, every port group at FF within 5 ps of the flat block
   views_lef: PASS, the abstract matches the layout and the frozen die
   equiv: PASS
   views_sdc: PASS, func constraints match the netlist and leave no endpoint unconstrained
   views_sdc: PASS, shift constraints match the netlist and leave no endpoint unconstrained

``signoff run signoff/dgr.toml --release``, whose bars leave nothing open, was then run on
the build of run 009, whose routed DEF equals this run's byte for byte. It passed with the
recorded figures compared::

   SIGNOFF PASS dgr: 31 passed; not applicable: frozen, antenna, levels

The goal on die area (at most 22,655 um2) passed with 22,654.3 um2. Every figure of run 009
(``runs/009_hold_at_cause.rst``) stands for this run.

Worst paths
-----------

The sign-off's timing reports of this run (``timing/func/SS/setup.rpt`` and
``timing/*/FF/hold.rpt``) give the same worst paths as run 009. Setup, ``func`` at SS::

   Startpoint: u_engine.g_lane[4].u_lane.real_rows[0]$_DFF_P_
   Endpoint: u_engine.g_lane[4].u_lane.real_product[23]$_DFF_P_
   Path Group: clk
   0.0805   slack (MET)

Hold at FF, the same path in ``func`` and in ``shift``::

   Startpoint: reg_wdata_q[6]$_DFF_P_ (rising edge-triggered flip-flop clocked by cfg_clk)
   Endpoint: u_register_unit.kernel_write_data[38]$_DFF_P_ (rising edge-triggered flip-flop clocked by cfg_clk)
   0.0101   slack (MET)

`make report-worst-paths` on this build, whose routed DEF equals run 009's byte for byte, gave the
ten worst endpoints by unit of run 009: for setup at SS, nine lane product
registers and one result-unit register (+80.5 to +91.0 ps); for hold at FF, three engine lane
request registers, three in the point generator, two in the scheduler, one in the register unit
and one port register (+10.0 to +10.3 ps).

Lane loops
----------

The worst accumulate-loop path of each lane at SS (``make check-lane-loops``, on the
extraction of the repaired block):

.. list-table::
   :header-rows: 1

   * - lane
     - from (``u_engine.g_lane[N].u_lane.``)
     - to
     - slack
     - cells (LVT, SLVT)
   * - 0
     - ``imag_total[0]$_SDFF_PP0_/CLK``
     - ``imag_total[13]$_SDFF_PP0_/D``
     - +151.6 ps
     - 22 (9, 13)
   * - 1
     - ``imag_total[9]$_SDFF_PP0_/CLK``
     - ``imag_total[21]$_SDFF_PP0_/D``
     - +155.5 ps
     - 20 (18, 2)
   * - 2
     - ``imag_total[0]$_SDFF_PP0_/CLK``
     - ``imag_total[21]$_SDFF_PP0_/D``
     - +113.6 ps
     - 21 (20, 1)
   * - 3
     - ``imag_total[0]$_SDFF_PP0_/CLK``
     - ``imag_total[13]$_SDFF_PP0_/D``
     - +148.6 ps
     - 23 (9, 14)
   * - 4
     - ``real_total[8]$_SDFF_PP0_/CLK``
     - ``real_total[30]$_SDFF_PP0_/D``
     - +151.3 ps
     - 22 (8, 14)
   * - 5
     - ``real_total[0]$_SDFF_PP0_/CLK``
     - ``real_total[12]$_SDFF_PP0_/D``
     - +143.7 ps
     - 22 (9, 13)
   * - 6
     - ``real_total[8]$_SDFF_PP0_/CLK``
     - ``real_total[17]$_SDFF_PP0_/D``
     - +138.3 ps
     - 22 (12, 10)
   * - 7
     - ``real_total[4]$_SDFF_PP0_/CLK``
     - ``real_total[11]$_SDFF_PP0_/D``
     - +137.9 ps
     - 21 (9, 12)

No loop uses an RVT cell. The worst, lane 2, runs through ten full adders::

   Startpoint: u_engine.g_lane[2].u_lane.imag_total[0]$_SDFF_PP0_
   Endpoint: u_engine.g_lane[2].u_lane.imag_total[21]$_SDFF_PP0_
                         293.0  293.0   clock network delay (propagated)
      3    2.4   40.4   75.1  368.1 v u_engine.g_lane[2].u_lane.imag_total[0]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
                 12.0    0.0 1060.1 ^ u_engine.g_lane[2].u_lane.imag_total[21]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                             1060.1   data arrival time
                       250.6 1188.1   clock network delay (propagated)
                       -28.0 1160.1   clock uncertainty
                        36.3 1196.3   clock reconvergence pessimism
                       -22.5 1173.8   library setup time
                             113.6   slack (MET)

Hand-off views
--------------

``make views`` wrote every view from ``build/layout/6_eco.odb`` and its extraction, and the
committed LEF and Liberty equalled the built ones (rebuilt: 3 of 3). ``make views-check``
timed a test top through each Liberty model, with the limits' drivers and loads, against the
flat block at the same corner. The differences, model slack less flat slack in ps, lie within
the 5 ps tolerance, which is below the 8 ps hold uncertainty:

.. list-table::
   :header-rows: 1

   * - port group
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - requests in
     - -0.1
     - +0.1
     - +0.0
     - +0.1
   * - requests out
     - -0.1
     - -0.8
     - +0.1
     - -0.3
   * - results in
     - -4.1
     - +0.2
     - +0.0
     - +0.0
   * - results out
     - +0.3
     - -0.7
     - -0.1
     - -0.2
   * - load stream in
     - -0.2
     - +0.1
     - +0.0
     - +0.0
   * - load stream out
     - +0.2
     - -0.6
     - +0.0
     - -0.2
   * - register port in
     - +0.1
     - -0.2
     - +0.2
     - -0.3
   * - register port out
     - -0.5
     - -0.1
     - -0.3
     - +0.2
   * - scan in
     - -0.2
     - +0.0
     - +0.1
     - +0.0
   * - scan out
     - +0.0
     - -0.7
     - -0.2
     - -0.2
   * - views_liberty: 0
     - of
     - block
     - of
     - block

No port path passes through an SRAM, so no port arc rests on the typical-only SRAM view. The
reset pins are bound by path exceptions alone, which a model leaves out, so they were not
compared (the flat block has +846 ps at SS and +892 ps at FF). The LEF matched the layout in all
568 pins (212 north and 96 south on M5, 258 west on M6, VDD and VSS with 8 shapes each on M9)
and the outline of 171.234 x 132.300 um. The views netlist was proved equal to the RTL with
``scan_en`` at 0. Each mode's SDC read with the views netlist and SPEF gave no warning and no
unconstrained endpoint. Each of these checks failed on its bad input in the same run.
``runs/views_check.rst`` records the first check of the views, on run 008's database.
