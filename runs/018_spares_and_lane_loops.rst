Spare clusters and the lane loops
=================================

Release 1.2's spares lowered every lane loop of the 1.0 grade by 18 to 54 ps in run 015, which
blamed the spread of the repair. A loss in all eight lanes could instead mean that the 2 x 2
clusters that ``flow/spares.tcl`` puts into the dense lane tiles push lane cells apart. This run
tests that on the second base (commit ``ff5c4c3``) in both grades. ``make SPARES=0`` builds the
same netlist without the spare stage into ``build/no_spares/`` (``build/dgr_1200/no_spares/`` for
the 1,200 MHz grade), and ``make report-lanes`` measures each lane and its accumulate loop.

The lanes are placed where they were
------------------------------------

Spares go in after global placement, so both layouts start from the same global placement and
differ only by what legalization does around the clusters. The lane cells keep their places. Of
the roughly 370 cells of each lane's accumulate loop (the two accumulators and the logic between
their outputs and inputs), 11 to 65 moved by more than 0.1 um. The mean move was 0.01 to 0.05 um
and the largest 0.85 um. The 1.0 grade at placement (``make report-lanes``, um and um2):

.. list-table::
   :header-rows: 1

   * - lane
     - centre, spares
     - centre, none
     - middle 90 % area, spares / none
     - loop spread, spares / none
     - loop wire, spares / none
     - spares in the lane's middle box
   * - 0
     - 59.8, 19.1
     - 59.8, 19.1
     - 2,560 / 2,554
     - 4.16 / 4.16
     - 546 / 542
     - 187
   * - 1
     - 141.0, 36.2
     - 141.0, 36.2
     - 548 / 548
     - 5.05 / 5.06
     - 502 / 503
     - 53
   * - 2
     - 121.4, 22.3
     - 121.4, 22.3
     - 438 / 437
     - 5.04 / 5.04
     - 552 / 552
     - 26
   * - 3
     - 104.9, 16.4
     - 104.9, 16.4
     - 472 / 472
     - 6.67 / 6.67
     - 546 / 547
     - 33
   * - 4
     - 137.5, 15.2
     - 137.4, 15.2
     - 485 / 486
     - 3.48 / 3.48
     - 572 / 571
     - 36
   * - 5
     - 81.4, 12.6
     - 81.4, 12.6
     - 1,106 / 1,106
     - 5.89 / 5.88
     - 584 / 583
     - 77
   * - 6
     - 79.7, 63.2
     - 79.7, 63.2
     - 1,247 / 1,246
     - 4.22 / 4.22
     - 584 / 583
     - 72
   * - 7
     - 108.9, 57.3
     - 108.9, 57.3
     - 538 / 538
     - 5.04 / 5.03
     - 545 / 544
     - 66

Loop spread is the mean distance of a loop's cells from their centre, and loop wire the
half-perimeter length of the nets inside the loop. The routed layouts read the same (mean loop
spread 4.95 against 4.94 um, loop wire 556 against 553 um), and so does the 1,200 MHz grade, whose
lanes keep their regions (loop spread 8.42 um and loop wire 585 against 584 um at placement).
Pictures of the routed layouts by unit (``scripts/unit_image.py``) show the same lanes with and
without the spare squares.

Where the loops part
--------------------

Timed with placement estimates, the eight loops of the two 1.0 layouts stay within 3.6 ps of each
other at placement and within 5 ps once the clock tree is built. They part in the tree stage's
setup repair, which sizes every cell for slack and area and rebuilds some logic. In the layout
with spares it made 895 Vt swaps, and without them 1,552. Lane 2 went from 62 to 130 ps with
spares and from 67 to 142 ps without. Each loop sits under one clock gate, and its skew after
reconvergence pessimism is 0 to -6.6 ps in both layouts, so the change is all in the cells of the
path.

The flow itself is repeatable: the tree stage on 2, 3 or 4 threads gave the same routed layout to
the last cell. Its repair gives a different answer for any change of its input, however small,
and it moves all lanes together. Two runs test this with a change that cannot move a lane cell:
the layout without spares with the parasitics estimated once more between the tree stage's
repairs, and the layout with spares less one cluster in the request field, more than 50 um from
every lane cell. A third run leaves out the dense clusters and keeps one cluster a tile (0.88 % of
the cell area). The table gives lane-loop slack at SS on the extracted routed layout (``make
check-lane-loops``) and the worst setup and hold of the post-route repair over both modes at SS
and FF, in ps:

.. list-table::
   :header-rows: 1

   * - run
     - lanes 0 to 7
     - mean, worst
     - setup
     - hold
     - spare cells
     - first route overflow
   * - 1.0, spares
     - 158.6, 150.6, 108.0, 160.3, 105.2, 87.0, 110.5, 109.3
     - 123.7, 87.0
     - +54.6
     - +10.1
     - 1,056
     - 0
   * - 1.0, no spares
     - 169.0, 132.7, 136.7, 161.0, 138.6, 117.9, 122.7, 127.0
     - 138.2, 117.9
     - +59.1
     - +10.1
     - 0
     - 1
   * - 1.0, no spares, parasitics estimated again
     - 137.2, 130.4, 153.1, 99.6, 77.3, 65.0, 116.9, 115.0
     - 111.8, 65.0
     - +49.0
     - +10.2
     - 0
     - 0
   * - 1.0, spares less one far cluster
     - 171.4, 149.1, 113.4, 147.4, 116.9, 94.0, 140.5, 106.1
     - 129.8, 94.0
     - +49.2
     - +10.1
     - 1,045
     - 0
   * - 1.0, no dense clusters
     - 160.4, 117.9, 143.5, 151.4, 81.3, 116.5, 100.1, 119.3
     - 123.8, 81.3
     - +50.8
     - +10.1
     - 462
     - 2
   * - 1,200 MHz, spares
     - 102.7, 134.1, 110.0, 120.1, 130.7, 118.4, 115.8, 124.4
     - 119.5, 102.7
     - +25.8
     - +10.0
     - 1,045
     - 0
   * - 1,200 MHz, no spares
     - 132.0, 136.8, 128.5, 134.9, 126.1, 118.1, 143.3, 134.5
     - 131.8, 118.1
     - +29.8
     - +10.1
     - 0
     - 1
   * - 1,200 MHz, spares less one far cluster
     - 135.6, 125.3, 139.1, 115.7, 122.4, 129.4, 136.2, 136.0
     - 130.0, 115.7
     - +25.0
     - +10.1
     - 1,034
     - 1

Estimating the parasitics once more lowered seven of the eight lanes, by up to 61 ps and by 26 ps
on average, more than the spares cost in either grade. Removing the far cluster raised the 1,200
MHz grade's mean by 10.5 ps and its worst lane by 13 ps, to within 2.4 ps of the layout without
spares. Over the five 1.0 layouts, the three with spares average 125.8 ps over all lanes and the
two without 125.0 ps, and the same lane ranges over 21 to 61 ps between layouts. Leaving out the
dense clusters changed nothing that the spread does not cover.

The 2 x 2 clusters do not push the lane cells apart, and the loss in run 015 is the spread of the
tree stage's repair, not of the post-route repair. ``flow/spares.tcl`` stays as it is. The runs
without spares in both grades, the 1.0 grade without dense clusters and the 1,200 MHz grade less
one far cluster left 1 or 2 tracks of overflow in the first global route, so the spares are not
what fills the routing either. As run
013 found, whether the first route ends clean is close to chance in both grades.

Not checked
-----------

No sign-off was run. Every layout was placed with ``LAYOUT_THREADS=4``. Setup and hold are the
post-route repair's own figures on its extraction, and lane loops come from the project's check on the extracted layout. The layouts whose first global
route overflowed were routed on past the stop for this comparison only, outside the flow, and the
runs with a changed spare layout used a copy of the spare stage. The spare report passes on the
1.0 layout with spares (1,056 spares through every stage). ``make SPARES=0 spare-report`` fails
on purpose, because such a layout holds no spares.
