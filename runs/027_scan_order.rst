==========================================
Run 027: scan chains ordered by the tree
==========================================

Run 026 left release 1.6 with 76, 74 and 73 hold cells at FF on scan jumps between clock groups
(1.0 grade, 1,200 MHz grade, compact derivative), against a bar of 60. The chains are stitched
after the first global placement, region by region, then clock group by clock group, then by
place, before any clock arrival is known, and each of the about 150 joins between clock groups
takes whatever skew the tree later gives it. This run orders the chains again once the tree
stands, and signs off all three configurations with it.

The cause
=========

On the tree stage's databases of commit ``3886f0d`` (release 1.6 as run 026 built it), taken just
before the stage's timing repair, the timer's hold slack at FF in shift was read on every one of
the 154 joins between clock groups and on every twentieth scan path inside a group, 1,694 paths in
the three configurations. A join shares less of the tree than a path inside a group: the credit of
the shared clock path was 15.7 to 17.4 ps on the joins and 25.8 to 28.1 ps inside groups, on
average. With the capture's late arrival over the launch's early one (26 to 29 ps on average, most
of it the 5 % derate) and the uncertainty of 8 ps, a join with equal clocks keeps about 10 ps,
which is the repair's hold margin, so 68, 63 and 66 joins lay under that margin before repair,
against 24, 23 and 25 of the about 8,280 paths inside groups in each.

Fitted as a fixed part less the capture's late arrival over the launch's early one, plus the
shared path's credit, plus a part for each um of the path, the slack came out at 19.3 to 22.1 ps
for the fixed part, 0.36 to 0.55 ps a um on joins and 0.13 to 0.29 ps a um inside groups, with a
standard deviation of 5.1 to 7.2 ps about the fit.

The step
========

``flow/scan_order.tcl``, sourced by the tree stage after the padding and before the repair, reads
each chain from its ``scan_in`` port, cuts it into runs of one clock group as the stitching laid
them, and orders the runs again within each stretch of the chain that lies in one region. Each
join's slack is predicted from the two clock pins' early and late arrivals, the credit of their
shared clock path (late less early arrival where the two paths part) and the join's length, with
a fixed part of 20 ps and 0.45 ps a um. A join costs its length in um and 5 um for every ps by
which its prediction falls short of 16 ps (the margin and about one standard deviation of the
fit); each run may be laid either way, and costs the same for the paths inside it. The runs are
taken cheapest join first, then single runs are moved and turned while that lowers the chain's
cost. Each chain keeps its flops, its first and last runs, its regions' order and so its two
ends. The stage prints the joins under the margin before and after, and each chain's predicted
figures and its wire between runs.

Judged on the same databases before repair, with each run's direction chosen by its joins alone,
an aim of 13 ps left 35, 38 and 45 joins under the margin for 0.9 to 1.1 mm more scan wire in a
configuration, the same aim with the lack weighed at 10 um a ps left 25, 29 and 30 for 1.3 to
1.6 mm, and an aim of 16 ps at 5 um a ps left 12, 23 and 26 for 1.5 to 1.7 mm. The release's form
takes the aim of 16 ps and the weight of 5 um, and also costs the paths inside each run in either
direction; it left 13, 22 and 26 (below), and the paths inside groups under the margin moved by
one at most. The tree, its padding and its check are those of run 026: the step comes after
them, and the regions' table of the tree stage is unchanged.

.. list-table:: The tree stage's scan joins (``4_cts.log``), as stitched / as ordered
   :header-rows: 1

   * - figure
     - 1.0 grade
     - 1,200 MHz grade
     - compact derivative
   * - joins between clock groups under 10 ps of hold slack at FF in shift
     - 68 / 13
     - 63 / 22
     - 66 / 26
   * - worst join
     - -29.0 / +3.5 ps
     - -9.6 / -4.8 ps
     - -24.4 / +2.3 ps
   * - paths inside a group under 10 ps
     - 24 / 23
     - 23 / 22
     - 25 / 25
   * - scan wire between runs, all chains
     - 1,407 / 2,870 um
     - 1,352 / 3,047 um
     - 1,382 / 2,938 um

The sign-offs
=============

Each configuration was built and signed off from a clean clone of commit ``d3d3c23`` beside the
locked files, with empty build and home folders, by ``make signoff RECORD=1`` (``GRADE=1200`` and
``GRADE=compact`` for the others), one after another. ``d3d3c23`` holds the step (commit
``69b2ce5``), the pending list without the scan jump rows (``a7e061a``) and the timing models of
the new layouts (below). Run 026's figures are those of release 1.6 as first built (commits
``9c32fd0`` and ``e95bb4c``); release 1.5's are run 025's.

.. list-table:: Sign-off, release 1.5 / run 026 / run 027
   :header-rows: 1

   * - figure
     - 1.0 grade
     - 1,200 MHz grade
     - compact derivative
   * - verdict
     - PASS / PASS / PASS, 30 checks
     - PASS / PASS / PASS, 30 checks
     - PASS / PASS / PASS, 30 checks
   * - setup at SS, FF
     - +79.2, +230.0 / +52.1, +214.3 / +49.1, +219.2 ps
     - +25.8, +148.4 / +19.6, +141.5 / +20.7, +147.2 ps
     - +56.2, +225.0 / +55.8, +203.7 / +51.2, +214.2 ps
   * - hold at SS, FF
     - +25.9, +10.1 / +22.3, +10.1 / +26.8, +10.1 ps
     - +26.1, +8.5 / +21.5, +10.1 / +21.1, +10.1 ps
     - +25.9, +8.9 / +25.1, +10.2 / +27.2, +10.3 ps
   * - ``rtl`` check, registers proved
     - 8,402 / 8,406 / 8,406 of 8,406
     - 8,400 / 8,405 / 8,405 of 8,405
     - 8,411 / 8,407 / 8,407 of 8,407
   * - power at the workload (goal)
     - 43.7 / 45.0 / 45.0 mW (50.2)
     - 48.4 / 49.6 / 49.6 mW (56.4)
     - 43.6 / 43.99 / 43.985 mW (44.0)
   * - of it, the clock network
     - 2.31 / 3.59 / 3.59 mW
     - 2.55 / 3.80 / 3.79 mW
     - 2.16 / 2.59 / 2.59 mW
   * - sequential, combinational, macros, leakage
     - 3.73, 2.91, 34.79, 1.22 / 3.73, 2.90, 34.79, 1.28 / 3.73, 2.91, 34.79, 1.28 mW
     - 4.06, 3.05, 38.72, 1.25 / 4.10, 3.00, 38.72, 1.29 / 4.07, 3.05, 38.72, 1.31 mW
     - 3.74, 2.88, 34.79, 1.22 / 3.73, 2.87, 34.79, 1.23 / 3.74, 2.87, 34.79, 1.22 mW
   * - mean clock arrival at SS, TT, FF (``clk``)
     - 290.4, 210.5, 165.6 / 294.6, 219.9, 178.5 / 294.6, 219.8, 178.3 ps
     - 286.5, 209.3, 165.5 / 321.1, 239.5, 194.4 / 320.7, 239.1, 194.0 ps
     - 297.3, 215.9, 169.5 / 339.7, 248.7, 197.0 / 339.6, 248.7, 197.0 ps
   * - clock skew (sign-off)
     - 24.9 / 76.4 / 76.0 ps
     - 31.2 / 60.7 / 60.0 ps
     - 39.7 / 71.6 / 69.6 ps
   * - port register skew (sign-off)
     - 12.2 ps (run 026) / 12.2 ps
     - 13.5 ps (run 026) / 12.9 ps
     - 17.2 ps (run 026) / 17.1 ps
   * - IR drop, SLVT share
     - 0.73 %, 1.17 % / 0.94 %, 3.77 % / 0.95 %, 3.62 %
     - 0.81 %, 5.36 % / 1.16 %, 7.89 % / 1.16 %, 7.76 %
     - 0.81 %, 1.58 % / 1.05 %, 2.19 % / 1.22 %, 1.74 %
   * - placed cells, cell area, routed wire
     - 39,093, 6,566.6 um2, 280,774 um / 39,017, 6,670.9 um2, 277,968 um / 39,000, 6,680.9 um2, 280,581 um
     - 39,459, 6,601.7 um2, 325,772 um / 39,086, 6,703.3 um2, 326,389 um / 39,023, 6,690.3 um2, 328,864 um
     - 39,121, 6,559.1 um2, 287,885 um / 39,004, 6,574.1 um2, 283,622 um / 38,967, 6,573.0 um2, 285,437 um
   * - final utilization
     - 58.98 / 59.46 / 59.50 %
     - 59.14 / 59.61 / 59.55 %
     - 65.24 / 65.32 / 65.31 %

Every project check passed in each run (scan shift through every chain, the four-state reset
simulation, utilization, Vt mix, clocks, lane loops, the clock structure check and its two broken
copies, the spares and the hand-off views), and the hold cell check passed in the 1.0 grade and
held open the one miss of each other configuration, its total.

.. list-table:: Hold cells at FF by class on the routed block (``make report-hold-classes``), release 1.5 / run 026 / run 027
   :header-rows: 1

   * - class
     - 1.0 grade
     - 1,200 MHz grade
     - compact derivative
   * - between clock gates (bar 60)
     - 231 / 54 / 44
     - 514 / 57 / 48
     - 232 / 50 / 41
   * - scan jumps between clock groups (bar 60)
     - 220 / 76 / 34
     - 224 / 74 / 37
     - 217 / 73 / 37
   * - scan within a group
     - 49 / 40 / 35
     - 111 / 61 / 58
     - 56 / 35 / 35
   * - scan ports
     - 7 (run 027)
     - 5 (run 027)
     - 9 (run 027)
   * - input ports
     - 409 / 408 / 411
     - 380 / 524 / 521
     - 392 / 633 / 637
   * - SRAM inputs
     - 0 / 0 / 0
     - 0 / 0 / 0
     - 0 / 0 / 0
   * - all (bar 650)
     - 919 / 582 / 531
     - 1,239 / 720 / **669**
     - 912 / 801 / **760**

The scan jumps now meet their bar in every configuration. By region pair, the 1.0 grade's 34 lie
20 within control, 4 within lanes, 4 within weights, 1 within banks, 1 from control into weights
and 4 on joins with spare flops; the 1,200 MHz grade's 37 lie 23 within control, 8 within
weights, 2 within banks, 1 within lanes, 1 from banks into lanes, 1 from lanes into weights and 1
on ``cfg_clk``. The compact derivative's 37 lie 25 within control, 7 within lanes, 3 within banks and 2 within weights. The control region holds the scheduler's sixteen slot gates, whose
groups are small and whose gates the ordering step of run 026 clocks apart, so its joins keep
the least room.

The cells between clock gates moved with the repair, as run 026 found they do with any change of
the stage's input: the 1.0 grade's 44 lie on kernel word 1's active register into the weight
select register (15), the point generator's state into its point register (12), the register
unit's low word into its kernel gate (3, on ``cfg_clk``) and 14 single cells or pairs; the
1,200 MHz grade's 48 on the register unit's low word into its kernel gate (32, on ``cfg_clk``),
its address register and the ``cfg_clk`` root into the same gate (3) and the point generator's
point register into six scheduler slots (12), with one cell on the crossbar's lane 7 select.
The compact derivative's 41 lie on the point generator's point register into eight scheduler slots (40, 27 of them into slot 0) and on the pass gate into lane 3's crossbar select (1).

The totals of the 1,200 MHz grade and the compact derivative stay over the bar of 650 because of
the input ports, whose cells follow the clock insertion. An input's minimum delay of 0 counts from
the early arrival at the port budget's reference register, and its port register is timed at its
own late arrival, with no credit for the clock path that the two share. In the compact
derivative's signed-off block, read in the router's timer with the block's extraction,
``ld_data[5]`` is launched at 182.9 ps (the reference register's early arrival at FF, through the
control region's driver) and captured at 214.2 ps late (through the banks region's driver and two
padding buffers), and with the uncertainty and hold time its register needs 45.1 ps after the
reference against 23.1 ps of input path, so the repair adds two cells a bit there. Traced back
from each cell to its port, the input ports' cells on the signed-off blocks are 256 on
``ld_data``, 117 on ``req_data`` and 27 on ``reg_wdata`` in the 1.0 grade, 299, 193 and 26 in the
1,200 MHz grade and 452, 160 and 12 in the compact derivative. Fewer would need a shorter
insertion at the port registers, a change of the clock structure, which the release's rule of
three structures leaves out.

Clocks, lanes and power by phase
================================

.. list-table:: Clocks on the routed block, run 026 / run 027
   :header-rows: 1

   * - figure
     - 1.0 grade
     - 1,200 MHz grade
     - compact derivative
   * - late arrival at SS: mean, spread (``make check-clocks``)
     - 317.9, 83.5 / 317.8, 83.2 ps
     - 346.3, 63.0 / 345.8, 62.2 ps
     - 363.6, 77.0 / 363.5, 74.7 ps
   * - SRAM leads at FF over their input registers (``make report-srams``)
     - 49.7 to 59.5 / 49.7 to 59.2 ps
     - 52.9 to 61.9 / 52.9 to 62.7 ps
     - 49.2 to 58.1 / 49.6 to 59.4 ps
   * - worst lane loop at SS
     - lane 4 +77.3 / lane 4 +92.9 ps
     - lane 2 +100.7 / lane 2 +93.9 ps
     - lane 2 +98.8 / lane 2 +95.1 ps

.. list-table:: Each lane's accumulate loop at SS on the routed block (``make check-lane-loops``, run 027), slack in ps
   :header-rows: 1

   * - lane
     - 1.0 grade
     - 1,200 MHz grade
     - compact derivative
   * - 0
     - +163.1
     - +128.4
     - +118.5
   * - 1
     - +133.0
     - +121.5
     - +98.7
   * - 2
     - +137.9
     - +93.9
     - +95.1
   * - 3
     - +156.5
     - +131.4
     - +141.4
   * - 4
     - +92.9
     - +120.4
     - +151.0
   * - 5
     - +97.5
     - +132.2
     - +165.5
   * - 6
     - +142.4
     - +122.9
     - +132.6
   * - 7
     - +93.9
     - +108.0
     - +127.4

No hold cell sits on an SRAM input in any configuration.

.. list-table:: Power by phase of the workload (``make power-report`` on the signed-off builds), release 1.5 (run 025) / run 027, mW
   :header-rows: 1

   * - phase
     - 1.0 grade
     - 1,200 MHz grade
     - compact derivative
   * - kernel load
     - 30.6 / 31.2
     - 34.6 / 35.1
     - 30.5 / 30.8
   * - tile load
     - 43.8 / 44.3
     - 49.4 / 50.0
     - 43.7 / 44.1
   * - compute
     - 64.3 / 67.0
     - 72.6 / 75.2
     - 64.1 / 64.7
   * - waiting
     - 32.2 / 33.2
     - 36.5 / 37.6
     - 32.1 / 32.5
   * - whole run (its sign-off)
     - 44.9 (45.0)
     - 49.5 (49.6)
     - 43.9 (43.985)

The phases carry the SRAMs' allowance (27.0 and 30.6 mW). The clock tree takes 1.85, 1.92,
6.41 and 2.77 mW of the 1.0 grade's phases, against the whole run's 3.53 mW.

Setup and the first route
=========================

The 1.0 grade's setup at SS is +49.1 ps, 30.1 ps below release 1.5's +79.2 ps and 3.0 ps below
run 026's. Its worst path in the sign-off's report now runs from lane 7's ``product_first`` flag
into its ``real_total[1]`` register, and the next four are lane 7's and lane 5's flags into other
bits of their totals (+49.8 to +50.6 ps). The flag is ungated and hangs six buffers below the
lanes region's driver, clocked at 321.9 ps (late, SS); the total register's gate hangs two
buffers below the same driver behind a cluster buffer and one of the ordering step's pad
buffers, and the register is clocked at 276.2 ps (early), 45.7 ps before the flag, with 25.9 ps of
credit for the shared path. From the flag's clock pin to the total's input the path takes
814.6 ps: the flag, its inverter of fanout 61, seven gates of select logic, a carry chain of nine
full adders and the total's input select. The tree is run 026's, so the clocks
are; the repair that follows the scan order sized the path's cells differently. Run 026's worst
path, ``res_ready`` into the result unit's output registers, is no longer among the worst five.
The 1,200 MHz grade's worst path is ``res_ready`` into ``res_data[46]`` (+20.7 ps against +25.8
in release 1.5) and the compact derivative's ``res_ready`` into ``res_data[63]`` (+51.2 against
+56.2), both within the 10 ps that the release allows.

The first global route of every configuration is clean. The 1,200 MHz grade's tightest window
reads 119 % of what detailed routing can fill, at (85.5, 96.9) um north of the lane field, with
0.2 % of the die over 100 % (run 026: 109 %); the 1.0 grade's reads 93 % and the compact
derivative's 100 %. Detailed routing and the sign-off's DRC passed in all three.

Robustness trial
================

The trial of run 026 was repeated with this run's flow: the 1,200 MHz grade and the compact
derivative with release 1.4's scheduler (commit ``28ecee7``) in place of release 1.5's, at the
flow's placement seed (1) and at seed 7, to the repaired routed block, in scratch worktrees of
commit ``a7e061a`` that are not released.

.. list-table:: Trial builds with release 1.4's scheduler, hold cells at FF: between clock gates / scan jumps / all, run 026 / run 027
   :header-rows: 1

   * - build
     - run 026
     - run 027
   * - 1,200 MHz grade, seed 1
     - 82 / 81 / 783
     - 77 / 38 / 728
   * - 1,200 MHz grade, seed 7
     - 180 / 79 / 922
     - 182 / 37 / 929
   * - compact derivative, seed 1
     - 173 / 76 / 812
     - not routed: the first global route left 1 track of overflow on M4 at (82.7, 111.7) um,
       in the control field, and the route stage stopped
   * - compact derivative, seed 7
     - not routed (1 track of overflow on M6)
     - 242 / 36 / 744

The scan jumps stay at 36 to 38 in every routed trial build, so the step holds across these
draws. The cells between clock gates do not: the step leaves them alone, and they follow which
gates the routed tree clocks a few ps apart, as run 026 found. The compact derivative's first
route has little room with its lean tree, and one draw of two stopped there again, a different
one from run 026's.

Report lines, views and continuous integration
==============================================

Each whole run ended in SIGNOFF PASS, and ``make signoff`` exited 0 after the project and view
checks, in 27 to 32 minutes each on this machine::

   SIGNOFF PASS dgr: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS dgr_1200: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS dgr_compact: 30 passed; not applicable: frozen, antenna, levels, record

The hold cell check printed, in the same order::

   check_hold_classes: PASS at FF, between_clock_gates 44 (bar 60), scan_between_groups 34 (bar 60), total 531 (bar 650)
   check_hold_classes: OPEN at FF, between_clock_gates 48 (bar 60), scan_between_groups 37 (bar 60), total 669 (bar 650)
   check_hold_classes: OPEN at FF, between_clock_gates 41 (bar 60), scan_between_groups 37 (bar 60), total 760 (bar 650)

and the compact derivative's run, whose power goal leaves the least room, ended its figures with::

   figures: bench_sustained_pct=99 bench_cycles=8225 synth_cells=34509 die_area_um2=20492 core_area_um2=19873 cell_area_um2=6573 wire_length_um=2.8544e+05 power_mw=43.985 period_ns=0.9375 setup_slack_ns=0.051198 hold_slack_ns=0.010317 timed_endpoints=35306 exceptions=26 excepted_endpoints=604 max_delays_ns=10.938

``runs/signoff.csv`` holds the three configurations' rows from these runs.

``make views`` wrote abstracts equal to the committed ones in every configuration, so
``views/dgr.lef`` and ``views/dgr_1200/dgr.lef`` stay release 1.0's and
``views/dgr_compact/dgr.lef`` release 1.4's. The SS and FF timing models were renewed from working
builds of ``a7e061a``, one corner a session, in commit ``d3d3c23``; each whole run's ``rebuilt``
check found them equal to the ones that it built, and ``make views-check`` passed.

``.ci/run`` on a clean clone of ``048fd4c`` (this run's record and documents on top of
``d3d3c23``) with an empty home folder ended with ``ci: 8 passed, 0 failed`` in 9 min 58 s.

What was not checked
====================

- The totals of 650 hold cells are missed in the 1,200 MHz grade and the compact derivative, as
  ``tb/pending`` says, with the cause above. The rows stand in ``tb/pending`` and not in
  ``signoff/pending``: with both files present, ``signoff run`` stopped with ``SIGNOFF ERROR: there
  are two lists of open items, tb/pending and signoff/pending; keep one`` (tried in this run), and
  ``tb/pending`` is one of the locked files, so it stays.
- The mean clock insertion at SS stays later than release 1.5's in every configuration: 294.6, 320.7 and 339.6 ps against 290.4, 286.5 and 297.3 ps (sign-off mean arrival).
  The step does not touch the tree.
- The trial's cells between clock gates stay over 60 in three of its four builds, and one build
  stopped at its first route.
- The step's prediction is fitted on the placement estimate before repair; the routed block is
  judged only by the hold cells, the sign-off and the checks above.
- The sign-off's DRC deck ran on a sample of each die's windows, as in every release.
