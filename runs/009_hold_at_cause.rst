Hold at its cause and the post-route repair
===========================================

Run 008 signed off with 3,070 hold cells (7.8 % of the placed cells) and +5.9 ps of hold at FF
on a bank 7 SRAM data input, although every repair aimed at 10 ps. This run takes the hold
cells apart by the paths that they serve, mends each class where it arises, correlates the
flow's wire estimate with extraction, and makes a repair on the extracted, routed block the
flow's last stage (``make eco``, ``flow/eco.tcl``, database ``6_eco``).

``make signoff RECORD=1`` on commit ``6a8a45c`` passed and renewed ``runs/signoff.csv``. The
project's checks and the hand-off view checks passed on the same build.

::

   SIGNOFF PASS dgr: 30 passed; not applicable: frozen, antenna, levels, record
   SCAN SHIFT PASS
   XCHECK PASS
   lane_loops: PASS, every lane's accumulate loop closes at SS
   views_liberty: PASS, every port group at SS within 5 ps of the flat block
   views_lef: PASS, the abstract matches the layout and the frozen die

Hold cells by class
-------------------

``make report-hold-classes`` follows each hold cell to the endpoint that it serves, and sorts
the endpoint by the start of its worst hold path and by the clock gate above each register.

.. list-table::
   :header-rows: 1

   * - class
     - run 008 cells (endpoints)
     - run 009 cells (endpoints)
     - cause and fix
   * - SRAM inputs
     - 607 (276)
     - 0
     - The SRAM asks 50 ps of hold and was clocked only 15 ps ahead of its registers at FF. Its
       clock buffer now hangs two tree stages above the branch of its nearest leaf, so it leads
       by about 50 ps. Its input setup slack is still 230 ps at SS.
   * - ports
     - 1,344 (392)
     - 428 (384)
     - The budgets give 0 ps of minimum input delay at the mean arrival, so each input register
       needs the hold time, 8 ps of uncertainty and the margin in its path. That is the
       specification's budget and stays. Hold repair may now use the delay cells
       (``HB1xp67`` to ``HB4xp67``), one of which replaces three or four ``BUFx2``.
   * - between clock gates
     - 720 (589)
     - 215 (168)
     - Short paths between registers behind different gates see up to 21 ps of skew at FF.
       Delay cells, and the end of padding above the margin, took most of the cells.
   * - scan jumps between clock groups
     - 296 (265)
     - 213 (213)
     - One cell on each jump of a chain from one clock group to another, where the next
       group's branch arrives later. The chains keep their order by clock group.
   * - scan within a group, scan ports
     - 89 (70)
     - 54 (47)
     - as above, within a branch
   * - other
     - 14 (12)
     - 0
     -

A later trial bounded the tree builder's skew at 15 ps in place of 30, to cut the skew between
gated and ungated branches at its source. The builder did not meet it (22.6 ps against 21.2 ps
at SS), latency rose by 31 ps, setup on extraction fell to +57.3 ps, and the hold cells rose to
940, with 150 between clock gates and 213 on scan jumps. The bound stays at 30 ps, and the
cells between clock gates and on scan jumps stand as a known weak point.

The router's hold repair also padded endpoints that already met the margin. In a first trial
of this run the post-route repair had two endpoints below 10 ps and added 1,278 cells. Its
option to pad only the endpoints that miss the margin is now set in the tool settings
(``tools/tools.mk``). The stages now add 730 cells after the tree, 152 on global routes and 28
in the post-route repair.

Estimate against extraction
---------------------------

``make report-correlation`` times every endpoint on the global-route estimate and on the
extraction of the same routed block, at SS and FF. Run 008 compared the platform's wire values
with the sign-off extraction. Run 009 compares the fitted values with the flow's own
extraction, which is now made by OpenROAD's extractor, as the sign-off's is. Figures are
extracted minus estimated slack, in ps (mean, spread as one standard deviation).

.. list-table::
   :header-rows: 1

   * - endpoints
     - run 008 setup SS
     - run 009 setup SS
     - run 008 hold FF
     - run 009 hold FF
   * - SRAM inputs (666, 602)
     - +14.7, 11.4
     - +4.0, 6.8
     - -7.3, 7.2
     - -3.5, 5.0
   * - port registers (545, 541)
     - +4.0, 5.3
     - +1.2, 5.5
     - -0.3, 4.5
     - +3.2, 3.7
   * - lane loops (1,024)
     - +6.2, 5.3
     - +2.7, 3.0
     - -1.2, 1.5
     - -0.1, 0.9
   * - other (about 15,300)
     - +5.8, 8.2
     - +2.6, 6.1
     - -0.4, 2.6
     - 0.0, 1.8

The platform's per-layer values came from other designs and read 15 % too much capacitance
here. ``flow/settings.tcl`` now holds values fitted net by net to run 008's routed block: each
layer's routed length against the extracted and the estimated capacitance and resistance, with
the platform's values scaled by the ratio of the two fits. The SRAM inputs still read 3 to 4 ps
of hold better on the estimate than after extraction. Their nets end on M4 pins at the macro's
edge, whose access the estimate prices higher than the router builds it.

The router's own extractor gave 9 % more wire capacitance than the sign-off's. A second trial
repaired on it and reached 10.05 ps, and sign-off read 8.9 ps on ``ld_data[217]``. The flow
now extracts ``6_final`` and ``6_eco`` with OpenROAD's extractor (``flow/extract.tcl``), so the
repair and sign-off see the same wires, and sign-off reads 10.0 ps. The port budgets are also
read again once the wires have values, at global route and in the repair, so their reference
register is the one that sign-off picks.

Post-route repair
-----------------

The repair reads the extraction of ``6_final``, repairs setup to 0 ps and hold to 10 ps at SS
and FF in both modes, legalizes the changed cells with the rest locked, and routes the changed
nets again. In this run it found worst hold at +4.9 ps and changed 31 cells (28 new hold
cells, 3 resized) and 62 nets. The detailed router ended with 0 violations.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 008 (``cd0da68``)
     - run 009 (``6a8a45c``)
   * - hold cells
     - 3,070
     - 910
   * - placed cells
     - 39,474
     - 37,194
   * - standard-cell area
     - 6,615 um2
     - 6,398 um2
   * - final utilization
     - 59.2 %
     - 58.2 %
   * - power at the workload, TT
     - 62.7 mW
     - 62.6 mW
   * - setup slack, func at SS
     - +59.3 ps
     - +80.5 ps
   * - hold slack at SS, func and shift
     - +17.6 ps
     - +25.7 ps
   * - hold slack at FF, func and shift
     - +5.9 ps
     - +10.0 ps
   * - shift setup at SS
     - +7.67 ns
     - +7.72 ns
   * - clock skew (sign-off)
     - 32.8 ps
     - 31.5 ps
   * - port-register spread at SS
     - 14.6 ps
     - 12.3 ps
   * - SLVT share
     - 2.30 %
     - 1.58 %
   * - IR drop
     - 1.09 %
     - 1.15 %

Each lane's accumulate loop at SS (``make check-lane-loops``), slack with its cells:

.. list-table::
   :header-rows: 1

   * - lane
     - run 008
     - run 009
   * - 0
     - +74.6 ps, 20 cells (5 SLVT)
     - +151.6 ps, 22 cells (13 SLVT)
   * - 1
     - +124.7 ps, 21 cells (0 SLVT)
     - +155.5 ps, 20 cells (2 SLVT)
   * - 2
     - +96.7 ps, 21 cells (0 SLVT)
     - +113.6 ps, 21 cells (1 SLVT)
   * - 3
     - +132.4 ps, 22 cells (9 SLVT)
     - +148.6 ps, 23 cells (14 SLVT)
   * - 4
     - +126.1 ps, 22 cells (12 SLVT)
     - +151.3 ps, 22 cells (14 SLVT)
   * - 5
     - +97.6 ps, 23 cells (10 SLVT)
     - +143.7 ps, 22 cells (13 SLVT)
   * - 6
     - +104.3 ps, 24 cells (12 SLVT)
     - +138.3 ps, 22 cells (10 SLVT)
   * - 7
     - +99.9 ps, 23 cells (11 SLVT)
     - +137.9 ps, 21 cells (12 SLVT)

Nothing was given away for the cells saved: setup, both hold corners, power and every lane's
loop improved or held. The setup gain comes from the repair at global route, which now sees
the right port budgets and wire values.

Worst paths
-----------

Worst setup path, ``func`` at SS (``make report-worst-paths``, extraction of ``6_eco``), a
lane's product register fed from its row register through the multiplier's adder chain::

   Startpoint: u_engine.g_lane[4].u_lane.real_rows[0]$_DFF_P_
   Endpoint: u_engine.g_lane[4].u_lane.real_product[23]$_DFF_P_
    296.4 ^ u_engine.g_lane[4].u_lane.real_rows[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    370.6 v u_engine.g_lane[4].u_lane.real_rows[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   1088.7 v u_engine.g_lane[4].u_lane.real_product[23]$_DFF_P_/D (SDFHx3_ASAP7_75t_L)
   1189.9 ^ u_engine.g_lane[4].u_lane.real_product[23]$_DFF_P_/CLK (SDFHx3_ASAP7_75t_L)
     80.5   slack (MET)

Worst hold path at FF, the same in ``func`` and ``shift`` (sign-off's ``timing/*/FF/hold.rpt``)::

   Startpoint: reg_wdata_q[6]$_DFF_P_ (clocked by cfg_clk)
   Endpoint: u_register_unit.kernel_write_data[38]$_DFF_P_ (clocked by cfg_clk)
   0.0101   slack (MET)

Ten worst endpoints by unit:

.. list-table::
   :header-rows: 1

   * - check
     - units
   * - setup, ``func`` at SS, +80.5 to +91.0 ps
     - lanes 9 (product registers of lanes 1, 2, 3, 4, 6 and 7), result unit 1
   * - hold, ``func`` at FF, +10.0 to +10.3 ps
     - engine 3 (lane request registers), point generator 3, scheduler 2, register unit 1,
       port registers 1

Not checked
-----------

The SRAM timing stays typical with a 10 % derate, so every SRAM figure is an estimate. The fit
of the wire values was made on run 008's layout and checked on run 009's, not on another
design. Hold within a chip that places 32 copies is not timed here.
