=====================================
Run 026: the clock structure of 1.6
=====================================

Release 1.5's ``clk`` tree was built by one call of the tree builder below some 150 register
clock gates, and its top was whatever the builder chose. Run 023 traced the hold cells between
clock gates to which registers share the first buffers, and with release 1.5's netlists they
rose to 231, 514 and 232 (1.0 grade, 1,200 MHz grade, compact derivative), with 919, 1,239 and
912 hold cells in all. This run designs the top of the tree from the floorplan and the data flow
and judges it by the hold cells of the repaired routed block.

The structure
=============

The ``clk`` sinks fall into four clock regions: ``banks`` (bank units, load control, ``ld_``
port registers), ``lanes`` (MAC lanes and crossbar), ``weights`` (weight and kernel units, the
kernel request synchroniser, the engine's tap counter and stage flags) and ``control`` (request
queue, point generator, scheduler, pass gate with the lane registers of the issuing pass, result
unit, ``req_`` port registers, core reset synchronisers). ``flow/clock_regions.tcl`` holds the
table of unit and instance names, which the tree stage and the scan stitching read, so one script
serves all three configurations.

The tree stage (``flow/cts.tcl``, ``flow/clock_structure.tcl``) then:

- lists every direct bus between clock groups, a register-to-register path whose hold slack at
  FF is under 30 ps with ideal clocks, by pair of regions, and names each bus between regions
  with its hold slack at FF once the tree stands;
- places a root buffer beside the ``clk`` pin, one repeater and one driver for each region, the
  driver on the free site nearest the centroid of the region's registers (clear of macros, halos,
  channel-mouth blockages and fixed cells) and the repeater outside the bank array, so that every
  branch from the root to a driver has two stages and the same wire length;
- hangs the gates of one region that exchange a direct bus of four bits or more below a buffer
  of their own (16 lane pairs, 4 kernel word pairs, the pass gate with the tag and stage gates,
  and the point generator with two request queue entries in the 1.0 grade);
- builds the tree of every gated net in one call and then the tree of every region net and
  ``cfg_clk`` in a second call;
- hangs each SRAM gate in its region's tree at the depth and trim cell whose lead at FF comes
  nearest 54 ps within 45 to 80 ps;
- orders the clocks of the gates on direct buses: a gate may get one or two buffers ahead of its
  clock pin, chosen gate by gate and together with the gates that launch into it, so that as few
  bus bits as possible are captured later than they are launched, with ungated registers as fixed
  ends and no gate delayed by more than its launched paths' setup slack at SS less 60 ps;
- pads the drivers of the regions that arrive early toward the latest region before padding,
  measuring after every addition, and records the trunk;
- repairs setup and hold as before, and ends with the clock structure check: every register and
  SRAM gate below its own region's driver, no trunk cell moved or resized since it was recorded,
  and the regions' mean arrivals within 10 ps at SS and FF.

The scan chains are stitched region by region, then clock group by clock group, then by place
(``flow/scan_stitch.tcl``). The seven ``clk`` chains cross between regions three times in all,
against 118 to 168 times before, and join 149 clock groups, against 310 to 358. Spare flops take
the region of the nearest register along their chain.

The pictures below were drawn by ``make doc-images`` from run 027's layouts, which keep this run's
trunk, regions and trees and add only the scan order and the repair after it, and are kept in
``doc/images/release_1_6``.

.. figure:: ../doc/images/release_1_6/dgr_clock_structure.png

   The 1.0 grade's clock structure on the routed block (``make doc-images``): the trunk's routed
   wires in black, the root beside the ``clk`` pin, the four repeaters and the region drivers,
   and every register in its region's colour.

.. figure:: ../doc/images/release_1_6/dgr_1200_clock_structure.png

   The 1,200 MHz grade's, whose weight unit stands in a strip between the two lane columns.

.. figure:: ../doc/images/release_1_6/dgr_compact_clock_structure.png

   The compact derivative's.

.. figure:: ../doc/images/release_1_6/dgr_1200_first_route_congestion.png

   The 1,200 MHz grade's first global route, with M6 keeping back 10 % of its tracks (blue for
   none of a gcell's M2 to M7 tracks taken, red for all).

Structures tried
================

Each structure was judged at the tree stage and, where that passed, on the repaired routed block
(hold cells at FF, ``make report-hold-classes``). Three were tried, each in steps.

.. list-table:: Structures tried, hold cells at FF between clock gates / on scan jumps / in all
   :header-rows: 1

   * - structure
     - tree stage (1.0 grade)
     - 1.0 grade
     - 1,200 MHz grade
     - compact derivative
   * - release 1.5, the builder's own top (run 025)
     - skew 35 ps at FF
     - 231 / 220 / 919
     - 514 / 224 / 1,239
     - 232 / 217 / 912
   * - A: trunk and regions, one build call naming every gated net and region net
     - registers of one region 115 to 150 ps apart at SS, the gated branches not balanced against
       the rest; spread 22 ps at SS, the stage's check failed
     - not routed
     - not routed
     - not routed
   * - B: gated nets built first, region nets in a second call, early regions padded
     - skew 22.7 ps at SS, spread 5.4 ps
     - 106 / 238 / 876
     - not routed
     - 134 / 227 / 835
   * - B with the scan chains stitched by region
     - as B
     - 257 / 79 / 791
     - first route 2 tracks short on M6
     - 94 / 77 / 597
   * - C: B with gates that share buses below buffers of their own, repeaters outside the array
     - skew 56.7 ps at SS, spread 6.7 ps
     - 65 / 75 / 583 (commit ``f8ba9ad``)
     - 121 / 69 / 780 (M6 keeping back 15 %)
     - 179 / 82 / 705
   * - C with the gate clocks ordered, the bases' release (commit ``edc45ca``)
     - skew 76.3 ps at SS, spread 8.3 ps
     - 54 / 76 / 582
     - 57 / 74 / 720
     - 103 / 84 / 635
   * - C with a lean tree for the power goal, the derivative's release (commit ``cce6a43``)
     - the derivative: skew 72.8 ps at SS, spread 2.0 ps
     - the bases' tree
     - the bases' tree
     - 50 / 73 / 801

One call that names every net leaves each region's tree blind to the time behind its gates, so
the ungated registers of a region were clocked 80 to 100 ps before the gated ones. The builder
balances a region's tree with the time behind its gates only when the gated nets were built in an
earlier call, which the second call does. Stitching the chains by region cut the scan jumps
between clock groups from 238 to 79 in the 1.0 grade, but moved placement's repair buffers enough
that the hold cells between gates rose from 106 to 257 there: the pairs that need them change
from build to build, because they follow which gates the builder happens to clock a few ps apart.
Hanging the gates of a bus below one buffer made their clock paths part only below it, and the
ordering step then delays the launching gates of the buses whose capture still lags, which is
the one step that acts on the cause. It predicts, from the placement estimate before repair, that
30, 15 and 280 bus bits stay captured over 3 ps late with the bases' tree (200, 254 and 538
before it). The compact derivative kept the most there, because the request queue's entries
launch into the point generator's state registers, which were clocked later, and can't be
delayed behind the ungated request port registers that launch into them. With its lean tree the
same step predicts 38 of 304 bits, and its hold cells between gates fall to 50.

The 1,200 MHz grade's first route overflowed by 1 to 3 tracks at the west edge of bank 3 in
every form of C, where the lane and weight regions' trees and a bank's address gate cross the
array eastward on M6, the only layer that runs east to west over the macros. That grade's first
route now keeps back 10 % of the M6 tracks instead of 20 %, and the tightest window of its first
route reads 109 % of what detailed routing can fill. Detailed routing and the sign-off's DRC
judge the result.

The release's figures
=====================

Each configuration was built and signed off from a clean clone beside the locked files, with
empty build and home folders, by ``make signoff RECORD=1`` (``GRADE=1200`` and ``GRADE=compact``
for the others), one after another: the bases of commit ``9c32fd0``, whose layouts are those of
commit ``edc45ca``, and the compact derivative with its lean tree of commit ``e95bb4c``, whose
layout is that of commit ``cce6a43``. Commit ``cce6a43`` rebuilds both bases to the same DEF and
GDS byte for byte. The compact derivative's whole run was made three times from the same clean
clone. The machine of the first was replaced before its project checks had ended. The second and
third ran on the replacement machine, the third with empty build and home folders; they built
the same DEF and GDS byte for byte, wrote the same 15 figures to ``runs/signoff.csv`` as the first
and ran every check to the end. The third's figures stand here. Release 1.5's figures are those of run 025.

.. list-table:: Sign-off, release 1.5 / release 1.6
   :header-rows: 1

   * - figure
     - 1.0 grade
     - 1,200 MHz grade
     - compact derivative
   * - verdict
     - PASS / PASS, 30 checks
     - PASS / PASS, 30 checks
     - PASS / PASS, 30 checks
   * - setup at SS, FF
     - +79.2, +230.0 / +52.1, +214.3 ps
     - +25.8, +148.4 / +19.6, +141.5 ps
     - +56.2, +225.0 / +55.8, +203.7 ps
   * - hold at SS, FF
     - +25.9, +10.1 / +22.3, +10.1 ps
     - +26.1, +8.5 / +21.5, +10.1 ps
     - +25.9, +8.9 / +25.1, +10.2 ps
   * - ``rtl`` check, registers proved
     - 8,402 of 8,402 / 8,406 of 8,406
     - 8,400 of 8,400 / 8,405 of 8,405
     - 8,411 of 8,411 / 8,407 of 8,407
   * - power at the workload (goal)
     - 43.7 / 45.0 mW (50.2)
     - 48.4 / 49.6 mW (56.4)
     - 43.6 / 43.99 mW (44.0)
   * - of it, the clock network
     - 2.31 / 3.59 mW
     - 2.55 / 3.80 mW
     - 2.16 / 2.59 mW
   * - sequential, combinational, macros, leakage
     - 3.73, 2.91, 34.79, 1.22 / 3.73, 2.90, 34.79, 1.28 mW
     - 4.06, 3.05, 38.72, 1.25 / 4.10, 3.00, 38.72, 1.29 mW
     - 3.74, 2.88, 34.79, 1.22 / 3.73, 2.87, 34.79, 1.23 mW
   * - mean clock arrival at SS, TT, FF (``clk``)
     - 290.4, 210.5, 165.6 / 294.6, 219.9, 178.5 ps
     - 286.5, 209.3, 165.5 / 321.1, 239.5, 194.4 ps
     - 297.3, 215.9, 169.5 / 339.7, 248.7, 197.0 ps
   * - clock skew (sign-off)
     - 24.9 / 76.4 ps
     - 31.2 / 60.7 ps
     - 39.7 / 71.6 ps
   * - IR drop, SLVT share
     - 0.73 %, 1.17 % / 0.94 %, 3.77 %
     - 0.81 %, 5.36 % / 1.16 %, 7.89 %
     - 0.81 %, 1.58 % / 1.05 %, 2.19 %
   * - placed cells, cell area, routed wire
     - 39,093, 6,566.6 um2, 280,774 um / 39,017, 6,670.9 um2, 277,968 um
     - 39,459, 6,601.7 um2, 325,772 um / 39,086, 6,703.3 um2, 326,389 um
     - 39,121, 6,559.1 um2, 287,885 um / 39,004, 6,574.1 um2, 283,622 um
   * - final utilization
     - 58.98 / 59.46 %
     - 59.14 / 59.61 %
     - 65.24 / 65.32 %

Every project check passed in each run (scan shift through every chain, the four-state reset
simulation, utilization, Vt mix, clocks, lane loops, the clock structure check and its two broken
copies, the spares and the hand-off views), and the hold cell check held the misses below open.

.. list-table:: Hold cells at FF by class on the routed block (``make report-hold-classes``), release 1.5 / release 1.6
   :header-rows: 1

   * - class
     - 1.0 grade
     - 1,200 MHz grade
     - compact derivative
   * - between clock gates (bar 60)
     - 231 / 54
     - 514 / 57
     - 232 / 50
   * - scan jumps between clock groups (bar 60)
     - 220 / 76
     - 224 / 74
     - 217 / 73
   * - scan within a group
     - 49 / 40
     - 111 / 61
     - 56 / 35
   * - input ports
     - 409 / 408
     - 380 / 524
     - 392 / 633
   * - SRAM inputs
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - all (bar 650)
     - 919 / 582
     - 1,239 / 720
     - 912 / 801

By pair, the 1.0 grade's 54 cells between gates lie on the kernel's active words 1 and 2 into
the weight select registers (28), the point generator's state into its point registers (12), the
register unit's low word into its kernel gate (4, on ``cfg_clk``), the pass gate into the
crossbar's selects (2, the one bus that crosses regions by design) and single cells on the
scheduler. The 1,200 MHz grade's 57 lie on the register unit's low word into its kernel gate (32)
and its address register into the same gate (2), both on ``cfg_clk``, the point generator's point
registers into the scheduler's slots 0, 8, 14, 6, 9 and 2 (20), the ``cfg_clk`` root into the
kernel gate (2) and one cell on the crossbar's lane 7 select. The compact derivative's 50 lie on
the point generator's point registers into the scheduler's slots 0, 9, 14, 2, 12 and 1 (46) and
the pass gate into four crossbar selects (4). By region pair that is 28 within weights, 18 within
control, 4 on ``cfg_clk`` (no region) and 4 from control into the lanes in the 1.0 grade; 36 on
``cfg_clk``, 20 within control and 1 into the lanes in the 1,200 MHz grade; 46 within control and
4 into the lanes in the compact derivative. The scan jumps spread over about 70 pairs of one to
three cells each.

.. list-table:: Clocks on the routed block
   :header-rows: 1

   * - figure
     - 1.0 grade
     - 1,200 MHz grade
     - compact derivative
   * - late arrival at SS: mean, spread (``make check-clocks``), 1.5 / 1.6
     - 311.6, 27.2 / 317.9, 83.5 ps
     - 307.9, 35.5 / 346.3, 63.0 ps
     - 319.8, 42.9 / 363.6, 77.0 ps
   * - SRAM leads at FF over their input registers (``make report-srams``), 1.5 / 1.6
     - 36.0 to 52.5 / 49.7 to 59.5 ps
     - 42.4 to 52.5 / 52.9 to 61.9 ps
     - 46.0 to 58.7 / 49.2 to 58.1 ps
   * - worst lane loop at SS, 1.5 / 1.6
     - lane 6 +125.1 / lane 4 +77.3 ps
     - lane 1 +110.9 / lane 2 +100.7 ps
     - lane 4 +69.1 / lane 2 +98.8 ps

.. list-table:: Each lane's accumulate loop at SS on the routed block (``make check-lane-loops``), slack in ps
   :header-rows: 1

   * - lane
     - 1.0 grade
     - 1,200 MHz grade
     - compact derivative
   * - 0
     - +130.7
     - +136.7
     - +133.4
   * - 1
     - +116.9
     - +132.1
     - +119.4
   * - 2
     - +128.4
     - +100.7
     - +98.8
   * - 3
     - +149.9
     - +142.0
     - +119.1
   * - 4
     - +77.3
     - +125.0
     - +136.3
   * - 5
     - +169.1
     - +130.1
     - +136.5
   * - 6
     - +132.1
     - +127.2
     - +148.5
   * - 7
     - +106.1
     - +122.1
     - +147.1

The compact derivative's lanes were read in its sign-off run. The bases' sign-off runs gave only
their worst lanes in what was kept of them, so their eight lanes were read by the same check on a
rebuild of the same clean clones to the repaired routed block, on the replacement machine; its
worst lanes and its hold cells by class equal those of the sign-off runs.

The spread of the arrivals is wider by design: the ordering step clocks the launching gates of
direct buses up to 30 ps after their capturing gates, and the regions' mean arrivals stay within
8.3, 6.0 and 5.3 ps of each other at the tree stage. No hold cell sits on an SRAM input in any
configuration.

.. list-table:: The tree stage of each configuration (``4_cts.log``), SS / FF, ps
   :header-rows: 1

   * - region
     - 1.0 grade: driver, padding, insertion, skew
     - 1,200 MHz grade
     - compact derivative
   * - banks
     - (28.1, 73.0) um, none, 303.0 / 181.2, 26.5 / 13.6
     - (28.1, 63.0) um, BUFx2, 327.3 / 197.4, 36.3 / 18.6
     - (28.2, 67.4) um, BUFx3 and BUFx6f, 350.5 / 200.1, 33.5 / 21.7
   * - lanes
     - (106.2, 33.9) um, none, 306.0 / 185.3, 41.2 / 29.5
     - (119.4, 48.5) um, 2 BUFx6f, 329.6 / 195.7, 32.9 / 19.6
     - (103.8, 43.3) um, none, 348.8 / 200.6, 56.4 / 33.6
   * - weights
     - (136.1, 54.9) um, none, 298.0 / 179.3, 34.8 / 18.8
     - (128.2, 31.5) um, none, 327.2 / 201.6, 51.5 / 33.3
     - (141.5, 21.5) um, BUFx6f, 350.8 / 205.4, 40.3 / 23.7
   * - control
     - (92.8, 109.8) um, none, 297.7 / 179.0, 76.3 / 54.6
     - (81.1, 114.1) um, BUFx3, 325.3 / 196.6, 48.7 / 38.3
     - (89.7, 110.6) um, none, 349.1 / 201.7, 62.1 / 34.6
   * - spread of the regions' means
     - 8.3 / 6.3
     - 4.3 / 6.0
     - 2.0 / 5.3
   * - buffers of the ordering step
     - 17
     - 12
     - 19

The trunk's branches from the root to the drivers measure 132.4, 129.9, 131.1 and 133.2 um in
the 1.0 grade. The tree stage names 9 direct buses that cross regions in every configuration, the
pass gate into each lane's crossbar select and the result unit into the load control, with hold
slack at FF before repair of +4.9 to +24.0 ps in the 1.0 grade, +7.2 to +30.3 ps in the
1,200 MHz grade and +7.6 to +17.1 ps in the compact derivative. The 1,200 MHz grade adds the
core reset synchroniser into each lane (+26.5 to +47.0 ps).

Clock power and the compact derivative's lean tree
==================================================

The first whole sign-off of the compact derivative, of commit ``9c32fd0``, failed its power goal:
45.22 mW against 44.0 mW, with 3.80 mW in the clock network against release 1.5's 2.16 mW. Power
by clock cell in the router's timer (activity 0.1 at the inputs, so only the shares count) put
7.3 of the tree's 9.8 mW in the gated trees. Built one gated net at a time, the builder took
BUFx12f SLVT buffers for nearly every gated tree, whatever its list named, and the second call
resized them to the largest cell of its own list (787 BUFx16f). Release 1.5's single call had used
409 BUFx8, 289 BUFx4 and 167 BUFx12. The bases keep their tree, since their goals leave 5 and
7 mW. The derivative's tree is lean (``flow/compact.tcl``): every buffer and inverter but the named
ones is barred while the trees are built, the gated trees take BUFx4 and BUFx8 in clusters of 32
sinks within 50 um and are kept as built while the region trees (BUFx12 at most, clusters of 24
sinks within 40 um) are built, the trunk takes BUFx12, and M6 keeps back 15 % of its tracks in the
first route, which a lean tree left one track short north-west of the kernel SRAM. Each form was
judged by the sign-off's power check alone (``signoff run --only power,goals``) on its routed
block.

.. list-table:: The compact derivative's clock power at the workload (sign-off's power check)
   :header-rows: 1

   * - tree
     - clock network
     - all
   * - release 1.5
     - 2.16 mW
     - 43.56 mW
   * - release 1.6, the bases' tree (commit ``9c32fd0``)
     - 3.80 mW
     - 45.22 mW
   * - gated trees kept as built (BUFx12 at most), region trees BUFx12 at most
     - 3.02 mW
     - 44.41 mW
   * - gated trees of BUFx4 and BUFx8 in clusters of 24, region trees BUFx12 at most
     - 2.75 mW
     - 44.14 mW
   * - all trees BUFx8 at most, BUFx12 trunk (insertion 369 ps at SS at the tree stage)
     - not read
     - 44.11 mW
   * - the release's lean tree: gated trees in clusters of 32, BUFx12 trunk
     - 2.59 mW
     - 43.99 mW

The lean tree is slower: the derivative's mean insertion at the tree stage rose from 315.2 to
349.3 ps at SS, and its hold cells at the input ports, which follow the insertion, from 397 to
633. Its power at the workload keeps only 0.01 mW below the goal.

Setup against release 1.5
=========================

The 1.0 grade's setup at SS fell from +79.2 to +52.1 ps, more than the 10 ps that the release
allows without a cause. Its worst path runs from ``res_ready`` into the result unit's output
register ``res_data[79]``. The port's budget counts from the registers' mean arrival, which the
constraints take at a reference register, here ``u_weight.g_copy[4].copy[10]`` at 317.7 ps (late,
SS). The output registers hang at a shallow place of the control region's tree, two levels below
its driver, and are clocked at 265.7 ps, 52 ps before the reference, where release 1.5 clocked
them near the mean. The path itself is release 1.5's, through the same OA332 and OA331 cells.
The 1,200 MHz grade's worst path is the same port into ``res_data[49]`` (+19.6 ps against +25.8),
within the 10 ps.

Robustness trial
================

The 1,200 MHz grade and the compact derivative were also built, in scratch worktrees that are not
released, with release 1.4's scheduler (commit ``28ecee7``) in place of release 1.5's, each with
the flow's placement seed (1) and with seed 7, to the repaired routed block: the 1,200 MHz grade
with the flow of commit ``edc45ca``, which commit ``cce6a43`` leaves unchanged for the bases, and
the compact derivative with its lean tree of commit ``cce6a43``. With the builder's own top,
release 1.4 had 283 and 114 hold cells between clock gates in these two configurations.

.. list-table:: Trial builds with release 1.4's scheduler beside release 1.5's and 1.6's builds, hold cells at FF
   :header-rows: 1

   * - build
     - between clock gates (bar 60)
     - scan jumps
     - all
     - largest pairs between gates
   * - 1,200 MHz grade, release 1.5 (its own scheduler, the builder's top, run 025)
     - 514
     - 224
     - 1,239
     - 
   * - compact derivative, release 1.5 (as above)
     - 232
     - 217
     - 912
     - 
   * - 1,200 MHz grade, release 1.6 (release 1.5's scheduler, seed 1)
     - 57
     - 74
     - 720
     - register unit low to kernel gate (32, on ``cfg_clk``), point registers to scheduler slot 0
       (10)
   * - compact derivative, release 1.6 (as above)
     - 50
     - 73
     - 801
     - point registers to scheduler slots 0 and 9 (26, 10)
   * - 1,200 MHz grade, release 1.4's scheduler, seed 1
     - 82
     - 81
     - 783
     - register unit low to kernel gate (32, on ``cfg_clk``), kernel word 2 shadow to active (12)
   * - 1,200 MHz grade, release 1.4's scheduler, seed 7
     - 180
     - 79
     - 922
     - kernel words 3, 1 and 0 shadow to active (52, 41, 17), lane 0 rows to product (28)
   * - compact derivative, release 1.4's scheduler, seed 1
     - 173
     - 76
     - 812
     - request port registers to queue entry 1 (51), queue entry 3 to the point generator's state
       (46), lane 7 rows to product (34)
   * - compact derivative, release 1.4's scheduler, seed 7
     - not routed
     - 
     - 
     - the first global route left 1 track of overflow on M6, and the route stage stopped

The tree stage's check passed in all four. None of the three routed builds keeps the hold cells
between clock gates within 60, so the bar is not shown to hold across draws: the ordering step
works on the placement estimate before repair, and on these draws the routed block clocks a few
gates on the wrong side of their partners again. The compact derivative's first route has little
room with the lean tree, and one draw of four in this run stopped there. With the bases' tree,
before the lean tree, the compact derivative's two draws had routed with 69 and 188 cells between
clock gates. An earlier form of the trial, before the ordering step and the padding that measures
after every addition, lost the 1,200 MHz grade at seed 1 to one track of overflow at the west edge
of bank 3 and the compact derivative at seed 7 to its own clock structure check (spread 13.3 ps
at FF, the last padding round added unmeasured), which the release's form mends.

Report lines, views and continuous integration
==============================================

The compact derivative's whole run (the third, with empty build and home folders) ended::

   figures: bench_sustained_pct=99 bench_cycles=8225 synth_cells=34509 die_area_um2=20492 core_area_um2=19873 cell_area_um2=6574.1 wire_length_um=2.8362e+05 power_mw=43.987 period_ns=0.9375 setup_slack_ns=0.055825 hold_slack_ns=0.010178 timed_endpoints=35306 exceptions=26 excepted_endpoints=604 max_delays_ns=10.938
   SIGNOFF PASS dgr_compact: 30 passed; not applicable: frozen, antenna, levels, record

and its project checks with::

   check_hold_classes: OPEN at FF, between_clock_gates 50 (bar 60), scan_between_groups 73 (bar 60), total 801 (bar 650)
   selftest: every view check fails on its bad input

The bases' whole runs ended in SIGNOFF PASS with 30 checks passed each, the ``lock`` check among
them, and ``make signoff`` exited 0 after the project and view checks. Their logs were lost with
their machine; their recorded figures are the ``dgr`` and ``dgr_1200`` rows of
``runs/signoff.csv``.

``make views`` wrote abstracts equal to the committed ones byte for byte in every configuration,
so ``views/dgr.lef`` and ``views/dgr_1200/dgr.lef`` stay release 1.0's and
``views/dgr_compact/dgr.lef`` release 1.4's. The SS and FF timing models were renewed from the
routed blocks, one corner a session: the bases' in commit ``7f72018`` and the compact derivative's,
with its lean tree, in commit ``b580d4b``. In each whole run the sign-off's ``rebuilt`` check found
the committed views equal to the built ones, and ``make views-check`` passed, each of its checks'
self-tests failing on its bad input.

``.ci/run`` on a clean clone of ``dd11ece`` (this release's records and documents on top of
``e95bb4c``) with an empty home folder ended with ``ci: 8 passed, 0 failed`` in 12 min 15 s, as
it had on ``e95bb4c`` itself.

What was not checked
====================

- The bars of 60 hold cells between clock gates, 60 on scan jumps and 650 in all are missed where
  ``tb/pending`` says, with their causes.
- The mean clock insertion at SS is later than release 1.5's in every configuration: 294.6
  against 290.4 ps, 321.1 against 286.5 ps and 339.7 against 297.3 ps (sign-off mean arrival). The trunk puts
  a root buffer, a repeater and a driver above each region's tree, whose builder adds a root
  buffer of its own below the driver, and the ordering and padding buffers come on top.
- The clock network's power rose by 1.3, 1.3 and 0.4 mW, within every goal.
- The trees below the drivers and the ordering step are judged on placement estimates; the
  routed block is judged only by the hold cells, the sign-off and the checks above.
- Power by phase (``make power-report``) was not run for release 1.6.
- The sign-off's DRC deck ran on a sample of each die's windows, as in every release.
