Second base of the 1,200 MHz grade
==================================

Release 1.3's base of ``dgr_1200`` comes from the same RTL as run 020's 1.0 grade: change 1 in the
RTL and a clock gate of its own for each SRAM. The figures are from ``make GRADE=1200 signoff
RECORD=1`` in a clean checkout of commit ``6e198dc`` with an empty home folder, and from ``make
GRADE=1200 power-report`` and ``make GRADE=1200 reports`` on a working build of the same commit,
whose layout equals the clean one. The release 1.2 base is run 015 (commit ``4495379``), and its
power and SRAM reports were run with this commit's scripts on a clean build of ``b949517``.

::

   SIGNOFF PASS dgr_1200: 30 passed; not applicable: frozen, antenna, levels, record
   figures: power_mw=48.357 period_ns=0.8333 setup_slack_ns=0.029057 hold_slack_ns=0.01005
   spare_report: PASS, 1078 spares kept in place and size through 3_place, 4_cts, 5_route, 6_final, 6_eco
   lane_loops: PASS, every lane's accumulate loop closes at SS

Every project check and view check passed in the same run, as in run 020, and the abstract
equals release 1.0's byte for byte.

Against the 1.2 base
--------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 base (run 015)
     - second base
   * - power at the workload (sign-off, TT)
     - 70.5 mW
     - 48.4 mW (goal at most 56.4)
   * - setup slack (sign-off)
     - +36.0 ps
     - +29.1 ps
   * - hold slack SS / FF
     - +26.4 / +10.1 ps
     - +24.5 / +10.1 ps
   * - placed cells, hold cells
     - 39,146, 1,044
     - 38,953, 1,091
   * - worst lane loop
     - lane 7, +84.4 ps
     - lane 6, +95.4 ps
   * - static IR drop
     - 1.24 %
     - 0.81 %
   * - SLVT share of cells
     - 5.11 %
     - 4.96 %
   * - final utilization
     - 59.0 %
     - 59.0 %
   * - clock skew at SS (clock report)
     - 32.8 ps
     - 36.3 ps
   * - spare cells, share of cell area
     - 1,067, 1.91 %
     - 1,078, 2.02 %
   * - first global route overflow
     - 0, with the 23 um spare grid only
     - 0, also with 21 and 25 um spare grids (run 019)

The worst setup path is again the ``res_ready`` port into the result registers, now at +29.1 ps
against +36.0 ps in the 1.2 base. Its window is the 363 ps that the port budget leaves, less the
spread of the port's paths, so it moves with each placement of the result unit.

Power
-----

``make GRADE=1200 power-report`` gives 48.22 mW for the whole run, 0.3 % under sign-off's
48.36 mW (the release 1.2 base: 70.36 against 70.5). The grade's limits give each SRAM an
allowance of 3.4 mW. Power in mW, whole run and by phase, and the share of the run's 24,617
cycles:

.. list-table::
   :header-rows: 1

   * - kind
     - 1.2 base
     - second base
     - kernel load (59.9 %)
     - tile load (4.2 %)
     - compute (33.6 %)
     - waiting (2.4 %)
   * - SRAM clock pins
     - 29.05
     - 6.91
     - 0.06
     - 12.89
     - 18.88
     - 0.17
   * - SRAM allowance
     - 30.60
     - 30.60
     - 30.60
     - 30.60
     - 30.60
     - 30.60
   * - SRAM, other
     - 1.18
     - 1.18
     - 1.16
     - 1.41
     - 1.17
     - 1.16
   * - clock tree
     - 2.53
     - 2.52
     - 1.58
     - 1.66
     - 4.28
     - 2.24
   * - registers
     - 3.95
     - 3.94
     - 1.07
     - 1.44
     - 8.88
     - 2.21
   * - logic
     - 2.97
     - 2.99
     - 0.01
     - 1.33
     - 8.67
     - 0.05
   * - leakage
     - 0.08
     - 0.08
     - 0.07
     - 0.07
     - 0.07
     - 0.08
   * - total
     - 70.36
     - 48.22
     - 34.54
     - 49.39
     - 72.56
     - 36.51

The phases of the 1.2 base drew 63.6, 65.5, 82.7 and 65.5 mW. The gates take the SRAM clock pins
from 29.1 to 6.9 mW, and the rest of the block is unchanged at 9.5 mW. As in the 1.0 grade, no
other power was recovered: the goal is met with 8.0 mW to spare and no unit or kind outside the
SRAMs draws more than 4.4 mW.

SRAM clocks and pins
--------------------

Two tree stages above their registers' branch, the banks led by 37 to 45 ps at FF; each bank's gate
was moved a stage up behind a trim buffer (72 to 81 ps a stage up alone, 54 to 64 ps behind the
trim buffer), and the kernel memory's stayed at 47.9 ps. Routed leads at FF, mean and earliest
input register, ps (``make GRADE=1200 report-srams``):

.. list-table::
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
     - 28.6 / 18.9
     - 29.8 / 26.7
     - 26.3 / 14.0
     - 60.8 / 50.1
     - 34.3 / 26.4
     - 35.1 / 23.7
     - 65.5 / 58.5
     - 62.8 / 58.7
     - 58.6 / 52.2
   * - second base
     - 49.6 / 42.1
     - 48.3 / 42.5
     - 57.5 / 50.3
     - 56.8 / 49.2
     - 53.6 / 46.9
     - 52.6 / 46.4
     - 59.9 / 53.7
     - 62.7 / 56.1
     - 48.7 / 44.7

At SS the leads are 76.1 to 93.6 ps. Release 1.2's buffers had left banks 0, 1, 2, 4 and 5 with 26
to 35 ps at FF, which cost 7 hold cells at the SRAM inputs; the trimmed gates need none. Worst
slack over the nine SRAMs, routed (ps):

.. list-table::
   :header-rows: 1

   * - pins
     - 1.2 base, SS setup / hold
     - second base, SS
     - 1.2 base, FF setup / hold
     - second base, FF
   * - ``addr_in``
     - 180.8 / 111.0
     - 192.0 / 97.4
     - 450.4 / 26.3
     - 459.3 / 30.9
   * - ``ce_in``
     - 195.4 / 106.0
     - 246.3 / 112.1
     - 450.7 / 28.9
     - 470.6 / 34.3
   * - ``we_in``
     - 247.4 / 119.0
     - 300.5 / 95.4
     - 477.0 / 37.3
     - 497.4 / 26.5
   * - ``wd_in``
     - 407.5 / 82.6
     - 437.5 / 92.8
     - 567.0 / 20.0
     - 577.9 / 29.4
   * - read data into its registers
     - 473.5 / 59.1
     - 509.7 / 77.9
     - 523.1 / 110.5
     - 537.1 / 115.5
   * - gate enable (clock-gating check)
     - no gate
     - 192.5 / 244.0
     - no gate
     - 467.5 / 125.2

Hold cells by class at FF (``make GRADE=1200 report-hold-classes``):

.. list-table::
   :header-rows: 1

   * - class
     - 1.2 base
     - second base
   * - between clock gates
     - 278
     - 283
   * - SRAM inputs
     - 7
     - 0
   * - scan jumps between clock groups
     - 235
     - 248
   * - scan within a group, scan ports
     - 123
     - 108
   * - ports
     - 399
     - 449
   * - other
     - 2
     - 3
   * - total
     - 1,044
     - 1,091

Lane loops
----------

Slack of each lane's accumulate loop at SS (``make GRADE=1200 check-lane-loops``), ps:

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
   * - 1.2 base
     - 111.7
     - 120.3
     - 105.0
     - 114.3
     - 117.8
     - 116.9
     - 132.6
     - 84.4
   * - second base
     - 128.8
     - 126.4
     - 142.5
     - 138.0
     - 109.1
     - 134.0
     - 95.4
     - 112.1

First global route
------------------

The first global route left no overflow. Its tightest window is the channel between bank columns
2 and 3, the bright column left of centre, where the read buses fill M3, M5 and M7 to 96.8, 92.6
and 94.4 % (``5_route_corridor.rpt``, the figures of run 019). The band along the north edge is
the request field over the bank array.

.. figure:: ../doc/images/release_1_4/dgr_1200_first_route_congestion.png
   :width: 600

   The 1,200 MHz grade of release 1.3, first global route of the route stage (after the router's
   congestion passes, before the repair on global routes and detailed routing), 301 x 233 gcells.
   The route stage draws it and ``make GRADE=1200 doc-images`` copies it; the same picture, byte
   for byte, came from this run's clean build of commit ``6e198dc`` and from run 024's of
   ``28ecee7``. Each block of pixels is one gcell of 0.57 um; its colour is the share of the
   gcell's M2 to M7 tracks that the routing guides of the nets running through it take: blue for
   none, grey for a quarter, yellow for half and red for all. Guides that stay within one gcell
   to reach a pin are not counted, and tracks under blockages count as free, so the SRAMs read
   blue and the map reads lower than the usage of the route stage's corridor report.

Not checked
-----------

The power figures rest on the SRAM's typical-only view and are estimates. The hold-class report
times without parasitics. The hold cells on the ports grew by 50, the only class that grew by
more than a few cells; their count follows the port registers' places, which no change of this
release aimed at, and was not pursued.
