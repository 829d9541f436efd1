================================================
Run 028: the shadow kernel kept across a write
================================================

A kernel write cleared the kernel unit's shadow register whatever its address. A partial group
whose kernel was already in the shadow while it waited for the gap deadline then fetched it again,
which takes six cycles, and missed its start at T + 9. The locked bench's gap run ends with 48
trials of that case, a ``KDATA_HI`` write at a swept delay after a sixteen-channel request that is
still expanding when the one-channel request before it issues its last tap. On release 1.6's RTL,
6 of the 48 trials at 937.5 ps and 7 at 833.3 ps took the next first tap 11 to 16 cycles after
the last one, and the scheduler's ``gap_rule`` assertion fired; the results were right. This run
mends the kernel unit, lays out all three configurations again and signs them off.

The mend
========

Two forms were judged, each through the testbench (every run at 937.5 ps, with coverage and the
mutant draw, and the gap run also at 833.3 ps) and through the compact derivative's first global
route, the configuration with the least room beside the kernel SRAM.

- Write-through: a write also loads each shadow word that holds its address, straight from the
  register unit's write data. The gap run passed (48 of 48 trials within the limit at both
  periods), but its 256 multiplexers and the write data's new loads, placed in the field below
  the kernel SRAM where the compact derivative guides the register and kernel units, left 16 M2
  tracks of overflow along that field's west edge, x = 145 um, and the route stage stopped.
- Refresh (the release's form, commit ``d89b234``): a write leaves the shadow valid, and when its
  address is one of the four words that the shadow holds, the kernel unit reads the same address
  again in the next cycle and loads the word into each shadow word that holds it. The write is
  acknowledged once the shadow holds the new word, so a request accepted after ``reg_ack`` uses
  it, and the active register still takes all four shadow words at a pass start. The refresh
  adds seven registers and the address comparison, and no new load on the write data. A write
  or read delays a fetch by one cycle, and a write with a refresh by two; the refresh runs to its
  end through a register reset, as the write does.

With the refresh, the gap run passed at 937.5 and 833.3 ps with 48 of 48 write trials within the
limit and no assertion, and so did the whole bench in the 1.0 grade and the 1,200 MHz grade. The
mutant draw left one survivor in the new logic, the refresh's enable of shadow word 1 stuck at 0:
no run of the locked bench writes a word of the cached pair and then uses the pair again without
a fetch. ``tests/dgr_kernel_write_tb.sv`` (commit ``f779e00``), an extra bench at the ports,
writes each shadow word, and both words of a pair of one phase, with the block idle, among running
passes, among passes held by the result port and at the pair's fetch, and judges every request
accepted after ``reg_ack`` against the model with the new word; writes one address bit beside the
pair must leave it unchanged. It catches that mutant (30 of 30 and 20 of 20 caught with it, 29 of
30 without), and the fault ``tests/faults/kernel_refresh_lost.patch`` shows it failing on that
change. It passes on release 1.6's kernel unit as well, which fetched again after every write.

The compact derivative's first global route with the refresh kept one M2 track of overflow at
(83.2, 110.6) um, in the request band over bank 3, its known tightest spot, and stopped. Two
cures were judged from the same netlist: keeping back 45 % of the M2 tracks instead of 50 %
routed without overflow but left the tightest window at 101 % of what detailed routing can fill;
a routability target of 0.85 for the placer instead of the bases' 0.9 (commit ``c535734``) swells
the cells there sooner and left it at 96 %, with no overflow. The derivative takes the second.

.. figure:: ../doc/images/dgr_compact_first_route_congestion.png

   The compact derivative's first global route at a routability target of 0.85 (``make
   doc-images`` on the clean clone of ``ad8374a``): the share of each gcell's M2 to M7 tracks
   that the route's guides take, blue for none to red for all.

.. figure:: ../doc/images/dgr_1200_first_route_congestion.png

   The 1,200 MHz grade's, whose tightest window reads 108 % over the bank array.

The sign-offs
=============

Each configuration was built and signed off from a clean clone of commit ``ad8374a`` beside the
locked files, with empty build and home folders, by ``make signoff RECORD=1`` (``GRADE=1200`` and
``GRADE=compact`` for the others), one after another. ``ad8374a`` holds the mend (``d89b234``),
the derivative's routability target (``c535734``), the timing models of the new layouts
(``2cba770``, written from working builds of the same commits; the clones rebuilt them byte for
byte), the kernel write bench and its fault (``f779e00``) and the documents. The sign-off command
passed in all three. The project's checks then passed in the 1.0 grade; in the other two, ``make
check-hold-classes`` failed against the pending list of ``ad8374a``: the 1,200 MHz grade on a bar
that the list did not hold open (104 cells between clock gates), the compact derivative on a row
that it held open but now met (its total, 558). Commit ``838c035`` renews ``tb/pending`` (below),
and with it ``make checks views-check`` passed in both clones, unchanged otherwise.

.. list-table:: Sign-off, run 027 (release 1.6) / run 028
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
     - +49.1, +219.2 / +56.1, +210.2 ps
     - +20.7, +147.2 / +18.6, +146.2 ps
     - +51.2, +214.2 / +64.7, +225.7 ps
   * - hold at SS, FF
     - +26.8, +10.1 / +28.2, +10.0 ps
     - +21.1, +10.1 / +25.5, +10.0 ps
     - +27.2, +10.3 / +26.0, +9.5 ps
   * - ``rtl`` check, registers proved
     - 8,406 of 8,406 / 8,413 of 8,413
     - 8,405 of 8,405 / 8,406 of 8,406
     - 8,407 of 8,407 / 8,401 of 8,401
   * - coverage (lines, branches), mutants (all, control)
     - 100 %, 100 %; 30 of 30, 20 of 20 / 100 %, 100 %; 30 of 30, 20 of 20
     - the same / the same
     - the same / the same
   * - power at the workload (goal)
     - 45.0 / 45.0 mW (50.2)
     - 49.6 / 50.0 mW (56.4)
     - 43.985 / 43.985 mW (44.0)
   * - of it, the clock network
     - 3.59 / 3.59 mW
     - 3.79 / 4.11 mW
     - 2.59 / 2.64 mW
   * - mean clock arrival at SS, TT, FF (``clk``)
     - 294.6, 219.8, 178.3 / 300.9, 224.7, 182.4 ps
     - 320.7, 239.1, 194.0 / 321.9, 239.6, 194.0 ps
     - 339.6, 248.7, 197.0 / 340.1, 248.9, 197.1 ps
   * - clock skew, port register skew (sign-off)
     - 76.0, 12.2 / 73.2, 13.8 ps
     - 60.0, 12.9 / 63.8, 12.4 ps
     - 69.6, 17.1 / 77.8, 22.4 ps
   * - IR drop, SLVT share
     - 0.95 %, 3.62 % / 1.12 %, 4.29 %
     - 1.16 %, 7.76 % / 1.15 %, 7.90 %
     - 1.22 %, 1.74 % / 1.16 %, 1.88 %
   * - synthesized cells, placed cells, cell area
     - 34,509, 39,000, 6,680.9 um2 / 33,503, 38,483, 6,668.3 um2
     - 33,942, 39,023, 6,690.3 um2 / 34,117, 39,285, 6,741.7 um2
     - 34,509, 38,967, 6,573.0 um2 / 33,503, 38,123, 6,519.4 um2
   * - routed wire, final utilization
     - 280,581 um, 59.50 % / 281,206 um, 59.45 %
     - 328,864 um, 59.55 % / 330,597 um, 59.78 %
     - 285,437 um, 65.31 % / 284,589 um, 65.04 %
   * - first global route: tightest window
     - 98 % at (60.4, 31.9) um (run 028)
     - 119 % / 108 % at (29.6, 62.7) um
     - 96 % at (79.8, 109.4) um (run 028)
   * - worst setup path at SS
     - lane 7's ``product_first`` into ``real_total[1]`` / ``res_ready`` into ``res_data[78]``
     - ``res_ready`` / ``res_ready`` into ``res_data[46]``
     - (run 027 not traced) / lane 5's ``imag_total[11]``

The 1.0 grade's and the compact derivative's netlists come out of synthesis with 1,006 cells
fewer than release 1.6's, and the 1,200 MHz grade's with 175 more, while the RTL gained seven
registers and an address comparison: synthesis maps the whole block again and its choices move
elsewhere. Every project check passed (scan shift through every chain, the four-state reset
simulation, utilization, Vt mix, clocks, lane loops, the clock structure check and its two broken
copies, the spares and the hand-off views), with the hold cell check holding open the 1,200 MHz
grade's two misses. The mutant draw counts the kernel write bench: by the testbench alone, which
is what binds at a release, 29 of 30 mutants over all modules are caught in each configuration
(bar 26), the one survivor being the refresh's enable that the kernel write bench catches, and
20 of 20 in control logic.

.. list-table:: Hold cells at FF by class on the routed block (``make report-hold-classes``), run 027 / run 028
   :header-rows: 1

   * - class
     - 1.0 grade
     - 1,200 MHz grade
     - compact derivative
   * - between clock gates (bar 60)
     - 44 / 41
     - 48 / **104**
     - 41 / 38
   * - scan jumps between clock groups (bar 60)
     - 34 / 35
     - 37 / 32
     - 37 / 27
   * - scan within a group
     - 35 / 49
     - 58 / 60
     - 35 / 37
   * - input ports
     - 411 / 511
     - 521 / 613
     - 637 / 443
   * - SRAM inputs
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - all (bar 650)
     - 531 / 642
     - **669** / **813**
     - **760** / 558

The 1,200 MHz grade's 104 cells between clock gates lie 67 on the request port's registers,
which hang at the control region's root, into the request queue's entries 0 to 3 (43 into entry
1, 20 into entry 0), 22 on the register unit's low word into its kernel gate on ``cfg_clk``, and
15 single cells or pairs. Entry 1's gate hangs below the cluster buffer that the tree stage gives
to the gates of the bus between the queue and the point generator, so it is clocked later than
the port registers that launch into it, and the clock ordering step can only delay a gate, not
bring one ahead of the root's registers. This is the draw-to-draw spread that the robustness
trial of runs 026 and 027 showed (77 to 242 cells between gates at other placement seeds), now
met by the release itself. ``tb/pending`` holds the two misses open (commit ``838c035``) for
``make check-hold-classes``; fewer would need a change of the clock structure, such as port
registers below a buffer of their own, which this run does not make. The compact derivative's
input ports take 443 cells against 637, and its total now meets the bar.

Clocks, SRAM leads, lanes and power by phase
============================================

.. list-table:: Clocks on the routed block, run 027 / run 028
   :header-rows: 1

   * - figure
     - 1.0 grade
     - 1,200 MHz grade
     - compact derivative
   * - clock regions' mean arrivals, spread at SS and FF (tree stage)
     - 8.3, 6.3 / 6.8, 4.4 ps
     - 4.3, 6.0 / 1.5, 9.0 ps
     - 2.0, 5.3 / 7.5, 3.4 ps
   * - SRAM leads at FF over their input registers (``make report-srams``)
     - 49.7 to 59.2 / 45.0 to 59.2 ps
     - 52.9 to 62.7 / 53.4 to 68.3 ps
     - 49.6 to 59.4 / 45.2 to 60.2 ps
   * - worst lane loop at SS
     - lane 4 +92.9 / lane 0 +93.8 ps
     - lane 2 +93.9 / lane 4 +97.5 ps
     - lane 2 +95.1 / lane 4 +92.2 ps

Banks 2 and 3 of the 1.0 grade and of the compact derivative lead their input registers by 45.0
to 45.3 ps at FF on average (45.3 and 45.0 ps in the 1.0 grade, 45.2 and 45.2 ps in the compact
derivative), on the bar of 45 ps, with no hold cell on any SRAM input. The SRAM inputs' hold slack
read after extraction against the router's estimate on the same blocks (``make
report-correlation``) differs by -0.8 and +0.1 ps on average at SS and FF in the 1.0 grade, +0.1
and +0.5 ps in the 1,200 MHz grade and -3.6 and -3.2 ps in the compact derivative.

Each lane's accumulate loop is given below from ``make check-lane-loops`` on the three signed-off
blocks (``build/checks/lane_loops.log`` and its ``GRADE=1200`` and ``GRADE=compact`` forms): the
worst path from the lane's total registers back to them at SS with the block's extraction, its
slack, its number of cells, flip-flops included, and its cells by threshold voltage. No loop
holds an RVT or SRAM cell.

.. list-table:: Each lane's worst accumulate-loop path at SS (``make check-lane-loops``, run 028): slack, cells, SLVT cells, LVT cells
   :header-rows: 1

   * - lane
     - 1.0 grade
     - 1,200 MHz grade
     - compact derivative
   * - 0
     - +93.8, 23, 11, 12
     - +114.4, 20, 13, 7
     - +102.7, 23, 16, 7
   * - 1
     - +119.6, 24, 18, 6
     - +114.1, 20, 14, 6
     - +108.3, 24, 21, 3
   * - 2
     - +128.6, 23, 15, 8
     - +116.6, 19, 12, 7
     - +115.8, 22, 14, 8
   * - 3
     - +138.5, 20, 2, 18
     - +129.7, 20, 14, 6
     - +120.7, 22, 13, 9
   * - 4
     - +148.5, 21, 4, 17
     - +97.5, 20, 14, 6
     - +92.2, 24, 16, 8
   * - 5
     - +96.1, 22, 12, 10
     - +104.0, 20, 14, 6
     - +122.6, 22, 17, 5
   * - 6
     - +119.2, 23, 16, 7
     - +117.1, 20, 14, 6
     - +117.0, 23, 16, 7
   * - 7
     - +126.3, 21, 8, 13
     - +99.4, 21, 15, 6
     - +110.1, 24, 14, 10

The 1.0 grade's worst loop, lane 0's ``imag_total[0]`` to ``imag_total[5]``, passes 23 cells, 11
of them SLVT (eight of the carry chain's nine full adders and an OR4, an XNOR2 and an OA21 beside
it) and 12 LVT, the flip-flops included. The loops with the most slack hold the fewest SLVT cells:
lanes 3 and 4 of the 1.0 grade, at +138.5 and +148.5 ps, hold 2 and 4.

.. list-table:: Power by phase at the workload, TT, with the SRAMs' allowance (``make power-report``), run 027 / run 028, in mW
   :header-rows: 1

   * - phase
     - 1.0 grade
     - 1,200 MHz grade
     - compact derivative
   * - kernel load
     - 31.2 / 31.2
     - 35.1 / 35.3
     - 30.8 / 30.9
   * - tile load
     - 44.3 / 44.4
     - 50.0 / 50.2
     - 44.1 / 44.0
   * - compute
     - 67.0 / 66.9
     - 75.2 / 75.9
     - 64.7 / 64.6
   * - waiting
     - 33.2 / 33.2
     - 37.6 / 37.9
     - 32.5 / 32.6

Views, pictures and records
===========================

``make views`` wrote abstracts equal to the committed ones in every configuration, so
``views/dgr.lef`` and ``views/dgr_1200/dgr.lef`` stay release 1.0's and
``views/dgr_compact/dgr.lef`` release 1.4's. The SS and FF timing models were renewed from working
builds of the same RTL and flow, one corner a session, in commit ``2cba770``; the clean clones
built them byte for byte, each whole run's ``rebuilt`` check found them equal, and ``make
views-check`` passed in every configuration. ``make doc-images`` on the three clones redrew the
pictures in ``doc/images``. ``runs/signoff.csv`` holds the three configurations' rows from these
runs.

``.ci/run`` on a clean clone of ``b285d5e`` (this run's record and documents on top of
``838c035``) with an empty home folder ended with ``ci: 8 passed, 0 failed`` in about 15 minutes.

What was not checked
====================

- The 1,200 MHz grade misses the bar of 60 hold cells between clock gates and the bar of 650 in
  all, as ``tb/pending`` says, with the cause above. The tree stage's clock ordering was not
  changed to mend it.
- The mean clock insertion at SS stays later than release 1.5's in every configuration (300.9,
  321.9 and 340.1 ps against 290.4, 286.5 and 297.3 ps). The mend does not touch the tree.
- The robustness trial of runs 026 and 027 was not repeated on this netlist.
- The bound of 9 ``cfg_clk`` cycles for a write with a refresh is derived from the RTL's cycle
  counts and the constraints' crossing bound; no test measures the register port's latency.
- The kernel write bench runs in the sign-off's coverage and mutant checks only, on the RTL; the
  gate-level simulations run the testbench alone.
- The sign-off's DRC deck ran on a sample of each die's windows, as in every release.
