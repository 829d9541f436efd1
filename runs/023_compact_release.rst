Compact derivative, release 1.4
===============================

``dgr_compact`` is release 1.3's 1.0 grade in a core of 160.704 x 123.660 um (62 % starting
utilization) with the floorplan of run 022. The figures are from
``make GRADE=compact signoff RECORD=1`` in a clean checkout of commit ``d82a1b3`` with an empty
home folder, and from ``make GRADE=compact power-report`` and ``make GRADE=compact reports`` on a
working build of the same flow, whose routed DEF equals the clean one. The 1.0 grade's figures
are release 1.3's (run 020), and its field, wire and corridor reports were run on release 1.3's
build with this commit's scripts.

::

   SIGNOFF PASS dgr_compact: 30 passed; not applicable: frozen, antenna, levels, record
   figures: power_mw=43.524 setup_slack_ns=0.054293 hold_slack_ns=0.010119 die_area_um2=20492
   spare_report: PASS, 968 spares kept in place and size through 3_place, 4_cts, 5_route, 6_final, 6_eco
   lane_loops: PASS, every lane's accumulate loop closes at SS
   utilization: PASS, 62.44 % at the start, target 62 +- 1 %
   lef_footprint: PASS, 568 pins and the outline equal the reference

Every project check (scan shift through all eight chains, reset from X, utilization, Vt mix,
clocks, lane loops, spare report) and view check (Liberty, LEF, footprint, netlist equivalence,
SDC and their self-tests) passed in the same run, and the floorplan check passed against the
derivative's own core, die goal and array row. The run also wrote the ``dgr_compact`` row of
``runs/signoff.csv``. ``.ci/run`` on a clean clone of the same commit with an empty home folder
passed in 12 min 47 s, with the derivative taken through placement and early sign-off.

Against the 1.0 grade
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 grade, release 1.3
     - compact derivative
   * - die, core (um)
     - 171.234 x 132.300, 169.074 x 130.140
     - 162.864 x 125.820, 160.704 x 123.660
   * - die area (sign-off)
     - 22,654 um2
     - 20,492 um2 (goal at most 20,492)
   * - utilization at the floorplan, final
     - 56.42 %, 58.8 %
     - 62.44 %, 65.0 %
   * - placed cells, cell area
     - 38,189, 6,529 um2
     - 38,095, 6,502 um2
   * - setup slack SS (``func``)
     - +57.6 ps
     - +54.3 ps
   * - hold slack SS / FF
     - +18.9 / +9.6 ps
     - +21.6 / +10.1 ps
   * - clock skew SS / FF, port registers' farthest from the mean
     - 42.7 / 35.2 ps, 12.2 ps
     - 29.9 / 23.4 ps, 13.4 ps (limit 46.9)
   * - clock insertion, mean at SS
     - 293 ps
     - 297 ps
   * - first global route
     - clean, tightest window 85.7 % (request band)
     - clean, tightest window 85.8 % (request band)
   * - routed wire, vias
     - 279,386 um, 400,969
     - 291,066 um, 408,080
   * - wire capacitance
     - 42.7 pF
     - 44.9 pF
   * - static IR drop
     - 0.92 %
     - 0.85 %
   * - SLVT share of cells
     - 1.40 %
     - 1.52 %
   * - spare cells, share of cell area
     - 1,056, 1.98 %
     - 968, 1.76 %
   * - SRAM clock lead over the mean of its input registers at FF
     - 45.7 to 62.0 ps
     - 43.2 to 50.7 ps
   * - worst SRAM pin at FF: address setup / hold, read hold
     - 566.4 / 25.5 ps, 112.9 ps
     - 501.6 / 27.1 ps, 120.9 ps
   * - SRAM gate enable setup at SS, hold at FF
     - 206.6 ps, 125.1 ps
     - 145.9 ps, 123.7 ps
   * - hold cells
     - 751
     - 737
   * - power at the workload (sign-off, TT)
     - 43.6 mW
     - 43.5 mW (goal at most 44.0)

The derivative meets every bar of the 1.0 grade. It keeps 3 ps less setup. Its worst endpoint is
the result unit's output register ``res_data[67]`` (+54.3 ps), and lane 7's accumulator follows at
+56.4 ps, where the 1.0 grade's worst was lane 6's accumulator (+57.6 ps). The clock skew is
13 ps lower at SS.

Density by field
----------------

.. list-table:: Cells by field, routed (``make report-fields`` on ``6_eco.def``, fill and taps left out)
   :header-rows: 1

   * - field
     - 1.0 grade, free / cells (um2)
     - compact, free / cells (um2)
   * - request band
     - 1,987 / 999 (50 %)
     - 2,061 / 1,136 (55 %)
   * - band under the array
     - 1,969 / 667 (34 %)
     - 1,305 / 495 (38 %)
   * - bank channels
     - 1,701 / 702 (41 %)
     - 1,701 / 749 (44 %)
   * - lane column
     - 7,867 / 4,096 (52 %)
     - 6,433 / 3,643 (57 %)
   * - above the kernel SRAM
     - 722 / 3 (0 %)
     - 668 / 137 (20 %)
   * - below the kernel SRAM
     - 721 / 62 (9 %)
     - 666 / 343 (52 %)
   * - whole core
     - 14,965 / 6,529 (44 %)
     - 12,835 / 6,502 (51 %)

Wire by net class
-----------------

.. list-table:: Routed wire by net class (``make report-wires``), um
   :header-rows: 1

   * - class
     - 1.0 grade
     - compact
   * - bank read buses
     - 22,387
     - 20,533
   * - crossbar selects, crossbar to lanes
     - 7,700, 26,820
     - 7,452, 24,749
   * - weight broadcast
     - 10,796
     - 10,780
   * - lanes
     - 40,956
     - 47,712
   * - requests and scheduler
     - 47,917
     - 53,228
   * - load stream
     - 30,845
     - 31,775
   * - bank addresses, bank units
     - 9,476, 9,604
     - 11,498, 7,145
   * - clock, scan
     - 22,208, 12,011
     - 22,840, 11,925
   * - all
     - 279,811
     - 291,510

The classes are the corridor report's, by the units at each net's ends, so a lane's internal
nets fed from its crossbar register count as crossbar to lanes. The read buses, crossbar and
weight broadcast are shorter, as planned. The lanes' nets are 16 % longer and the request
field's 11 %. Two lanes lie in the 15 um band under the array and stretch along it, as the
placement picture shows, and the lane column is denser. The total is 4.2 % longer, and the wire
capacitance 5.3 % higher.

First global route
------------------

Both first global routes are clean. Their tightest windows lie in the request band along the
north edge, 85.7 % full over all layers in the 1.0 grade and 85.8 % in the derivative
(``5_route_corridor.rpt``); the derivative's band shows a few orange gcells there. The tightest
window in the lane column is 83.8 % full in the 1.0 grade and 79.3 % in the derivative
(``runs/022_compact_floorplan.rst``).

.. figure:: ../doc/images/release_1_4/dgr_first_route_congestion.png
   :width: 600

   The 1.0 grade of release 1.3, first global route of the route stage (after the router's
   congestion passes, before the repair on global routes and detailed routing), 301 x 233 gcells.
   The route stage draws it and ``make doc-images`` copies it; the same picture, byte for byte,
   came from the clean builds of commits ``6e198dc`` (run 020), ``d82a1b3`` (this run) and
   ``28ecee7`` (run 024). Each block of pixels is one gcell of 0.57 um; its colour is the share
   of the gcell's M2 to M7 tracks that the routing guides of the nets running through it take:
   blue for none, grey for a quarter, yellow for half and red for all. Guides that stay within
   one gcell to reach a pin are not counted, and tracks under blockages count as free, so the
   SRAMs read blue and the map reads lower than the usage of the route stage's corridor report.

.. figure:: ../doc/images/release_1_4/dgr_compact_first_route_congestion.png
   :width: 600

   The compact derivative, first global route of the route stage, 286 x 221 gcells, copied by
   ``make GRADE=compact doc-images``; the same picture came from this run's clean build of commit
   ``d82a1b3``, from run 022's trial q2 and from run 024's build of ``28ecee7``. Colours as
   above.

Lane loops
----------

.. list-table:: Accumulate loop slack at SS by lane (``make checks``), ps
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
   * - 1.0 grade
     - 151.0
     - 127.4
     - 150.7
     - 141.5
     - 133.4
     - 109.2
     - 110.7
     - 104.2
   * - compact
     - 140.3
     - 126.7
     - 146.9
     - 136.0
     - 98.8
     - 110.6
     - 118.3
     - 77.1

Lane 7 loses 27 ps and lane 4 35 ps. Run 018 showed that the loops move by tens of ps with any change of the tree stage's input,
so the table is a measurement and not a trend.

Power
-----

.. list-table:: Power at the workload, TT, mW (``make power-report``)
   :header-rows: 1

   * - 
     - kernel load
     - tile load
     - compute
     - waiting
     - whole run
   * - 1.0 grade
     - 30.5
     - 43.7
     - 64.2
     - 32.1
     - 43.5
   * - compact
     - 30.5
     - 43.7
     - 64.0
     - 32.1
     - 43.4

By kind over the whole run the derivative spends 6.59 mW in the SRAM clock pins (1.0 grade
6.59), 2.15 in the clock tree (2.18), 3.64 in registers (3.65), 2.80 in logic (2.86) and 0.06 in
leakage, besides the SRAMs' allowance of 27.0 mW. The longer wire did not raise the power
measurably: every kind is within 0.06 mW of the 1.0 grade's, and sign-off reads 43.52 mW against
43.62 mW.

Hold cells by class
-------------------

.. list-table:: Hold cells by class at FF (``make report-hold-classes``)
   :header-rows: 1

   * - class
     - 1.0 grade, 1.2 base
     - 1.0 grade, 1.3
     - 1,200 MHz, 1.2 base
     - 1,200 MHz, 1.3
     - compact
   * - between clock gates
     - 295
     - 38
     - 278
     - 283
     - 114
   * - scan jumps between clock groups
     - 244
     - 212
     - 
     - 
     - 184
   * - scan within a group, scan ports
     - 73
     - 74
     - 
     - 
     - 71
   * - ports (``ld_data``, ``req_data``, other)
     - 379 (242, 117, 20)
     - 424 (287, 120, 17)
     - 399 (257, 117, 25)
     - 449 (309, 118, 22)
     - 367 (221, 129, 17)
   * - all
     - 991
     - 751
     - 1,044
     - 1,091
     - 737

The classes were traced cell by cell on the routed layouts (each hold cell to its endpoint, the
worst min path's launch and capture registers, their clock gates, the clock buffers that both
share and the clock reconvergence credit that sign-off gives back), and the trace reproduces
every count above. Nothing was rebuilt for it.

Between clock gates the nominal skew between the gate groups hardly moved in any layout. What
moved is which registers share the first clock buffers. A hold check takes launch early and
capture late, about 25 ps apart at FF, and gives back only the shared part of the two clock
paths. These paths are register-to-register buses with 37 to 50 ps of data delay, so they need a
cell only where the two clock paths part near the root, with about 7 ps of credit. In release
1.2 the root and trunk buffers fed 11 branches (1.0 grade) or 9 (1,200 MHz) directly, and 283
and 267 of the cells sat on pairs that share only those two buffers. In release 1.3 the trunk
feeds 3 regional branches (1.0 grade) or 5 (1,200 MHz), one stage deeper. With 3 branches nearly
every communicating pair of gates shares four buffers (the request queue's credit rose from 7.5
to 16.2 ps, and its 76 cells went), while the 5-way split leaves the scheduler stage to pass gate
bus (91 cells), lane 6's total to hold bus (57) and four of the result tag gates (63) across
branches. The derivative has the same 3-way top, but lane 6's total and hold gates landed on
different branches (40 cells, 6.2 ps of credit), and the scheduler stage to pass gate bus, whose
136 endpoints sit in a narrow band of slack, lost about 2 ps and took 66 cells instead of 21.
Why the tree builder split 3 or 5 ways in release 1.3 where release 1.2 split 9 or 11 ways was
not isolated: its command and options are unchanged, and both the placement (the padded
crossbar selects and the 90 % routability aim of run 019) and the netlist changed. That needs
rebuilds of the tree stage.

At the ports every change is on the load stream. The constraints are the same (minimum input
delay 0 from the register nearest the mean arrival of all registers), and port paths get no
credit, so a port register's need is its late arrival against that reference. In release 1.3's
1.0 grade the branch that holds all 256 ``ld_data_q`` runs 10 ps after the mean, and the lane
branch 11.4 ps before it, so the load registers moved about 8 ps later against the reference,
took HB3 cells where release 1.2 used HB2, and 30 of them a second cell (242 to 287 cells). The
1,200 MHz grade's rise (257 to 309) is no larger need: the delay per load path stayed at 29 to
30 ps, but the tree stage used fewer of the largest delay cells and the route stage added 99
second cells. In the derivative the load registers run 6.6 ps before the mean on average, so
221 cells of smaller delay serve them.

Bases unchanged
---------------

Both bases were built from the same clean checkout of ``d82a1b3``. Their final DEF and GDS equal
release 1.3's build (the clean checkout of ``6e198dc`` of runs 020 and 021) byte for byte:

::

   sha256 of 6_eco.def and 6_eco.gds         release 1.3 (6e198dc)   this commit (d82a1b3)
   1.0 grade      build/layout                51856e12... 03358068... 51856e12... 03358068...
   1,200 MHz      build/dgr_1200/layout       50f7afb4... b0c96602... 50f7afb4... b0c96602...

The full checksums are 51856e1275aa07e07cf55db7262b4b082eb91afd5af9d4bb20a77efbbf76215f and
0335806846451ada8bc5e3bb8e55791cd9d4b9bbaa944353fd6bbd113733db29 for the 1.0 grade, and
50f7afb451e8c8f0328589c64875bcbe65d0ad235c602829ed8fc3250a6645aa and
b0c96602cf2545affe061f8495bf151870b028a1b8089bd25029028de45ebaed for the 1,200 MHz grade. The
same checkout then ran both bases' whole sign-offs, one after the other:

::

   SIGNOFF PASS dgr: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS dgr_1200: 31 passed; not applicable: frozen, antenna, levels

Every project check and view check of both bases passed in the same runs, the footprint checks
against release 1.0's abstract, and each figures line equals release 1.3's to the digit.

Not checked
-----------

The clock tree's top split was not traced to its cause, as said above. The derivative's power
report and hold classes come from the working build, whose routed DEF equals the clean one.
The pins of the derivative were checked against the layout and its own abstract, not against a
top that uses them.
