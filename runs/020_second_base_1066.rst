Second base of the 1.0 grade
============================

Release 1.3's base of ``dgr`` comes from the RTL that holds change 1 (``ERROR[1]`` and ``ID``
32'h4447_5202) and gives each of the nine SRAMs its own clock gate, an ``ICGx4_ASAP7_75t_L``
enabled by the macro's access (see *Dunegrass-DGR specification*, sections Weight saturation flag
and SRAM clocks). The figures are from ``make signoff RECORD=1`` in a clean checkout of commit
``6e198dc`` with an empty home folder, and from ``make power-report`` and ``make reports`` on a
working build of the same commit, whose layout equals the clean one. The release 1.2 base is run
015 (commit ``4495379``, equal to run 017's clean build of ``cad9534``), and its power and SRAM
reports were run with this commit's scripts on a clean build of ``b949517``.

::

   SIGNOFF PASS dgr: 30 passed; not applicable: frozen, antenna, levels, record
   figures: power_mw=43.62 setup_slack_ns=0.057565 hold_slack_ns=0.009608 die_area_um2=22654
   spare_report: PASS, 1056 spares kept in place and size through 3_place, 4_cts, 5_route, 6_final, 6_eco
   lane_loops: PASS, every lane's accumulate loop closes at SS
   views_liberty: PASS, every port group at SS within 5 ps of the flat block

Every project check (scan shift through all eight chains, reset from X, utilization, Vt mix,
clocks, lane loops, spare report) and view check (Liberty, LEF, footprint, netlist equivalence,
SDC and their self-tests) passed in the same run. The abstract equals release 1.0's byte for byte.

Against the 1.2 base
--------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 base (run 015)
     - second base
   * - power at the workload (sign-off, TT)
     - 62.8 mW
     - 43.6 mW (goal at most 50.2)
   * - setup slack (sign-off)
     - +47.8 ps
     - +57.6 ps
   * - hold slack SS / FF
     - +24.0 / +9.8 ps
     - +18.9 / +9.6 ps
   * - placed cells, hold cells
     - 38,345, 991
     - 38,189, 751
   * - worst lane loop
     - lane 7, +83.6 ps
     - lane 7, +104.2 ps
   * - static IR drop
     - 1.10 %
     - 0.92 %
   * - SLVT share of cells
     - 1.18 %
     - 1.40 %
   * - final utilization
     - 58.8 %
     - 58.8 %
   * - clock skew at SS (clock report)
     - 41.6 ps
     - 42.7 ps
   * - spare cells, share of cell area
     - 1,089, 1.97 %
     - 1,056, 1.98 %
   * - first global route overflow
     - 0
     - 0, also with 21 and 25 um spare grids (run 019)

Hold slack reads +9.6 ps at FF against a repair margin of 10 ps, as in release 1.2.

Power
-----

``make power-report`` cuts the sign-off's workload simulation into its phases and gives 43.50 mW
for the whole run, 0.3 % under sign-off's 43.62 mW (the release 1.2 base: 62.72 against 62.8).
Power in mW, whole run and by phase, and the share of the run's 22,964 cycles:

.. list-table::
   :header-rows: 1

   * - kind
     - 1.2 base
     - second base
     - kernel load (57.1 %)
     - tile load (4.5 %)
     - compute (36.0 %)
     - waiting (2.5 %)
   * - SRAM clock pins
     - 25.82
     - 6.59
     - 0.06
     - 11.46
     - 16.78
     - 0.15
   * - SRAM allowance
     - 27.00
     - 27.00
     - 27.00
     - 27.00
     - 27.00
     - 27.00
   * - SRAM, other
     - 1.18
     - 1.18
     - 1.16
     - 1.38
     - 1.17
     - 1.16
   * - clock tree
     - 2.17
     - 2.18
     - 1.30
     - 1.37
     - 3.67
     - 1.80
   * - registers
     - 3.64
     - 3.65
     - 0.95
     - 1.28
     - 7.82
     - 1.91
   * - logic
     - 2.85
     - 2.86
     - 0.01
     - 1.13
     - 7.71
     - 0.05
   * - leakage
     - 0.06
     - 0.06
     - 0.05
     - 0.05
     - 0.05
     - 0.06
   * - total
     - 62.72
     - 43.50
     - 30.53
     - 43.67
     - 64.21
     - 32.12

The phases of the 1.2 base drew 56.3, 58.0, 73.1 and 57.9 mW. The gates take the SRAM clock pins
from 25.8 to 6.6 mW: in the kernel load and while waiting the banks' clocks stop, and the kernel
memory's clock runs only in its few accesses. The rest of the block draws 8.8 mW, of which the
clock tree and the registers are 5.8 mW, most of it in compute. No other power was recovered: the
goal is met with 6.6 mW to spare, and the report shows no single unit or kind outside the SRAMs
above 4 mW (the eight lanes together 4.0 mW, the clock tree 2.0 mW), so a further change would
trade timing for little.

SRAM clocks and pins
--------------------

The tree stage hung each gate two stages above its registers' branch. There the eight banks led
their input registers by only 29 to 44 ps at FF and the kernel memory by 46.6 ps, where release
1.2's buffers had led by 46 to 64 ps. Each bank's gate was therefore moved a stage up behind a
trim buffer (a stage up alone gave 64 to 82 ps, the trim buffer 47 to 63 ps; see *Dunegrass-DGR
specification*, section SRAM clocks). The routed leads (``make report-srams``, clock arrival at
the SRAM against the mean and the earliest of the registers that launch its inputs) are:

.. list-table:: Clock lead at FF, mean and earliest input register, ps
   :header-rows: 1

   * - SRAM
     - bank 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - kernel
   * - 1.2 base
     - 45.9 / 42.3
     - 46.5 / 40.4
     - 49.5 / 43.4
     - 48.3 / 43.8
     - 60.6 / 56.8
     - 61.2 / 54.8
     - 63.8 / 57.3
     - 61.6 / 53.3
     - 49.0 / 46.0
   * - second base
     - 46.6 / 43.2
     - 47.7 / 43.9
     - 51.1 / 46.4
     - 49.4 / 46.3
     - 52.6 / 49.2
     - 53.1 / 49.4
     - 59.7 / 54.9
     - 62.0 / 57.8
     - 45.7 / 41.1

At SS the leads are 73.6 to 93.9 ps. Worst slack over the nine SRAMs, routed (ps):

.. list-table::
   :header-rows: 1

   * - pins
     - 1.2 base, SS setup / hold
     - second base, SS
     - 1.2 base, FF setup / hold
     - second base, FF
   * - ``addr_in``
     - 248.0 / 98.9
     - 322.8 / 88.6
     - 511.6 / 25.2
     - 566.4 / 25.5
   * - ``ce_in``
     - 309.0 / 101.8
     - 260.0 / 101.6
     - 556.8 / 29.4
     - 530.8 / 32.1
   * - ``we_in``
     - 365.8 / 123.1
     - 323.8 / 111.8
     - 584.6 / 37.2
     - 560.1 / 34.1
   * - ``wd_in``
     - 556.1 / 104.0
     - 550.4 / 99.9
     - 687.5 / 31.3
     - 685.8 / 29.0
   * - read data into its registers
     - 641.3 / 67.9
     - 622.2 / 71.8
     - 654.2 / 110.7
     - 647.9 / 112.9
   * - gate enable (clock-gating check)
     - no gate
     - 206.6 / 239.6
     - no gate
     - 528.0 / 125.1

The kernel memory's write data come from the register port's clock and carry no hold check, as
in release 1.2. The gate enables keep over 200 ps of setup at SS.

Hold cells by class at FF (``make report-hold-classes``):

.. list-table::
   :header-rows: 1

   * - class
     - 1.2 base
     - second base
   * - between clock gates
     - 295
     - 38
   * - SRAM inputs
     - 0
     - 0
   * - scan jumps between clock groups
     - 244
     - 212
   * - scan within a group, scan ports
     - 73
     - 74
   * - ports
     - 379
     - 424
   * - other
     - 0
     - 3
   * - total
     - 991
     - 751

Lane loops
----------

Slack of each lane's accumulate loop at SS (``make check-lane-loops``), ps:

.. list-table::
   :header-rows: 1

   * - lane
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - release 1.0
     - 151.6
     - 155.5
     - 113.6
     - 148.6
     - 151.3
     - 143.7
     - 138.3
     - 137.9
   * - 1.2 base
     - 111.7
     - 124.9
     - 86.3
     - 130.4
     - 127.7
     - 111.2
     - 95.5
     - 83.6
   * - second base
     - 151.0
     - 127.4
     - 150.7
     - 141.5
     - 133.4
     - 109.2
     - 110.7
     - 104.2

The loops rise in every lane against the 1.2 base, with the spares in place, which fits run 018:
the loss that run 015 saw was the tree stage repair's answer to that placement, not a cost of the
spares.

Not checked
-----------

The power figures rest on the SRAM's typical-only view and are estimates. The hold-class report
times without parasitics, as before, so it classes the hold cells but gives no slack. The first
route was tried with other spare grids only to global routing (run 019).
