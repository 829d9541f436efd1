==========================================================
Run 029: a kernel fetch that no longer waits for a refresh
==========================================================

Release 1.7 follows a register-port write to a word of the cached phase pair with a refresh, a
read of the same address in the next cycle into the shadow words that hold it. The kernel unit's
``start_fetch`` waited for both cycles, so a request on another pair whose fetch fell due in the
write's cycle got its kernel two cycles late. Before release 1.7 the specification's latency
table allowed one cycle for a pending kernel access ("6, or 7 with a register-port kernel access
pending"); release 1.7 had widened it to "8 when that access is a write with a refresh". This run
mends the kernel unit so that an access delays a fetch by one cycle at most, adds a test that
fails before the mend, lays out all three configurations again and signs them off.

The mend
========

``start_fetch`` no longer waits for ``refresh`` (commit ``8b4bc44``). When a fetch is wanted in
the refresh cycle it takes the memory cycle, the refresh read is dropped (``refresh_read <=
refresh & ~start_fetch``) and the write is acknowledged in the cycle in which a plain write is
(``refresh_dropped`` joins the acknowledge). The fetch replaces the whole shadow with words read
after the write, so every pass and every request after ``reg_ack`` still computes with the new
word; the gap of 10 cycles, the one-time kernel read per pass and the interface's access latency
are kept. The specification's latency table, Kernel access and Partial groups give the one-cycle
figure again (kernel ready by T + 8).

The kernel write bench (``tests/dgr_kernel_write_tb.sv``, commit ``a84f21a``) gained the case:
two pairs that share no phase take turns in the shadow, a one-channel request on the idle block
gives its result after 85 cycles with no access at ``LANES`` = 8, and a write to a word of the
cached pair, a ``KDATA_LO`` read and a write to a word of no held pair are each raised in 61
trials half a ``clk`` cycle apart, from 24 cycles before to 6 after the request's acceptance. A
trial whose result comes more than one cycle late fails. Simulator runs of the bench:

.. list-table:: The bench's sweep across a fetch (simulator, ``LANES`` = 8 unless named), trials at 85 / 86 / 87 cycles
   :header-rows: 1

   * - run
     - release 1.7's kernel unit
     - mended kernel unit
   * - write to a cached word, seed 1, 937.5 ps
     - 57 / 2 / **2**, fails
     - 59 / 2 / 0, passes
   * - the same, seed 2, 833.3 ps
     - 57 / 2 / **2**, fails
     - seed 1: 59 / 2 / 0, passes
   * - the same, seed 1, ``LANES`` = 4 (by a ``defparam``, not in the tree)
     - 57 / 2 / **2**, fails
     - 59 / 2 / 0, passes
   * - read, and write to another word
     - 59 / 2 / 0 each
     - 59 / 2 / 0 each

Seed 2 at 937.5 ps passed on the mended unit as well. The fault
``tests/faults/kernel_fetch_held_by_refresh.patch`` puts the wait back; the sign-off's ``faults``
check passes 3 of 3 faults in every configuration, and the coverage check runs the bench in
Verilator. Commit ``46003ca`` lets one task serve the bench's register writes and reads; the
simulator runs above gave the same lines at the same times after it.

New layout, not an ECO
======================

The RTL is past its freeze, so the mend needed a metal-only change on release 1.7's routed
blocks or new layouts. In release 1.7's synthesized netlist (a rebuild of ``a3070ab``) the
``refresh`` register's output feeds three gates, among them an AND5 of the fetch start and the
NOR2 before ``refresh_read``, so a change of a few spare gates looked possible. It would have needed release 1.7's RTL as a committed base beside the mended RTL,
a netlist edit found anew in each configuration's synthesis, and the same edit on the synthesized
netlist for the sign-off's ``equiv`` check. Each configuration's whole flow from the RTL takes
about 12 minutes here, so all three were laid out again from the mended RTL with release 1.7's
flow, and no ECO script or metal-only patch was made. The cost is a new draw of every stage:
synthesis maps the whole block again, and the clock structure's hold cells move with it (below).

The compact derivative's power
==============================

Laid out this way, the compact derivative read 44.078 mW at the workload in the sign-off's power
check, against its goal of 44.0 mW. A rebuild of release 1.7 from commit ``a3070ab`` read
43.985 mW, as release 1.7's sign-off did. The sign-off's power by instance of the two builds,
summed by kind:

.. list-table:: Compact derivative, power at the workload by kind of cell (sign-off's power check, instance list), in mW
   :header-rows: 1

   * - kind
     - release 1.7 rebuilt
     - mended RTL
     - mended RTL, spare flops gated
   * - combinational and other cells
     - 2.828
     - 2.873
     - 2.880
   * - clock tree leaf buffers
     - 1.683
     - 1.711
     - 1.568
   * - other clock tree buffers
     - 0.458
     - 0.468
     - 0.407
   * - spare cells (of them, the spare flops)
     - 0.109
     - 0.123 (0.122)
     - 0.004
   * - clock ordering pads
     - 0.072
     - 0.081
     - 0.076
   * - flip-flops, clock gates, SRAMs, trunk and cluster buffers, hold cells
     - 11.835
     - 11.823
     - 11.841
   * - total of the list
     - 16.985
     - 17.078
     - 16.775
   * - sign-off power (with the SRAMs' allowance)
     - 43.985
     - 44.078
     - 43.775

The rise is spread over the draw: 0.045 mW in combinational cells, 0.028 mW in leaf buffers and
0.013 mW in spare cells, whose count rose from 957 to 1,067 because more tiles crossed the spare
grid's dense-register rule. The 813 hold cells took 0.006 mW. The spare flops, which hold tied
data, took 0.122 mW at their clock pins in every cycle.

Commit ``3c58767`` gives the derivative (``spare_flop_gating`` in ``flow/compact.tcl``) a clock
gate for the spare flops of each clock region, ``clk_spare_gate_REGION`` at the flops' centroid,
hung on the region's tree. Its test enable is ``scan_en``, so the chains still shift through the
flops, and its enable is the core reset, the inverted output of the core reset synchroniser's
last stage, so the flops' clock runs only while the core is reset. A first form with the enable
tied low stopped the clock for the timer as well, and the tree stage failed on "no arrival of
clk at spare_lane04_flop/CLK". A metal-only change that uses a spare flop moves its clock pin onto
a branch of its region's tree beside it. 89 spare flops hang below the four gates (47 in the
lanes, 26 in the control region, 12 in the banks, 4 in the weights); the 8 spare flops of
``cfg_clk`` stay on it. The list falls by 0.303 mW: 0.119 mW at the spare cells and 0.204 mW in
the tree buffers that fed them, less 0.020 mW that the new draw adds elsewhere. The working build
read 43.775 mW in the sign-off's power check. The bases, with 5 to 6 mW
below their goals, set nothing and keep the spare flops on their trees.

The sign-offs
=============

Each configuration was built and signed off from a clean clone beside the locked files, with
empty build and home folders, one after another: the 1.0 grade at ``5288007`` by ``make signoff
RECORD=1``, the 1,200 MHz grade at ``3c58767`` by ``make GRADE=1200 signoff RECORD=1`` and the
compact derivative at ``46003ca`` by ``make GRADE=compact signoff RECORD=1``. ``5288007`` holds
the mend (``8b4bc44``), the bench and its fault (``a84f21a``), the bases' timing models
(``d4e081d``, written from working builds of the same RTL and flow; the clones rebuilt them byte
for byte) and their ``tb/pending`` rows. ``3c58767`` adds the spare flop gate of the tree stage,
which only the compact derivative's settings turn on, and ``46003ca`` the compact derivative's
timing models (``075b18b``), its ``tb/pending`` rows (``be296d1``) and the bench's one access
task. Each whole run ended in SIGNOFF PASS with 30 checks passed and frozen, antenna, levels and
record not applicable, and each ``make signoff`` went on to pass every project and view check,
the hold cell check reading OPEN on the rows of ``tb/pending``. The 1.0 grade's clone, brought to
``46003ca``, rebuilt to the same ``6_eco.def``, ``6_eco.gds`` and ``6_eco.v`` (MD5 equal), and
``signoff run --only bench,coverage,mutants,faults`` passed at ``46003ca`` in both bases' clones.

.. list-table:: Sign-off, run 028 (release 1.7) / run 029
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
     - +56.1, +210.2 / +51.5, +217.0 ps
     - +18.6, +146.2 / +21.5, +145.7 ps
     - +64.7, +225.7 / +50.2, +207.6 ps
   * - hold at SS, FF
     - +28.2, +10.0 / +25.3, +10.1 ps
     - +25.5, +10.0 / +24.8, +10.2 ps
     - +26.0, +9.5 / +27.7, +9.9 ps
   * - ``rtl`` check, registers proved
     - 8,413 of 8,413 / 8,411 of 8,411
     - 8,406 of 8,406 / 8,414 of 8,414
     - 8,401 of 8,401 / 8,388 of 8,388
   * - coverage (lines, branches), mutants (all, control)
     - 100 %, 100 %; 30 of 30, 20 of 20 / the same
     - the same / the same
     - the same / the same
   * - power at the workload (goal)
     - 45.0 / 44.9 mW (50.2)
     - 50.0 / 49.7 mW (56.4)
     - 43.985 / 43.775 mW (44.0)
   * - of it, the clock network
     - 3.59 / 3.48 mW
     - 4.11 / 3.83 mW
     - 2.64 / 2.48 mW
   * - mean clock arrival at SS, TT, FF (``clk``)
     - 300.9, 224.7, 182.4 / 300.7, 224.3, 181.8 ps
     - 321.9, 239.6, 194.0 / 320.4, 238.8, 193.5 ps
     - 340.1, 248.9, 197.1 / 338.4, 247.8, 196.1 ps
   * - clock skew, port register skew (sign-off)
     - 73.2, 13.8 / 58.6, 24.4 ps
     - 63.8, 12.4 / 48.1, 19.2 ps
     - 77.8, 22.4 / 69.5, 23.1 ps
   * - IR drop, SLVT share
     - 1.12 %, 4.29 % / 1.13 %, 3.71 %
     - 1.15 %, 7.90 % / 1.23 %, 6.59 %
     - 1.16 %, 1.88 % / 1.14 %, 2.44 %
   * - synthesized cells, placed cells, cell area
     - 33,503, 38,483, 6,668.3 um2 / 33,936, 38,608, 6,643.1 um2
     - 34,117, 39,285, 6,741.7 um2 / 33,967, 39,149, 6,716.3 um2
     - 33,503, 38,123, 6,519.4 um2 / 33,936, 38,903, 6,580.3 um2
   * - routed wire, final utilization
     - 281,206 um, 59.45 % / 281,981 um, 59.33 %
     - 330,597 um, 59.78 % / 329,309 um, 59.67 %
     - 284,589 um, 65.04 % / 288,472 um, 65.35 %
   * - first global route: tightest window
     - 98 % at (60.4, 31.9) um / 94 % at (95.8, 119.7) um
     - 108 % / 114 % at (29.6, 62.7) um
     - 96 % at (79.8, 109.4) um / 101 % at (29.6, 85.5) um
   * - worst setup path at SS
     - ``res_ready`` into ``res_data[78]`` / the weight unit's ``g_copy[6].copy[1]`` into lane 6's ``imag_rows[16]``
     - ``res_ready`` into ``res_data[46]`` / ``res_ready`` into ``res_data[8]``
     - lane 5's ``imag_total[11]`` / lane 6's ``imag_rows[33]`` into its ``imag_product[23]``

The 1.0 grade's setup slack, +51.5 ps, lies 27.7 ps below release 1.5's +79.2 ps, as releases
1.6 and 1.7 did (+49.1 and +56.1 ps). Its worst path at SS, timed again on the routed block with
its extraction (+50.9 ps in the router's timer), runs from the weight unit's copy register of
lane 6 (``g_copy[6].copy[1]``, fanout 19) through two inverters, an AO32 of the product rows, an
XOR2 and four full adders into lane 6's ``imag_rows[16]``: its clock reaches the launching register
at 321.6 ps and the capturing one at 273.3 ps, so 48.3 ps of the period go to skew between the
weight unit's and lane 6's clocks. The 1,200 MHz grade (+21.5 ps against +25.8 ps) and the compact
derivative (+50.2 ps against +56.2 ps) lie within 10 ps of release 1.5's.

The rebuilt synthesis maps the whole block again: the 1.0 grade's and the compact derivative's
netlists come out with 433 cells more than release 1.7's and the 1,200 MHz grade's with 150
fewer, while the RTL changed three lines of the kernel unit. Vt mix, IR drop and the regions' spread stay within
their bars. The mutant draw counts the kernel write bench; the testbench alone catches the same
share of mutants as in release 1.7 in every configuration (96.7 %, 29 of 30, against a bar of
85 %, and 100 %, 20 of 20, in control logic).

.. list-table:: Hold cells at FF by class on the routed block (``make report-hold-classes``), run 028 / run 029
   :header-rows: 1

   * - class
     - 1.0 grade
     - 1,200 MHz grade
     - compact derivative
   * - between clock gates (bar 60)
     - 41 / **91**
     - **104** / **95**
     - 38 / **132**
   * - scan jumps between clock groups (bar 60)
     - 35 / 37
     - 32 / 40
     - 27 / 46
   * - scan within a group
     - 49 / 19
     - 60 / 46
     - 37 / 15
   * - input ports
     - 511 / 597
     - 613 / 537
     - 443 / 742
   * - SRAM inputs
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - all (bar 650)
     - 642 / **749**
     - **813** / **725**
     - 558 / **945**

Release 1.7's layouts of the 1.0 grade and the compact derivative met both bars; release 1.8's
miss them in all three. The cells between clock gates come from a few buses whose capturing
gates are clocked later than their launching ones on the routed block. The clock arrivals at FF
on the extracted routed blocks, read with a probe of register arrivals (not in the tree):

- 1.0 grade: 66 cells on the request queue's entry 1 (registers at 175.2 ps on average) into the
  point generator's state gate (187.7 ps), 16 on lane 7's rows gate into its product gate, and 6
  on the request port's registers (180.4 ps) into entry 2 (189.5 ps). In release 1.7's compact
  derivative, rebuilt from ``a3070ab``, the state gate's registers stood at 196.5 ps, within
  1.1 ps of every entry's (195.4 to 197.3 ps).
- 1,200 MHz grade: 71 cells on the request port's registers into entry 1, and 21 on the pass gate
  into five of the crossbar's select gates.
- Compact derivative: 85 cells on the rows gates of lanes 2, 7, 6 and 4 (176.6 to 183.4 ps) into
  their product gates (191.3 to 197.1 ps), 12 to 17 ps later, and 40 on entry 1 (198.4 ps) into
  the state gate (207.5 ps).

The tree stage hangs two gates below one buffer only where they share a direct bus of four
endpoints or more, and in this draw it did so for the state gate with entry 3 alone and for the
rows and product gates of lanes 0 and 5 alone. Its clock ordering can only delay a gate, and it
judges the buses on the placement estimate before repair: in the compact derivative it predicted
46 bits captured over 3 ps late, and the routed block holds these. ``tb/pending`` holds the six
misses open (commits ``5288007`` and ``be296d1``). A metal-only change on release 1.7's routed
blocks would have kept their hold cells; fewer cells in a new layout would need a change of the
clock structure, which this run does not make.

Clocks, SRAM leads, lanes and power by phase
============================================

.. list-table:: Clocks on the routed block, run 028 / run 029
   :header-rows: 1

   * - figure
     - 1.0 grade
     - 1,200 MHz grade
     - compact derivative
   * - clock regions' mean arrivals, spread at SS and FF (tree stage)
     - 6.8, 4.4 / 7.9, 7.5 ps
     - 1.5, 9.0 / 4.5, 8.9 ps
     - 7.5, 3.4 / 10.0, 5.9 ps
   * - SRAM leads at FF over their input registers (``make report-srams``)
     - 45.0 to 59.2 / 49.0 to 66.7 ps
     - 53.4 to 68.3 / 51.3 to 61.8 ps
     - 45.2 to 60.2 / 48.6 to 59.2 ps
   * - worst lane loop at SS
     - lane 0 +93.8 / lane 7 +102.5 ps
     - lane 4 +97.5 / lane 3 +78.6 ps
     - lane 4 +92.2 / lane 2 +97.7 ps

Each lane's accumulate loop is given below from ``make check-lane-loops`` on the three signed-off
blocks (``build/checks/lane_loops.log`` and its ``GRADE=1200`` and ``GRADE=compact`` forms, run
by ``make signoff``): the worst path from the lane's total registers back to them at SS with the
block's extraction, its slack, its number of cells, flip-flops included, and its cells by
threshold voltage. No loop holds an RVT or SRAM cell.

.. list-table:: Each lane's worst accumulate-loop path at SS (``make check-lane-loops``, run 029): slack, cells, SLVT cells, LVT cells
   :header-rows: 1

   * - lane
     - 1.0 grade
     - 1,200 MHz grade
     - compact derivative
   * - 0
     - +150.6, 22, 13, 9
     - +111.6, 19, 11, 8
     - +132.9, 21, 15, 6
   * - 1
     - +126.5, 20, 1, 19
     - +131.0, 20, 13, 7
     - +135.9, 20, 2, 18
   * - 2
     - +150.2, 21, 4, 17
     - +109.7, 21, 10, 11
     - +97.7, 23, 14, 9
   * - 3
     - +129.7, 21, 1, 20
     - +78.6, 19, 4, 15
     - +131.2, 21, 1, 20
   * - 4
     - +136.7, 23, 15, 8
     - +108.3, 20, 11, 9
     - +117.3, 24, 16, 8
   * - 5
     - +117.3, 23, 8, 15
     - +116.6, 21, 11, 10
     - +126.9, 23, 15, 8
   * - 6
     - +125.1, 21, 0, 21
     - +94.1, 18, 12, 6
     - +102.2, 21, 0, 21
   * - 7
     - +102.5, 24, 16, 8
     - +90.3, 20, 3, 17
     - +110.2, 22, 10, 12

The 1,200 MHz grade's worst loop, lane 3's ``imag_total[0]`` to ``imag_total[14]`` at +78.6 ps, is
the tightest of the release: 19 cells, 15 of them LVT and 4 SLVT. The 1.0 grade's worst, lane 7's ``real_total[0]`` to ``real_total[26]``, holds 16 SLVT cells
of 24.

.. list-table:: Power by phase at the workload, TT, with the SRAMs' allowance (``make power-report``), run 028 / run 029, in mW
   :header-rows: 1

   * - phase
     - 1.0 grade
     - 1,200 MHz grade
     - compact derivative
   * - kernel load
     - 31.2 / 31.2
     - 35.3 / 35.2
     - 30.9 / 30.7
   * - tile load
     - 44.4 / 44.4
     - 50.2 / 50.0
     - 44.0 / 43.9
   * - compute
     - 66.9 / 66.7
     - 75.9 / 75.2
     - 64.6 / 64.4
   * - waiting
     - 33.2 / 33.1
     - 37.9 / 37.7
     - 32.6 / 32.4

Views, pictures and records
===========================

``make views`` wrote abstracts equal to the committed ones in every configuration, so
``views/dgr.lef`` and ``views/dgr_1200/dgr.lef`` stay release 1.0's and
``views/dgr_compact/dgr.lef`` release 1.4's. The SS and FF timing models were renewed from working
builds, one corner a session, in commits ``d4e081d`` and ``075b18b``; the clean clones built them
byte for byte, each whole run's ``rebuilt`` check found them equal, and ``make views-check``
passed in every configuration. ``make doc-images`` on the three clones redrew the pictures in
``doc/images``. ``runs/signoff.csv`` holds the three configurations' rows from these runs.

``.ci/run`` on a clean clone of ``46003ca`` with an empty home folder ended with ``ci: 8
passed, 0 failed`` in about 25 minutes; the commits after it change documents, pictures and
``runs/signoff.csv`` only.

What was not checked
====================

- Every configuration misses the bars of 60 hold cells between clock gates and of 650 in all,
  as ``tb/pending`` says, with the causes above. The clock structure was not changed to mend it,
  and the metal-only change on release 1.7's blocks that would have kept their hold cells was not
  made.
- The mean clock insertion at SS stays later than release 1.5's in every configuration.
- The robustness trial of runs 026 and 027 was not repeated on this netlist.
- The kernel write bench runs in the sign-off's coverage and mutant checks only, on the RTL; the
  gate-level simulations run the testbench alone. Its sweep runs at ``LANES`` = 8 in the tree; the
  ``LANES`` = 4 run above used a ``defparam`` outside the tree.
- The bound of 9 ``cfg_clk`` cycles for a write with a refresh, and of 8 when a fetch takes the
  refresh's cycle, is derived from the RTL's cycle counts and the constraints' crossing bound; no
  test measures the register port's latency.
- The spare flop gate of the compact derivative was not used by a metal-only change; that its
  flops still take a change once their clock pin is moved is reasoned, not shown.
- ``make report-correlation``, ``make report-classes`` and ``make report-fields`` were not run on
  these layouts.
- The sign-off's DRC deck ran on a sample of each die's windows, as in every release.
