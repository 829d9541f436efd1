Spare cells in the base of both grades
======================================

Release 1.2 puts spare cells into the base of ``dgr`` and of the 1,200 MHz grade, so that a later
fix can be wired in metal. ``flow/spares.tcl`` runs in the place stage after global placement:
it puts clusters of eleven cells on a 23 um grid over the standard-cell field and 2 x 2 clusters
in each grid tile that holds 30 or more placed registers of the lanes, the weight unit, the
result unit or the register unit. A cluster holds an INVx1, BUFx2, HB1xp67 delay cell,
NAND2x1, NOR2x1, AOI21x1, OAI21x1, XOR2x1, AO22x1 (the library has no two-input mux, so an AO22
with the cluster's inverter stands in), an SDFHx1 and the TIELOx1 that ties every input. Logic
spares, their tie cells and tie nets are dont_touch. Spare flops stay free for the tree builder,
take the ungated ``clk`` or ``cfg_clk`` root and sit in the scan chains away from both ends. All
spares are held FIRM after legalization. The runs below are of commit ``4495379``, in the
working build, each a whole sign-off by ``make signoff RECORD=1`` and ``make GRADE=1200
signoff RECORD=1`` with the project's checks; neither was repeated from a clean checkout.

::

   SIGNOFF PASS dgr: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS dgr_1200: 30 passed; not applicable: frozen, antenna, levels, record
   spare_report: PASS, 1089 spares kept in place and size through 3_place, 4_cts, 5_route, 6_final, 6_eco, 7_eco1
   views_liberty: FAIL, 1 figures of SS differ from the flat block by more than 5 ps

The view check of the Liberty model fails in both grades on one figure, the ``res_ready`` input
(1.0: setup 40.7 ps in the model against 47.8 ps flat; 1,200 MHz: hold 54.9 against 65.5 ps).
The model is the pessimistic side in both. The row stands in ``tb/pending``. The check stops at
that figure, so its FF half was not reached in these runs. The other view checks (abstract,
footprint, netlist equivalence, SDC and their self-tests) were run separately on the same builds
and passed, and so did every project check (scan shift, reset from X, utilization, Vt mix,
clocks, lane loops and the spare report). Run 017
mends the miss and repeats the sign-offs from a clean checkout.

What the spares cost
--------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 010)
     - 1.0 with spares
     - release 1.1 (run 014)
     - 1,200 MHz with spares
   * - spare clusters, cells, share of cell area
     - none
     - 99, 1,089, 1.97 %
     - none
     - 97, 1,067, 1.91 %
   * - setup slack (sign-off)
     - +80.5 ps
     - +47.8 ps
     - +33.1 ps
     - +36.0 ps
   * - hold slack SS / FF
     - +25.7 / +10.0 ps
     - +24.0 / +9.8 ps
     - +23.3 / +10.0 ps
     - +26.4 / +10.1 ps
   * - placed cells, hold cells
     - 37,194, 910
     - 38,345, 991
     - 37,938, 941
     - 39,146, 1,044
   * - worst lane loop
     - lane 2, +113.6 ps
     - lane 7, +83.6 ps
     - lane 7, +81.2 ps
     - lane 7, +84.4 ps
   * - power at the workload (TT)
     - 62.6 mW
     - 62.8 mW
     - 70.2 mW
     - 70.5 mW
   * - static IR drop
     - 1.15 %
     - 1.10 %
     - 1.23 %
     - 1.24 %
   * - SLVT share of cells
     - 1.58 %
     - 1.18 %
     - 4.94 %
     - 5.11 %
   * - final utilization
     - 58.2 %
     - 58.8 %
     - 58.4 %
     - 59.0 %
   * - clock skew at SS (clock report)
     - 34.6 ps
     - 41.6 ps
     - 28.5 ps
     - 32.8 ps
   * - first global route overflow
     - 0
     - 0
     - 0
     - 0

Lane loops with spares, slack at SS in ps (``make check-lane-loops``):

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
   * - 1.0 with spares
     - 111.7
     - 124.9
     - 86.3
     - 130.4
     - 127.7
     - 111.2
     - 95.5
     - 83.6
   * - 1,200 MHz with spares
     - 111.7
     - 120.3
     - 105.0
     - 114.3
     - 117.8
     - 116.9
     - 132.6
     - 84.4

Release 1.0's setup slack fell from +80.5 to +47.8 ps. Its worst path is now the ``res_ready``
port into the result registers, which sat near +89 ps in the release. The lane 3 product path
has the same cells and places with and without spares; the route stage's repair sized and swapped
its Vt differently. A run without spares reproduced the release (+80.1 ps at the flow's estimate),
the same run with the placement density at 0.619 instead of 0.62 gave +44.2 ps, and full spare
layouts gave +41 to +55 ps, so the loss is the repair's spread on a changed placement rather than
the spares' own load. No trial with spares won the margin back.

The 1,200 MHz grade's first global route was the narrow point. With a 21.6 um grid it kept three
tracks of overflow over the top edge of bank 3, where the release itself had passed through one
track before ending clean. Keep-outs about the SRAMs, logic spares alone, other thresholds for the
dense tiles and pitches of 20 and 24 um left 1 to 5 tracks; 19 x 21.6 um and 23 um left none, and
23 um was kept. Whether a grid passes is close to chance there, so a later change of placement can
tip the grade's first route again. The corridor above bank 3 is listed as a weak point.

Before spares were held FIRM the tree stage moved 34 spares and resized ``spare_lane25_flop``;
with FIRM, the spare report finds none moved or resized through every stage. The tie-fanout
repair flagged every tie net (RSZ-9918) and left them, because they are dont_touch.
