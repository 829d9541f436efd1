1,200 MHz grade: closure by class
=================================

The 1,200 MHz grade (``GRADE=1200``) is release 1.0's RTL, floorplan and flow at an 833.3 ps
core clock, with every port budget kept in picoseconds. These runs built it from synthesis to
the repaired routed block in ``build/dgr_1200``, read the worst path of each class at placement
and after routing (``make GRADE=1200 report-classes``), and changed the implementation where a
class showed its cause. The RTL is unchanged: the grade's synthesized netlist is release 1.0's
RTL synthesized against the new clock.

Synthesis against 833.3 ps gave 33,968 cells (release 1.0: 33,488), 5.3 % of them SLVT (2.8 %),
and a worst estimated slack of -82.2 ps, where release 1.0's estimate at 937.5 ps was -74.8 ps.
Both estimates carry 5 % of derate on top of the constraints', and the layout's repair closes
them.

First build
-----------

The first build placed the pins for its own netlist and left placement unguided. Its worst
paths at placement, ideal clocks and estimated wires, at SS::

   lane_products      worst    51.1 ps,   407 endpoints,    0 failing
   accumulate_loops   worst    95.9 ps,  1012 endpoints,    0 failing
   result_port        worst   158.7 ps,    81 endpoints,    0 failing
   result_ready       worst    21.7 ps,    87 endpoints,    0 failing
   weight_broadcast   worst    97.4 ps,   956 endpoints,    0 failing
   crossbar_to_lanes  worst   116.1 ps,   959 endpoints,    0 failing
   request_port       worst   241.0 ps,   119 endpoints,    0 failing
   load_port          worst   198.5 ps,   258 endpoints,    0 failing
   register_crossing  worst   597.4 ps,   146 endpoints,    0 failing
   scan_ports         worst    61.3 ps,    16 endpoints,    0 failing

No class failed at placement. The lane product and accumulate paths are carry chains of nine to
twenty full adders, so they are set by logic depth, and the repair after the tree swaps their
cells to SLVT and sizes them. The result-ready path is the port budget's: 470 ps of the 833.3 ps
stand outside the block, and the result registers behind their clock gate are clocked before
the mean arrival from which the budget counts. The sign-off command's timing,
power, IR and clock checks on this build passed: setup +31.7 ps (``res_ready`` to
``u_engine.u_result.res_data[44]``), hold +9.7 ps at FF, 70.1 mW at the workload, 899 hold
cells.

Pins and lane regions
---------------------

The grade must take release 1.0's place in the chip, and the first build's abstract differed
from release 1.0's in 512 pin shapes. The floorplan now copies every signal pin, layer and
shape, from ``views/dgr.lef`` (``flow/grade_1200.tcl``), and the grade's LEF equals release
1.0's byte for byte.

Placed freely with those pins, the lanes lay as scattered as in release 1.0. Lane 2 spread
73 x 50 um over the channel between the bank columns and the south edge, lane 0 sat 67 um from
the weight unit, and lanes 1, 4 and 7 were strung out 37 to 60 um tall. Each lane therefore
gets a region of its own for global placement. The lanes stand in two columns of
four between the bank columns and the kernel SRAM, each region sized for 50 % of its cells, with
a 4 um strip for the weight unit down the middle, so every lane borders the weight unit. A
lane's crossbar output register is placed with the lane, because it drives that lane alone,
and the rest of the crossbar is left free between the banks and the lanes. The regions are
released after global placement, since the legalizer keeps other cells out of a region and the
tree's buffers would then stand outside the lanes.

Both builds below have release 1.0's pins. Worst slack in ps, and the mean and longest wire of
the class's worst paths in um, at SS:

.. list-table::
   :header-rows: 1

   * - class
     - placed, free
     - placed, regions
     - routed, free
     - routed, regions
   * - lane products
     - 41.2 (24 / 72)
     - 32.4 (26 / 50)
     - 31.4 (24 / 73)
     - 58.0 (26 / 50)
   * - accumulate loops
     - 76.9 (26 / 116)
     - 65.1 (20 / 78)
     - 80.8 (27 / 107)
     - 84.4 (21 / 78)
   * - result port
     - 95.0 (40 / 57)
     - 185.9 (21 / 52)
     - 98.7 (40 / 57)
     - 118.4 (21 / 52)
   * - result ready
     - 3.5 (56 / 66)
     - 16.7 (54 / 178)
     - 38.9 (58 / 67)
     - 43.7 (58 / 178)
   * - SRAM read
     - 454.0 (19 / 56)
     - 442.6 (46 / 121)
     - 507.1 (19 / 56)
     - 515.0 (46 / 121)
   * - bank to crossbar
     - 466.4 (96 / 129)
     - 348.1 (185 / 237)
     - 433.6 (84 / 126)
     - 340.1 (149 / 229)
   * - weight broadcast
     - 85.9 (27 / 80)
     - 41.8 (56 / 112)
     - 72.4 (28 / 84)
     - 50.2 (45 / 96)
   * - crossbar to lanes
     - 104.9 (47 / 86)
     - 151.7 (23 / 47)
     - 103.7 (47 / 88)
     - 131.5 (23 / 47)
   * - request port
     - 248.2
     - 206.3
     - 182.0
     - 138.4
   * - register crossing
     - 601.1
     - 573.4
     - 621.4
     - 560.7
   * - scan ports
     - 92.9
     - 100.5
     - 78.6
     - 71.1

The regions halve the crossbar's wire into the lanes (mean 47 to 23 um, longest 88 to 47 um)
and shorten the lanes' own paths, and the lane product class gains 27 ps after routing. The
weight broadcast lengthens (mean 28 to 45 um), because the copy registers stay in the weight
unit's strip while their lanes stand up to 55 um away, and it loses 22 ps, keeping 50 ps. The
worst routed path moves from a lane product (+31.4 ps) to the result-ready port (+43.7 ps).

.. list-table::
   :header-rows: 1

   * - figure
     - first build
     - release 1.0 pins, free
     - release 1.0 pins, regions
   * - placed cells (routed)
     - 37,705
     - 38,118
     - 38,011
   * - SLVT share
     - 5.16 %
     - 5.60 %
     - 5.85 %
   * - hold cells (``report-hold-classes``)
     - 899
     - 1,220
     - 826
   * - power at the workload, TT
     - 70.14 mW
     - 70.11 mW
     - 70.45 mW
   * - overflow of the first global route
     - 14,408 tracks
     - 12,811 tracks
     - 30,996 tracks
   * - routed DRC violations
     - 0
     - 0
     - 0

The regions pack each lane at about 50 %, so the first global route overflows more inside
the field, and the router's later passes clear it. Hold cells fell by 394, most of them between
clock gates (384 to 156), because each lane's gated branches now stand together.

Trials that were dropped
------------------------

- Regions kept through legalization (lanes at 55 %, copy registers in the lanes): the legalizer
  kept the tree's buffers out of the regions, clock skew rose from 25 to 108 ps, and setup fell
  to +11 ps after the tree.
- Copy registers in the lanes, regions released: the weight unit's gated branch then spread
  over the whole field, its registers were clocked 57 ps after their lanes, and the weight
  broadcast kept only +37.4 ps routed.
- Two buffers ahead of the result clock gate, to clock the result registers later: they moved
  to 66.7 ps after the mean, beyond the 41.7 ps that port registers may stand from it, and hold
  repair added two buffers to the ``res_ready`` paths, whose minimum input delay is 0. The
  worst result-ready path kept +30.5 ps, and the block's worst setup fell to +14.9 ps. The setup window of that port is the budget less
  the spread between its shortest and longest paths, which a clock offset cannot widen.

The Vt mix was left to the repair. After it, the lane loops run 11 to 16 of their 18 to 20
cells in SLVT, and 5.85 % of all cells are SLVT, against the 35 % allowed.

Sign-off of the build
---------------------

``make GRADE=1200 signoff`` on the build of commit ``253f2ce`` (with the views of commit
``039b69f``) passed 30 checks. The record check failed, because ``runs/signoff.csv`` had no row
for ``dgr_1200`` yet. The project's checks and the view checks of the same build passed, the
footprint check among them (``lef_footprint: PASS, 568 pins and the outline equal the
reference``). Its release run was ``012_release_1_1.rst``.

::

   setup/func/SS : 0.032911 ns (at least 0), res_ready to u_engine.u_result.res_data[73]$_SDFFE_PP0P_/D
   hold/func/FF : 0.00965 ns (at least 0), reg_wdata[3] to reg_wdata_q[3]$_DFF_P_/D
   drop/VDD : 1.2197 % (at most 3), 8.54 mV at u_engine.g_bank[7].u_bank.u_memory.u_memory (83.6, 44.688)
   total : 70.45 mW on the run test=workload, mode func, corner TT
   port_skew/func/SS/clk : 0.015522 ns (at most 0.041665)

This layout's first global route left one track of overflow, which the router cleared only in
its later passes. Run 013 (``013_1200_route_overflow.rst``) takes the crossbar registers out of
the lane regions, so that the first route ends clean, and its layout replaces this one.
