Release 1.1, first release run
==============================

This run declared release 1.1 on run 011's layout. Run 013 then found one track of overflow
after that layout's first global route, and the release run 014 (``014_release_1_1.rst``)
replaces this one. The release 1.0 results and the DRC windows below stand.

The release run of the 1,200 MHz grade is a whole sign-off from a clean checkout of commit
``9b51fa4``, made with an empty build folder: ``make GRADE=1200 signoff RECORD=1``, which builds
synthesis against 833.3 ps, the layout to the repaired block, its GDS and the hand-off views,
runs the sign-off command on ``signoff/dgr_1200.toml``, the project's checks and the view
checks. Its routed DEF and Liberty models equal those of run 011 byte for byte, and it wrote the
grade's rows of ``runs/signoff.csv``.

::

   SIGNOFF PASS dgr_1200: 30 passed; not applicable: frozen, antenna, levels, record
   record: 15 figures were written to runs/signoff.csv, not compared
   SCAN SHIFT PASS
   XCHECK PASS
   utilization: PASS, 56.53 % at the start, target 56 +- 1 %
   vt_mix: PASS, SLVT is 5.85 % of cells, limit 35 %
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
equals release 1.0's ``views/dgr.lef`` byte for byte.

Release 1.0 after the grade's changes
-------------------------------------

The grade changed shared files (``flow/settings.tcl``, ``flow/floorplan.tcl``,
``flow/place.tcl``, the make files), each only by a hook that release 1.0 leaves unused.
``make signoff`` on the same checkout then rebuilt release 1.0 from synthesis in its own build
folder. Its routed DEF equals run 010's byte for byte, the sign-off compared all 17 recorded
figures within their bounds, and every project check and view check passed, the footprint
check among them::

   SIGNOFF PASS dgr: 31 passed; not applicable: frozen, antenna, levels
   record: 17 of 17 items passed
   SCAN SHIFT PASS
   XCHECK PASS
   utilization: PASS, 56.39 % at the start, target 56 +- 1 %
   vt_mix: PASS, SLVT is 1.58 % of cells, limit 35 %
   lane_loops: PASS, every lane's accumulate loop closes at SS
   lef_footprint: PASS, 568 pins and the outline equal the reference
   equiv: PASS

The two runs took 29 and 30 minutes of wall time, one after the other.

Worst paths
-----------

Setup, ``func`` at SS, from the sign-off's ``timing/func/SS/setup.rpt``. The port budget counts
from the mean clock arrival, and the result registers behind their gate are clocked earlier::

   Startpoint: res_ready (input port clocked by clk)
   Endpoint: u_engine.u_result.res_data[73]$_SDFFE_PP0P_
   Path Group: clk
                              0.4700    0.7714 v input external delay
                                        1.0290   data arrival time
                                        1.0620   data required time
                                        0.0329   slack (MET)

Hold at FF, the same path in ``func`` and in ``shift``::

   Startpoint: reg_wdata[3] (input port clocked by cfg_clk)
   Endpoint: reg_wdata_q[3]$_DFF_P_
                                        0.0096   slack (MET)

``make GRADE=1200 report-worst-paths`` on the same layout gave the ten worst endpoints by unit.
For setup at SS all ten are result registers fed by ``res_ready`` (+32.9 to +37.5 ps). For hold
at FF they are one port register, four result registers, two kernel-unit registers, two lane
registers and one scheduler register (+9.6 to +10.1 ps). Nine of them end on a scan input, held
at the repair's margin of 10 ps.

Hold cells by class
-------------------

``make GRADE=1200 report-hold-classes``::

   hold_classes: 826 hold buffers at FF
   class                   buffers  endpoints
   between_clock_gates         156        148
   sram_inputs                   0          0
   scan_between_groups         218        214
   scan_within_group            73         73
   scan_ports                    6          6
   ports                       370        366
   other                         3          3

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
     - ``real_total[0]``
     - ``real_total[29]``
     - +102.8
     - 20
     - 5
     - 15
   * - 1
     - ``real_total[3]``
     - ``real_total[13]``
     - +126.1
     - 18
     - 6
     - 12
   * - 2
     - ``imag_total[0]``
     - ``imag_total[15]``
     - +89.5
     - 20
     - 6
     - 14
   * - 3
     - ``imag_total[0]``
     - ``imag_total[17]``
     - +102.1
     - 20
     - 5
     - 15
   * - 4
     - ``imag_total[0]``
     - ``imag_total[17]``
     - +115.0
     - 20
     - 5
     - 15
   * - 5
     - ``real_total[0]``
     - ``real_total[17]``
     - +116.0
     - 20
     - 5
     - 15
   * - 6
     - ``real_total[0]``
     - ``real_total[9]``
     - +104.4
     - 18
     - 7
     - 11
   * - 7
     - ``real_total[0]``
     - ``real_total[21]``
     - +85.0
     - 20
     - 4
     - 16

Power, drop and Vt
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - power at the workload, TT
     - 70.45 mW: SRAMs 60.86 mW, internal 34.79 mW, switching 3.82 mW, leakage 1.24 mW,
       clock 2.35 mW
   * - static drop, ``VDD`` and ``VSS``
     - 8.54 mV (1.22 %) at bank 7, 8.38 mV (1.20 %) at bank 5, with 3.4 mW per SRAM
   * - SLVT share
     - 5.85 % of cells (``make check-vt-mix``)
   * - placed cells, standard-cell area, final utilization
     - 38,011, 6,456.5 um2, 58.5 %
   * - clock latency and skew at SS
     - 279.3 ps mean, 36.4 ps; port registers within 15.5 ps of the mean (limit 41.7 ps)

DRC windows of release 1.0
--------------------------

The sign-off's DRC deck runs on 51 of the die's 252 windows, drawn by seed. On release 1.0's
layout (the build of run 010) ``signoff run signoff/dgr.toml --only drc --seed N`` was run for N
= 1 to 14, each with its own ``--out`` folder. Every run passed with 0 violations, and every
marker lay in the 14 rules that stock blocks break too. The runs do not list their windows by
position, so each window was identified from the shapes in the run's window GDS files, and
every marker of every run lies inside that run's windows.

.. list-table::
   :header-rows: 1

   * - draw
     - new windows
     - windows checked so far
   * - default
     - 51
     - 51
   * - seeds 1 to 5
     - 30, 23, 21, 13, 11
     - 149
   * - seeds 6 to 10
     - 4, 4, 5, 5, 3
     - 170
   * - seeds 11 to 14
     - 0, 0, 1, 0
     - 171

171 of the 252 windows were checked. Of the 81 never drawn, 20 lie wholly under an SRAM, whose
layout is a black box, 35 partly under one, and 26 are clear of the SRAMs, mostly at the east
edge and in the south-west corner, where little is wired. The draw favours windows with more
wiring, so further seeds would add few.
