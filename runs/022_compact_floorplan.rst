Floorplan of the compact derivative
===================================

The compact derivative puts release 1.3's 1.0 grade into a core of 160.704 x 123.660 um
(62 % starting utilization) with the bases' macros, so the standard cells lose 14 % of their
free area. Each floorplan below was built from the same netlist (the frozen RTL's synthesis,
identical to release 1.3's) through placement, the clock tree and the first global route, with
the flow of commit ``c0f23d4`` and the settings named in the table, and judged by the setup slack
after placement and after the tree stage's repair, the first route's overflow, the corridor
report's tightest 4 x 4 gcell windows, and the cell area by field (``make report-fields``). The
runs took about three minutes each, two or three side by side, on six placement threads and four
for the later stages, as the flow pins them.

Plan by field
-------------

The 1.3 base's placed cells by unit set the plan. Most of the lane column's 4,021 um2 are lanes
(2,003), the result unit (706), the request field's east end (623) and the kernel unit (251). The
request band north of the array holds 751 um2 of request queue, point generator and scheduler,
and the band under the array two lanes and part of the crossbar (607 um2). The 1,442 um2 above
and below the kernel SRAM hold 74 um2.

.. list-table:: Free area and placed cells by field (``make report-fields`` on ``3_place.def``)
   :header-rows: 1

   * - field
     - 1.3 base, free / cells (um2)
     - compact, array centred (71 rows)
     - compact, array at 56 rows (chosen)
   * - request band
     - 1,987 / 961 (48 %)
     - 1,690 / 879 (52 %)
     - 2,061 / 1,072 (52 %)
   * - band under the array
     - 1,969 / 660 (34 %)
     - 1,672 / 740 (44 %)
     - 1,305 / 488 (37 %)
   * - bank channels
     - 1,701 / 699 (41 %)
     - 1,702 / 762 (45 %)
     - 1,701 / 718 (42 %)
   * - lane column
     - 7,867 / 4,021 (51 %)
     - 6,433 / 3,623 (56 %)
     - 6,433 / 3,601 (56 %)
   * - above the kernel SRAM
     - 722 / 8 (1 %)
     - 668 / 86 (13 %)
     - 668 / 134 (20 %)
   * - below the kernel SRAM
     - 721 / 66 (9 %)
     - 666 / 252 (38 %)
     - 666 / 328 (49 %)

Even with the array centred the placer spreads the lane column to 56 %, not the 62 % that the
plan feared, by moving about 340 um2 beside the kernel SRAM and into the band under the array.
The question was therefore where the first route runs short, not where the cells fit.

Attempts
--------

Rows are bank-array rows above the core edge, "overhang" how far the channel-mouth soft
blockages reach past each side of a channel, and "guided" the units held in a region during
global placement. Slacks are the flow's own at SS, in ps. The tightest window is over all
signal layers; those with two figures give the lane column and the request band.

.. list-table::
   :header-rows: 1

   * - trial
     - rows, overhang
     - guided, other settings
     - setup place / tree
     - first route overflow
     - tightest window
   * - c71
     - 71 (centred), 0
     - none
     - +65.1 / +55.6
     - 1 track, request band (67.3, 120.8)
     - 87.4 %, channel 2/3
   * - c60
     - 60, 0
     - none
     - +59.1 / +54.9
     - clean
     - 82.8 %, lane column
   * - c48
     - 48, 0
     - none
     - +54.5 / +32.8
     - 2 tracks, channel and request band
     - 
   * - r1
     - 60, 0
     - result queue above the kernel SRAM, register and kernel units below
     - +34.8 / +42.7
     - 224 tracks above the kernel SRAM
     - 
   * - r3
     - 60, 0
     - register and kernel units below
     - +47.5 / +48.7
     - 1 track, under bank 6's corner (62.1, 15.4)
     - 79.7 % / 86.7 %
   * - r5, r6
     - 60, 0
     - half or a quarter of the result queue above, units below
     - +61.7 / +37.2; +36.0 / +49.9
     - 1 and 2 tracks, request band
     - 
   * - p1, p2, p3
     - 60, 0
     - routability aim 85 %, density 0.58, or aim 85 % unguided
     - +39.3 / +52.1; +33.3 / +52.8; +52.3 / +54.5
     - 2, 1 and 1 tracks, under bank 6 and request band
     - 
   * - q1
     - 60, 3 um
     - none
     - +49.7 / +42.2
     - clean
     - 82.5 % / 81.6 %, 84.9 % under the array
   * - q2 (chosen)
     - 56, 3 um
     - register and kernel units below
     - +41.2 / +44.3
     - clean
     - 79.3 % / 85.8 %
   * - q3
     - 64, 3 um
     - register and kernel units below
     - +31.2 / +48.0
     - 1 track, request band (82.1, 115.7)
     - 
   * - s1
     - 56, 3 um
     - as q2, and lane 7 above the kernel SRAM
     - +39.9 / +48.0
     - 1 track, request band (51.3, 116.9)
     - 77.6 % / 82.5 %
   * - s2
     - 56, 3 um
     - as q2, and the result unit's output stage above
     - +32.4 / +39.7
     - clean, 99 um2 above the SRAM
     - 80.4 % / 85.2 %
   * - t1, t2
     - 56, 3 um
     - kernel SRAM at the north edge; at the south edge with the result unit above it
     - +17.7 / +31.7; +31.7 / +32.2
     - 2 and 1 tracks
     - 

Two hot spots recur. One lies under the south-east corner of bank 6, where the read buses turn out
of the channel between columns 2 and 3 into the band under the array, which is 6.3 um lower than
in the bases. Widening the mouth's soft blockage by 3 um on each side cleared it (q1, q2). The
other lies in the request band around x = 40 to 52 um, under the request pins. Lowering the array
gives that band its height back, but below 56 rows the band under the array fills instead (c48).
The result queue (471 um2 of registers on two 80-bit buses) above the kernel SRAM overflowed by 224
tracks, and each smaller unit tried there left a single hot spot in the request band or cost
setup, so only the register unit, its synchronisers and the kernel unit are guided, into the
field below the SRAM, over the register port. Neither position of the kernel SRAM at an edge
helped.

q2 is the flow's setting (``flow/compact.tcl``). Its routed layout (run 023) ends at +54.3 ps of
setup in sign-off, with 462 um2 of cells beside the kernel SRAM where the plan had about 1,000.

First global route, q2 against the 1.3 base
-------------------------------------------

.. list-table:: Used share of each layer in the tightest windows (``5_route_corridor.rpt``)
   :header-rows: 1

   * - window
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - all
   * - 1.3 base, request band (49.6, 123.1)
     - 91.7 %
     - 85.3 %
     - 92.2 %
     - 77.1 %
     - 91.0 %
     - 73.6 %
     - 85.7 %
   * - 1.3 base, lane column (100.3, 119.7)
     - 89.0 %
     - 84.1 %
     - 87.8 %
     - 83.3 %
     - 83.6 %
     - 70.0 %
     - 83.8 %
   * - compact, request band (60.4, 114.6)
     - 94.1 %
     - 86.5 %
     - 94.3 %
     - 75.5 %
     - 86.1 %
     - 72.9 %
     - 85.8 %
   * - compact, lane column (110.0, 103.7)
     - 91.1 %
     - 86.5 %
     - 83.9 %
     - 71.9 %
     - 78.5 %
     - 52.1 %
     - 79.3 %
   * - compact, channel between columns 2 and 3
     - 76.3 %
     - 74.3 %
     - 50.4 %
     - 63.9 %
     - 51.4 %
     - 63.2 %
     - 64.9 %

The base's windows come from its route stage run again on release 1.3's tree-stage database with
this commit's corridor report, which writes the same routed DEF. The compact's worst window is as
full as the base's, in the same field.

Not checked
-----------

The trials ran to the first global route only, apart from c60, q1 and q2, which were routed
(0 violations each; the flow's setup +52.9, +60.4 and +46.4 ps). Bank channels other than 12 um,
a split array and an array at the south edge were not tried, since the bases' arrangement routed
cleanly. The field report counts a cell in the field of its centre and leaves out taps and fill.
