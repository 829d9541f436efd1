Release 1.5: the rank as a tree of full adders
==============================================

Run 024 left one compare point of the sign-off's ``rtl`` check open: in the 1,200 MHz grade's
routed netlist, ``u_scheduler.rank_q[11][1]`` rested on 64 random runs of 20,000 cycles. Each
slot's rank counts the older first members of the group. The RTL summed the fifteen terms in a
chain of one-bit additions, while synthesis builds a tree of full adders, so the check's miter
had no equal point inside the sum and the solver stopped at its limit of 3,000 conflicts on that
one bit. This run judges three forms of the rank in the RTL, chooses one, proves it equal to
release 1.4's scheduler register by register, and signs off all three configurations with it.

Every form was built in its own worktree of commit ``8b514dc`` (release 1.4's RTL, flow and
constraints) with its own build folder: ``make GRADE=... synth floorplan pdn place eco`` for the
1.0 grade, the 1,200 MHz grade and the compact derivative. The sign-off's ``rtl`` check ran
alone on each placed netlist (a scratch copy of the configuration naming ``3_place.def``) and on
each routed one (``6_eco.def``), every run with its own ``--out``. The scheduler's placed slack
comes from ``runs/025_scheduler_slack.tcl``, which reads ``3_place.odb`` at SS in ``func`` with
the flow's placement estimate of the wires. The release 1.4 form (the chain) was built the same
way to placement; its routed figures are run 024's, whose netlists are the same.

The forms
---------

Chain (release 1.4)
   ``rank[i] = rank[i] + (first_q[j] & older[j][i])`` for j from 0 to 15.

Tree of full adders (run 024's trial)
   The fifteen terms of the other slots in slot order, summed by eleven full adders written as
   a function that returns ``{majority, a ^ b ^ c}``: five take the terms three at a time, one
   sums the upper three sums and one that sum with the lower two (bit 0), one the upper three
   carries, one the first sum's carry with the lower two carries, one their sums with bit 0's
   carry (bit 1), and the last gives bits 2 and 3. Run 024 found this tree, up to the order of
   each adder's pins, as bit 1 of every slot's rank in the netlists that synthesis built from
   the chain in every configuration.

Same tree, arithmetic adders
   The same tree, with each full adder written as the two-bit sum ``{1'b0, a} + {1'b0, b} +
   {1'b0, c}`` in place of the majority and parity.

Group counts
   A smaller partition: each group of three terms is counted as a two-bit sum, and the five
   counts are added in a chain in slot order.

Each form proved equal to release 1.4's scheduler, register by register, with the equivalence
step that ``make equiv-scheduler`` runs (below), before it was laid out.

.. list-table:: The forms at synthesis and placement
   :header-rows: 1

   * - form, configuration
     - synthesis cells, area (um2)
     - placed cells, utilization
     - flow's placed setup
     - scheduler's placed setup: all, rank, chosen (ps)
   * - chain, 1.0 grade
     - 33,577, 11,584.7
     - 36,668, 58 %
     - +64.4
     - 267.5, 321.9, 329.7
   * - chain, 1,200 MHz
     - 33,871, 11,607.8
     - 36,986, 58 %
     - +28.7
     - 249.9, 293.6, 306.4
   * - chain, compact
     - 33,577, 11,584.7
     - 36,657, 64 %
     - +41.2
     - 255.1, 305.5, 325.8
   * - tree, 1.0 grade
     - 34,518, 11,633.4
     - 37,625, 58 %
     - +46.7
     - 209.9, 311.6, 324.2
   * - tree, 1,200 MHz
     - 33,951, 11,613.6
     - 37,080, 58 %
     - +13.6
     - 229.9, 298.9, 320.6
   * - tree, compact
     - 34,518, 11,633.4
     - 37,645, 64 %
     - +28.4
     - 218.4, 283.0, 300.6
   * - arithmetic tree, 1.0 grade
     - 33,578, 11,578.7
     - 36,642, 58 %
     - +33.3
     - 259.0, 324.0, 329.7
   * - arithmetic tree, 1,200 MHz
     - 34,049, 11,616.9
     - 37,303, 58 %
     - +18.0
     - 197.2, 310.3, 322.2
   * - arithmetic tree, compact
     - 33,578, 11,578.7
     - 36,675, 64 %
     - +46.2
     - 277.9, 311.3, 329.8
   * - group counts, 1.0 grade
     - 33,450, 11,574.3
     - 36,539, 58 %
     - +48.3
     - 290.8, 313.1, 319.9
   * - group counts, 1,200 MHz
     - 33,907, 11,615.7
     - 37,044, 58 %
     - +9.1
     - 285.7, 288.8, 303.3
   * - group counts, compact
     - 33,450, 11,574.3
     - 36,569, 64 %
     - +55.7
     - 235.1, 296.0, 310.9

Placed cells leave out taps, fill and the SRAMs. The compact derivative takes the 1.0 grade's
synthesis, netlist for netlist. The scheduler's paths keep 197 ps or more in every form and
configuration, and its rank and chosen flags 283 ps or more, so none of the forms comes near the
block's worst paths, which lie in the lanes, the ports and the result unit.

The cell counts move by up to 941 at synthesis, but not in the rank: synthesized alone for area
(``tools/synth_scheduler.tcl``), the scheduler takes 6,112 cells (911.3 um2) with the chain,
6,076 (910.5 um2) with the tree, 6,056 (910.0 um2) with the arithmetic tree and 6,127
(911.7 um2) with the group counts. In the whole block the tree's 941 more cells of the 1.0
grade are spread over the cell types of every unit (605 more ``INVx1``, 356 more ``OR2x2``,
249 fewer ``AOI21x1``, 195 fewer ``OR5x1``, and so on, ``cells.txt`` of each synthesis), with
48.7 um2 (0.42 %) more area; the same form gives 80 more cells in the 1,200 MHz grade and the
arithmetic tree 1 more and 178 more. They are synthesis's choices for the rest of the block,
which move with any change of its input, not the price of the form.

.. list-table:: The forms through routing, and the ``rtl`` check
   :header-rows: 1

   * - form, configuration
     - ``rtl`` check on the placed netlist: registers, miter AND nodes, left
     - first global route
     - routed cells, flow's final setup
     - ``rtl`` check on the routed netlist
   * - chain, 1.0 grade
     - 8,404 of 8,404, 5,194, 0
     - clean
     - 38,189, +55.1 (run 024)
     - 8,404 of 8,404, 5,546, 0 (run 024)
   * - chain, 1,200 MHz
     - 8,411 of 8,411, 5,546, 0
     - clean
     - 38,953, +29.5 (run 024)
     - 8,410 of 8,411, 5,536, 226: ``rank_q[11][1]`` on random cycles (run 024)
   * - chain, compact
     - 8,407 of 8,407, 5,195, 0
     - clean
     - 38,095 (run 023)
     - 8,407 of 8,407, 5,195, 0 (run 024)
   * - tree, 1.0 grade
     - 8,402 of 8,402, 313, 0
     - clean
     - 38,876, +67.1
     - 8,402 of 8,402, 313, 0
   * - tree, 1,200 MHz
     - 8,400 of 8,400, 343, 0
     - clean
     - 39,459, +25.5
     - 8,400 of 8,400, 341, 0
   * - tree, compact
     - 8,411 of 8,411, 313, 0
     - clean
     - 39,121, +50.2
     - 8,411 of 8,411, 313, 0
   * - arithmetic tree, 1.0 grade
     - 8,405 of 8,405, 312, 0
     - clean
     - 38,367, +44.6
     - 8,405 of 8,405, 312, 0
   * - arithmetic tree, 1,200 MHz
     - 8,398 of 8,398, 309,341, 0
     - 1 track of overflow on M6
     - not routed
     - not run
   * - arithmetic tree, compact
     - 8,405 of 8,405, 313, 0
     - clean
     - 38,325, +46.5
     - 8,405 of 8,405, 313, 0
   * - group counts, 1.0 grade
     - 8,401 of 8,401, 5,328, 0
     - clean
     - 38,514, +40.4
     - 8,401 of 8,401, 5,340, 0
   * - group counts, 1,200 MHz
     - 8,405 of 8,406, 4,993, 211: ``rank_q[0][1]`` on random cycles
     - 2 tracks of overflow on M6
     - not routed
     - not run
   * - group counts, compact
     - 8,405 of 8,405, 5,315, 0
     - clean
     - 38,426, +40.8
     - 8,405 of 8,405, 5,329, 0

The miter is ``rtl/abc.aig`` of the check's folder, the combinational miter of the compare
points that the check hands to its solver, and "left" is what the solver returned in
``abc.rest.aig``. Each check that closed every point printed "N of N registers' next states
proved equal to the RTL" and no "not a full proof" note.

Why the tree
------------

- **Proof.** The tree of full adders is the only form that closed every compare point of all
  three configurations, placed and routed. Its miters hold 313 to 343 AND nodes against about
  5,200 to 5,550 for the chain and the group counts, because each adder of the netlist now has
  an equal point in the RTL and the solver never has to search a whole sum. The group counts
  keep the chain's kind of miter (4,993 to 5,340 AND nodes) and left ``rank_q[0][1]`` of the
  1,200 MHz grade's placed netlist on random cycles, as the chain had left ``rank_q[11][1]`` of
  its routed one. The arithmetic tree closed every point where it was checked, but in the
  1,200 MHz grade's placed netlist its miter grew to 309,341 AND nodes, so its proof rests on
  more than the tree's shape.
- **Routing.** In the 1,200 MHz grade the arithmetic tree and the group counts each left the
  first global route with overflow, 1 and 2 tracks on M6 in the window (29.6, 59.8) to
  (31.9, 65.0) um, and the route stage stopped before detailed routing, as it does on any
  overflow. The chain's and the tree's first routes of the same grade are clean, with their
  tightest window at 95 % near (67.3, 27.4) um for the tree. The 1,200 MHz grade's first route
  is the one with the least room (``runs/019_first_route_room.rst``), and these two netlists
  tipped it; the floorplan and flow settings were left as released.
- **Cost.** The tree adds 941 cells at synthesis in the 1.0 grade and the compact derivative
  and 80 in the 1,200 MHz grade, and 687, 506 and 1,026 cells to the routed blocks (1.3 to
  2.7 %). As shown above, the form itself is no larger than the chain; the growth is
  synthesis's different choices elsewhere in the block. The scheduler keeps over 200 ps of
  placed setup slack.

The tree is therefore taken for release 1.5 (commit ``21dae81``), in all three configurations.
Each form was built once; none needed a second attempt.

The scheduler against release 1.4's
-----------------------------------

``make equiv-scheduler`` takes ``rtl/dgr_scheduler.sv`` and ``rtl/dgr_clock_gate.sv`` from
release 1.4's commit ``28ecee7`` and from the working tree, synthesizes each scheduler alone, and
runs three paired jobs (``tools/equiv_scheduler.sh``): release 1.4's RTL against the new
netlist, the new RTL against its own netlist, and the new RTL against release 1.4's netlist.
Every job pairs each of the scheduler's 1,228 register bits with its namesake (``registers:
paired``) and ended with a certificate that the checker accepted::

   equiv-scheduler: rtl/dgr_scheduler.sv against release 1.4's (commit 28ecee7)
   equiv-scheduler: reference: Note: [FLOW-040] 6112 cells, 1228 of them registers, area 911.3; ...
   equiv-scheduler: candidate: Note: [FLOW-040] 6076 cells, 1228 of them registers, area 910.5; ...
   equiv-scheduler: reference_to_candidate: exit 0, Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict, register by register, ...
   equiv-scheduler: candidate_to_candidate: exit 0, Verdict: EQUIVALENT (exit 0): ...
   equiv-scheduler: candidate_to_reference: exit 0, Verdict: EQUIVALENT (exit 0): ...
   equiv-scheduler: PASS, every register paired and proved equal in all three jobs

``make equiv-scheduler-selftest`` gives the rank's last leaf adder the term before its last in
place of the last, so that one slot is counted twice and another not at all, and the proof
found the difference::

   equiv-scheduler: reference_to_candidate: exit 1, Verdict: NOT-EQUIVALENT (exit 1)
   equiv-scheduler: reference_to_candidate: the designs differ at rank_q[15][0]$_DFF_P_:data in frame 1; suspect cell _10088_ (FAx1_ASAP7_75t_L)
   equiv-scheduler: candidate_to_candidate: exit 0, Verdict: EQUIVALENT (exit 0): ...
   equiv-scheduler: candidate_to_reference: exit 1, Verdict: NOT-EQUIVALENT (exit 1)
   equiv-scheduler-selftest: PASS, the proof found the difference

The step needs a clone that holds commit ``28ecee7``; ``make ci`` does not run it. The
same proof on a clean clone of ``b3a6cfa`` with an empty home folder
(``make equiv-scheduler-selftest``, which runs ``make equiv-scheduler`` first) printed the same
verdicts, and on a clone of depth one it stopped at once with ``equiv-scheduler: FAIL, this clone
lacks release 1.4's commit 28ecee7``. The three forms of this run each passed the same three jobs before layout.

The bench, coverage and mutants on the tree (``signoff run signoff/dgr.toml --only
lock,design,bench,mutants,coverage`` in the tree's worktree, beside the same run of the chain):
every bench run passed; lines 632 of 632 and branches 196 of 196 (the chain: 612 and 194);
mutants 30 of 30 and 20 of 20 caught, as for the chain. The mutant draw moved with the RTL and
put one mutant into the new rank code (``first_q[15]`` inverted in a term), which the ``loads``
run caught. The coverage notes are the chain's.

Whole sign-offs
---------------

With the tree in the RTL (commit ``21dae81``) and the timing models renewed from its layouts
(``f26d93c``), each configuration was signed off from its own clean clone of ``f26d93c`` (the 1.0
grade again from ``8195494``, in the section on the SRAM clock lead below) with an
empty build folder and an empty home folder: ``make signoff RECORD=1``, ``make GRADE=1200
signoff RECORD=1`` and ``make GRADE=compact signoff RECORD=1``, the two bases side by side and
the derivative after them. The routed DEFs of the bases equal those of the tree's worktree above
byte for byte (sha256 ``ad1d30fa…`` and ``570d2684…``). The last lines of each sign-off::

   SIGNOFF PASS dgr: 29 passed; not applicable: lock, frozen, antenna, levels, record
   figures: ... synth_cells=34509 ... cell_area_um2=6559.3 wire_length_um=2.7695e+05 power_mw=43.729 period_ns=0.9375 setup_slack_ns=0.071731 hold_slack_ns=0.009725 ...
   SIGNOFF PASS dgr_1200: 29 passed; not applicable: lock, frozen, antenna, levels, record
   figures: ... synth_cells=33942 ... cell_area_um2=6601.7 wire_length_um=3.2577e+05 power_mw=48.383 period_ns=0.8333 setup_slack_ns=0.025845 hold_slack_ns=0.008457 ...
   SIGNOFF PASS dgr_compact: 30 passed; not applicable: frozen, antenna, levels, record
   figures: ... synth_cells=34509 ... cell_area_um2=6559.1 wire_length_um=2.8788e+05 power_mw=43.563 period_ns=0.9375 setup_slack_ns=0.056178 hold_slack_ns=0.008945 ...

and of each ``rtl`` check (the 1,200 MHz grade's; the others differ only in their counts)::

   PASS  rtl          6 of 6 items passed, 688 s
         ports: the same port bits as the RTL
         outputs: 116 of 116 outputs proved equal to the RTL
         registers: 8400 of 8400 registers' next states proved equal to the RTL
         clocks: 8349 of 8349 registers' clocks and edges proved equal to the RTL
         resets: 8349 of 8349 registers' resets and sets proved equal to the RTL
         macros: 675 of 675 macro inputs proved equal to the RTL
         note: compared only with scan_en = 0
         note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more

None of the three printed a "not a full proof" note. The bases' clones lay under
``/var/cache``, where no locked bench stands beside them, so their ``lock`` check read not
applicable, with a note that it found no locked files to compare; the derivative's clone lay
beside the project's own folder and passed ``lock``, and ``signoff run signoff/NAME.toml --only
lock`` passed for all three configurations in the project's working tree at ``f26d93c``, whose
uncommitted changes were this record and the documents. ``RECORD=1`` wrote the three
configurations' rows of ``runs/signoff.csv``, which are copied unchanged into the commit that
lands this record.

In each clone, after the sign-off: ``make checks`` and ``make views-check`` (run by ``make
signoff``: scan shift through all eight chains, reset from X, utilization, Vt mix, clocks, lane
loops, spare report, Liberty, LEF, footprint, netlist equivalence and SDC of the views, each
view check's self-test), ``make floorplan-check``, ``make reports``, ``make power-report`` and
``make doc-images``. All passed.

.. list-table:: Release 1.5 beside releases 1.3 and 1.4
   :header-rows: 1

   * - figure
     - 1.0 grade, 1.3 (run 020) / 1.5 (``8195494``)
     - 1,200 MHz grade, 1.3 (run 021) / 1.5
     - compact, 1.4 (run 023) / 1.5
   * - synthesis cells (sign-off)
     - 33,568 / 34,509
     - 33,862 / 33,942
     - 33,568 / 34,509
   * - placed cells, final
     - 38,189 / 39,093
     - 38,953 / 39,459
     - 38,095 / 39,121
   * - standard-cell area (sign-off)
     - 6,529.4 / 6,566.6 um2
     - 6,576.8 / 6,601.7 um2
     - 6,502.0 / 6,559.1 um2
   * - utilization at the floorplan, final
     - 56.42, 58.8 / 56.64, 58.98 %
     - 56.52, 59.0 / 56.55, 59.14 %
     - 62.44, 65.0 / 62.68, 65.24 %
   * - setup slack SS (sign-off)
     - +57.6 / +79.2 ps
     - +29.1 / +25.8 ps
     - +54.3 / +56.2 ps
   * - hold slack SS, FF
     - +18.9, +9.6 / +25.9, +10.1 ps
     - +24.5, +10.1 / +26.1, +8.5 ps
     - +21.6, +10.1 / +25.9, +8.9 ps
   * - hold cells at FF
     - 751 / 919
     - 1,091 / 1,239
     - 737 / 912
   * - of them between clock gates, on SRAM inputs, on ports
     - 38, 0, 424 / 231, 0, 409
     - 283, 0, 449 / 514, 0, 380
     - 114, 0, 367 / 232, 0, 392
   * - spares, share of the cell area
     - 1,056, 1.98 / 1,056, 1.90 %
     - 1,078, 2.02 / 1,045, 1.87 %
     - 968, 1.76 / 990, 1.78 %
   * - worst lane loop
     - lane 7, +104.2 / lane 6, +125.1 ps
     - lane 6, +95.4 / lane 1, +110.9 ps
     - lane 7, +77.1 / lane 4, +69.1 ps
   * - power at the workload (goal)
     - 43.6 / 43.7 mW (50.2)
     - 48.4 / 48.4 mW (56.4)
     - 43.5 / 43.6 mW (44.0)
   * - static IR drop, worse rail
     - 0.92 / 0.73 %
     - 0.81 / 0.81 %
     - 0.85 / 0.81 %
   * - SLVT share of cells
     - 1.40 / 1.17 %
     - 4.96 / 5.36 %
     - 1.52 / 1.58 %
   * - routed wire (sign-off)
     - 279,386 / 280,774 um
     - 320,510 / 325,772 um
     - 291,066 / 287,885 um
   * - ``rtl`` check, registers proved
     - 8,404 of 8,404 / 8,402 of 8,402
     - 8,410 of 8,411 / 8,400 of 8,400
     - 8,407 of 8,407 / 8,411 of 8,411

The release 1.3 and 1.4 figures are those of runs 020, 021 and 023 (hold cells by class from
run 023's table), and of run 024 for the ``rtl`` check. Every bar of the limits holds in all three: setup and hold
at SS and FF, every lane's loop, IR drop within 3 % per rail, SLVT at most 35 %, the sustained
workload at 99 % of peak and power within each goal. The derivative keeps 0.44 mW below its goal
of 44.0 mW.

What moved, and why
-------------------

The whole block moved, not the scheduler alone: synthesis made other choices across the design
for the changed input, and placement, the clock tree and repair followed. The setup slack rose
by 21.6 ps in the 1.0 grade and fell by 3.3 ps in the 1,200 MHz grade, whose worst path is now
lane 6's product register instead of the ``res_ready`` port; the lane loops moved by tens of ps
as run 018 foretold. The hold cells grew in all three, nearly all between registers behind
different clock gates. Run 023 traced that class cell by cell: what moves it is which registers
share the first clock buffers, since a hold check gives back only the shared part of the launch
and capture clock paths; the new trees share them otherwise.

The SRAM clock lead
-------------------

In the first round, from ``f26d93c``, the clock gates of the 1.0 grade's banks 2 and 3 came to
lead their input registers by only 21.0 and 20.4 ps at FF (``make report-srams``), and 16 hold
cells sat on their inputs, where release 1.3 had none. The clock tree stage's report of that
build shows why::

   u_engine.g_bank\[2\].u_bank.u_memory.u_memory clock gate: lead at FF 17.3 ps on clknet_4_2__f_clk, 41.6 ps on clknet_leaf_0_clk, 24.4 ps behind a trim buffer; trimmed kept

Where a gate's lead is under 45 ps, the stage tries it one stage up, alone and behind a trim
buffer, and keeps the lead nearest to 50 ps of those of at least 45 ps. When none of the three
reached 45 ps, the trimmed place stood by default, though the trim buffer only takes lead back.
Commit ``fdbe87a`` keeps the longest lead in that case, and only then. Its rule picks the same
place as before wherever the trimmed lead reaches 45 ps, which is every gate that the stage moved
in the 1,200 MHz grade and the compact derivative: both rebuilt from ``8195494`` (the fix and
the 1.0 grade's renewed timing models) to the DEF and GDS of their sign-offs above, byte for byte
(``make GRADE=1200 eco`` and ``make GRADE=compact eco`` in a clean clone; sha256 of
``6_eco.def`` ``570d2684…`` and ``9c862b00…``, of ``6_eco.gds`` ``bbf74557…`` and
``e6064761…``). The 1.0 grade now keeps banks 2 and 3 one stage up (``raised kept``, 41.6 and
41.1 ps at the stage; 37.6 and 36.0 ps routed), and no hold cell sits on an SRAM input:

.. list-table:: The 1.0 grade before and after the fix
   :header-rows: 1

   * - figure
     - ``f26d93c``
     - ``8195494``
   * - setup, hold SS / FF (sign-off)
     - +71.7 ps, +24.9 / +9.7 ps
     - +79.2 ps, +25.9 / +10.1 ps
   * - SRAM clock leads at FF, routed
     - 20.4 to 51.6 ps
     - 36.0 to 52.5 ps
   * - hold cells: all, between clock gates, on SRAM inputs, on ports
     - 936, 240, 16, 399
     - 919, 231, 0, 409
   * - SRAM address hold at FF
     - 16.0 ps
     - 15.7 ps
   * - placed cells, cell area
     - 38,876, 6,559.3 um2
     - 39,093, 6,566.6 um2
   * - worst lane loop
     - lane 1, +117.9 ps
     - lane 6, +125.1 ps
   * - power at the workload
     - 43.73 mW
     - 43.72 mW

The 1.0 grade was signed off again from a clean clone of ``8195494``, beside the project's folder,
with empty build and home folders (``make signoff RECORD=1``), followed by ``make
floorplan-check``, ``make reports``, ``make power-report`` and ``make doc-images``; all passed::

   SIGNOFF PASS dgr: 30 passed; not applicable: frozen, antenna, levels, record
   figures: ... synth_cells=34509 ... cell_area_um2=6566.6 wire_length_um=2.8077e+05 power_mw=43.725 period_ns=0.9375 setup_slack_ns=0.079165 hold_slack_ns=0.010119 ...

Its ``rtl`` check again proved 8,402 of 8,402 registers, 116 of 116 outputs and 675 of 675 macro
inputs with no "not a full proof" note, and its ``lock`` check passed. ``RECORD=1`` renewed the
``dgr`` rows of ``runs/signoff.csv``. The table of the whole sign-offs above gives this run for the
1.0 grade. The banks' leads stay below the stage's aim of 45 ps, since no place that it tries
reaches it; their hold closes without cells.

Continuous integration
----------------------

``.ci/run`` on a clean clone of ``b3a6cfa`` (the records and documents of this release on top of
``f26d93c``) with an empty home folder ended with ``ci: 8 passed, 0 failed`` in 11 min 41 s.
After the SRAM clock lead fix, ``.ci/run`` on a clean clone of ``4e0bea3`` (this record's
figures of ``8195494``) with an empty home folder ended with ``ci: 8 passed, 0 failed`` in
11 min 27 s.

Views and pictures
------------------

``make views`` on the tree's routed blocks wrote abstracts equal to the committed ones byte for
byte in all three configurations, so ``views/dgr.lef`` and ``views/dgr_1200/dgr.lef`` stay release
1.0's and ``views/dgr_compact/dgr.lef`` release 1.4's; the SS and FF timing models were renewed
(``f26d93c``), and the 1.0 grade's again with the SRAM clock lead fix (``8195494``). In the whole runs the sign-off's ``rebuilt`` check found the committed views equal
to the built ones, and ``make views-check`` passed in each configuration: every port group within
5 ps of the flat routed block at SS and FF, the abstract against the layout and the frozen die,
the footprint (568 pins and the outline), the netlist's equivalence and both modes' SDC, with each
check's self-test failing on its bad input.

The pictures that the README and the run records show (``doc/images/``) were drawn again by
``make doc-images`` from the three clean builds: the routed layouts, the placed cells by unit
and the first global route's congestion map of each configuration. The 1,200 MHz grade's and
the derivative's congestion pictures in runs 021 and 023 are therefore now release 1.5's.

First global route
------------------

All three first global routes of release 1.5 are clean. The route stage's corridor report gives
their tightest windows of 4 x 4 gcells: in the 1,200 MHz grade (66.12, 28.50) um in the channel
between bank columns 2 and 3, 83.8 % over all layers with M3, M5 and M7 at 97.6, 92.6 and 90.3 %;
in the 1.0 grade (64.98, 14.25) um, just below that channel's south mouth, 89.5 %; in the compact
derivative (66.69, 55.86) um, inside its channel, 83.6 %. The request bands' tightest windows are 85.6 % (1.0 grade) and
83.5 % (compact), against 85.7 and 85.8 % in releases 1.3 and 1.4. The router's own note of
its fullest gcells points at (52.4, 118.6) um in the 1.0 grade (94 % of what detailed routing can
fill), (67.3, 27.4) um in the 1,200 MHz grade (95 %) and (29.6, 62.7) um in the compact
derivative (100 %), the spot over the bank array where the two rejected forms overflowed in the
1,200 MHz grade.

.. figure:: ../doc/images/release_1_5/dgr_first_route_congestion.png
   :width: 600

   The 1.0 grade of release 1.5 (commit ``8195494``), first global route of the route stage
   (after the router's congestion passes, before the repair on global routes and detailed
   routing), 301 x 233 gcells, drawn by the route stage and copied by ``make doc-images``. Each
   block of pixels is one gcell of 0.57 um; its colour is the share of the gcell's M2 to M7
   tracks that the routing guides of the nets running through it take: blue for none, grey for a
   quarter, yellow for half and red for all. Guides that stay within one gcell to reach a pin are
   not counted, and tracks under blockages count as free, so the SRAMs read blue and the map
   reads lower than the usage of the corridor report.

.. figure:: ../doc/images/release_1_5/dgr_1200_first_route_congestion.png
   :width: 600

   The 1,200 MHz grade of release 1.5 (commit ``f26d93c``, and ``8195494`` byte for byte), first global route, 301 x 233
   gcells, drawn and coloured as above (``make GRADE=1200 doc-images``).

.. figure:: ../doc/images/release_1_5/dgr_compact_first_route_congestion.png
   :width: 600

   The compact derivative of release 1.5 (commit ``f26d93c``, and ``8195494`` byte for byte), first global route, 286 x 221
   gcells, drawn and coloured as above (``make GRADE=compact doc-images``).

Release 1.4's three maps, which runs 021 and 023 show, are kept in ``doc/images/release_1_4/``.

Not checked
-----------

- The forms were judged on one build each; the three forms other than the tree were not taken
  further than the first global route of the 1,200 MHz grade, and no flow setting was tried to
  route them.
- The 1,200 MHz grade's overflow spot was located from the router's report; which nets crowd it
  was not traced.
- The hold-cell growth between clock gates was read from the reports and not traced cell by
  cell; the clock tree stage was changed only for the SRAM clock lead.
- The power figures rest on the SRAM's typical-only view and are estimates. The hold-class report
  times without parasitics.
- The DRC deck ran on its default sample of windows only (51 of 252 in the bases, 45 of 221 in
  the derivative).
