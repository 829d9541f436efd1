=============================
Dunegrass-DGR release notes
=============================

Release 1.8
===========

Release 1.8 changes the RTL after the freeze for one finding against the specification's latency
table, which before release 1.7 allowed a register-port kernel access to delay a request's kernel
by one cycle. Release 1.7's refresh made a write to a word of the cached pair delay a waiting
fetch of another pair by two cycles, its own and the refresh's, so such a request gave its result
two cycles late; its results were right. A fetch that falls due in the refresh cycle now takes
that cycle, the refresh is dropped and the write is acknowledged as a plain write, since the
fetch replaces the whole shadow with words read after the write. An access delays a fetch by one
cycle at most, and the latency table, Kernel access and Partial groups give that figure again.
The gap of 10 cycles, the one-time kernel read of every pass, the new word for every pass and
request after ``reg_ack`` and the register port's latency are release 1.7's. Ports, register map
(``ID`` 32'h4447_5202), clocks, constraints, limits, die, pins, abstracts, the clock structure
and the scan order are release 1.7's; the netlists, layouts and timing models are new. The
compact derivative's spare flops hang below a clock gate of each clock region that only
``scan_en`` and the core reset open, since its new layout read 44.078 mW against its goal of
44.0 mW with them on the tree.

The kernel write bench (``tests/dgr_kernel_write_tb.sv``) now raises a write to a cached word, a
read and a write to another word across the fetch of a request in 61 trials each and fails any
trial more than one cycle late; on release 1.7's kernel unit two trials of the write come two
cycles late, and ``tests/faults/kernel_fetch_held_by_refresh.patch`` shows the bench failing on
that change. No ECO script or metal-only patch was made: each configuration was laid out again
from the RTL. Run 029 (``runs/029_kernel_fetch_refresh.rst``) records the mend, the compact
derivative's power, the sign-offs and every lane's accumulate loop.

All three configurations end in SIGNOFF PASS from clean clones beside the locked files: the 1.0
grade at commit ``5288007``, the 1,200 MHz grade at ``3c58767`` and the compact derivative at
``46003ca``. Between them come only the tree stage's spare flop gate, which the compact
derivative's settings alone turn on, its timing models, its rows in ``tb/pending`` and one access
task in the kernel write bench; the 1.0 grade rebuilt at ``46003ca`` to the same DEF and GDS, and
the bench, coverage, mutant and fault checks of both bases passed again there. The ``rtl`` check proves every
register of each netlist: 8,411 in the 1.0 grade, 8,414 in the 1,200 MHz grade and 8,388 in the
compact derivative. Every project, spare and view check passes, with ``tb/pending`` holding open
the hold cell bars between clock gates (bar 60) and in all (bar 650) in every configuration.

.. list-table:: Figures of release 1.8 (run 029) beside release 1.7 (run 028)
   :header-rows: 1

   * - figure
     - 1.0 grade, 1.7 / 1.8
     - 1,200 MHz grade, 1.7 / 1.8
     - compact derivative, 1.7 / 1.8
   * - setup slack (sign-off)
     - +56.1 / +51.5 ps
     - +18.6 / +21.5 ps
     - +64.7 / +50.2 ps
   * - hold slack SS, FF
     - +28.2, +10.0 / +25.3, +10.1 ps
     - +25.5, +10.0 / +24.8, +10.2 ps
     - +26.0, +9.5 / +27.7, +9.9 ps
   * - power at the workload (goal)
     - 45.0 / 44.9 mW (50.2)
     - 50.0 / 49.7 mW (56.4)
     - 43.985 / 43.775 mW (44.0)
   * - power by phase: kernel load, tile load, compute, waiting
     - 31.2, 44.4, 66.9, 33.2 / 31.2, 44.4, 66.7, 33.1 mW
     - 35.3, 50.2, 75.9, 37.9 / 35.2, 50.0, 75.2, 37.7 mW
     - 30.9, 44.0, 64.6, 32.6 / 30.7, 43.9, 64.4, 32.4 mW
   * - hold cells at FF: between gates, scan jumps, all
     - 41, 35, 642 / 91, 37, 749
     - 104, 32, 813 / 95, 40, 725
     - 38, 27, 558 / 132, 46, 945
   * - mean clock arrival at SS
     - 300.9 / 300.7 ps
     - 321.9 / 320.4 ps
     - 340.1 / 338.4 ps

Release 1.7
===========

Release 1.7 changes the RTL after the freeze for one finding of the testbench's gap run. A
kernel write cleared the shadow kernel register whatever its address, so a partial group whose
kernel was ready while it waited for the gap deadline fetched it again, missed its start at
T + 9 and took its first tap 11 to 16 cycles after the last tap, against the 10 that the
requirements allow; its results were right. The kernel unit now leaves the shadow valid across a
write, and a write to one of the four words that the shadow holds is followed by a refresh, a
read of the same address into each shadow word that holds it, before the write is acknowledged.
Such a write takes up to 9 ``cfg_clk`` cycles at the register port. Ports, register map
(``ID`` 32'h4447_5202), clocks, constraints, limits, die, pins, abstracts, the clock structure
and the scan order are release 1.6's; the netlists, layouts and timing models are new. The
compact derivative's placer takes a routability target of 0.85 instead of 0.9, since the new
netlist left one M2 track of overflow in its first global route at the request band over bank 3.

The gap run of the testbench ends with 48 kernel writes at swept delays against a waiting
group; on release 1.6's RTL, 6 of them at 937.5 ps and 7 at 833.3 ps broke the gap and the
scheduler's ``gap_rule`` assertion. All 48 now meet it in every configuration, on the RTL and on
the netlists. A kernel write bench at the ports (``tests/dgr_kernel_write_tb.sv``) writes each
word of the cached pair in four situations and catches the one mutant of the refresh that the
testbench leaves, and ``tests/faults/kernel_refresh_lost.patch`` shows it failing. Writing the
word straight into the shadow, the other form judged, left 16 tracks of overflow beside the
compact derivative's kernel field. Run 028 (``runs/028_kernel_write_refresh.rst``) records the
forms, the sign-offs and every lane's accumulate loop with its cells by threshold voltage.

All three configurations end in SIGNOFF PASS from clean clones of commit ``ad8374a`` beside the
locked files, and the ``rtl`` check proves every register of each netlist: 8,413 in the 1.0
grade, 8,406 in the 1,200 MHz grade and 8,401 in the compact derivative. Every project, spare and
view check passes at commit ``838c035``, whose ``tb/pending`` holds open the 1,200 MHz grade's
104 hold cells between clock gates (bar 60) and 813 in all (bar 650). The compact derivative's
total falls to 558 and meets its bar.

.. list-table:: Figures of release 1.7 (run 028) beside release 1.6 (run 027)
   :header-rows: 1

   * - figure
     - 1.0 grade, 1.6 / 1.7
     - 1,200 MHz grade, 1.6 / 1.7
     - compact derivative, 1.6 / 1.7
   * - setup slack (sign-off)
     - +49.1 / +56.1 ps
     - +20.7 / +18.6 ps
     - +51.2 / +64.7 ps
   * - hold slack SS, FF
     - +26.8, +10.1 / +28.2, +10.0 ps
     - +21.1, +10.1 / +25.5, +10.0 ps
     - +27.2, +10.3 / +26.0, +9.5 ps
   * - power at the workload (goal)
     - 45.0 / 45.0 mW (50.2)
     - 49.6 / 50.0 mW (56.4)
     - 43.985 / 43.985 mW (44.0)
   * - power by phase: kernel load, tile load, compute, waiting
     - 31.2, 44.3, 67.0, 33.2 / 31.2, 44.4, 66.9, 33.2 mW
     - 35.1, 50.0, 75.2, 37.6 / 35.3, 50.2, 75.9, 37.9 mW
     - 30.8, 44.1, 64.7, 32.5 / 30.9, 44.0, 64.6, 32.6 mW
   * - hold cells at FF: between gates, scan jumps, all
     - 44, 34, 531 / 41, 35, 642
     - 48, 37, 669 / 104, 32, 813
     - 41, 37, 760 / 38, 27, 558
   * - mean clock arrival at SS
     - 294.6 / 300.9 ps
     - 320.7 / 321.9 ps
     - 339.6 / 340.1 ps

Release 1.6
===========

Release 1.6 designs the top of the ``clk`` tree from the floorplan and the data flow. The RTL,
die, pins, abstracts, constraints, limits and scan-chain count are release 1.5's in all three
configurations. The netlists after placement, the layouts and the timing models are new.

The ``clk`` sinks fall into four clock regions (``banks``, ``lanes``, ``weights``, ``control``)
by a table of unit and instance names in ``flow/clock_regions.tcl``, which the tree stage and
the scan stitching read in every configuration. A root buffer beside the ``clk`` pin drives one
repeater for each region, and each repeater that region's driver, at the free site nearest the
centroid of the region's registers, so that every branch has two stages and the same wire length.
The tree stage builds the gated nets first and the region nets in a second call, hangs gates
that exchange a direct bus below a buffer of their own, hangs each SRAM gate in its region's tree
at the lead nearest 54 ps at FF, pads the early regions' drivers, and fails where a register hangs
below another region's driver, a trunk cell moved or was resized, or the regions' mean arrivals
lie more than 10 ps apart. ``make check-clock-structure-bad`` shows that check failing on a
driver moved by one site and on a register hung below another region's driver. The scan chains
are stitched by region, then clock group, then place, and once the tree stands, before its
timing repair, the tree stage orders each chain's runs of one clock group again within each
region (``flow/scan_order.tcl``): every join's hold slack at FF is predicted from the two clock
pins' early and late arrivals, their shared clock path and the join's length, and the runs are
laid in the order and direction that costs the least scan wire and lacking slack. ``make
doc-images`` draws the clock structure of each configuration
(``doc/images/*_clock_structure.png``).

Hold cells at FF on the repaired routed blocks fall from 919, 1,239 and 912 to 531, 669 and 760,
those between clock gates from 231, 514 and 232 to 44, 48 and 41, and those on scan jumps between
clock groups from 220, 224 and 217 to 34, 37 and 37. No hold cell sits on an SRAM input, and every
SRAM leads its input registers by 49.6 to 62.7 ps at FF on the routed block. The compact
derivative's clock tree is lean (BUFx4 and BUFx8 gated trees, a BUFx12 trunk), since the bases'
tree took its power to 45.22 mW against its goal of 44.0 mW. The release misses some of its own
targets. ``tb/pending`` holds open the bar of 650 hold cells in all in the 1,200 MHz grade and the
compact derivative, whose input ports take 521 and 637 cells as their clocks arrive later. Its
mean clock insertion at SS is later than release 1.5's in every configuration (294.6, 320.7 and
339.6 ps against 290.4, 286.5 and 297.3 ps), and a trial with release 1.4's scheduler at two
placement seeds kept 77 to 242 hold cells between clock gates, and one of its four builds stopped
at its first route. Run 026 (``runs/026_clock_structure.rst``) gives the three structures tried,
each region's figures and the causes; run 027 (``runs/027_scan_order.rst``) the scan order, the
release's sign-offs and the trial.

All three configurations end in SIGNOFF PASS from clean clones of commit ``d3d3c23`` beside the
locked files, with every project, spare and view check passing, and the ``rtl`` check proves
every register of each netlist: 8,406 in the 1.0 grade, 8,405 in the 1,200 MHz grade and 8,407 in
the compact derivative. The first builds of the release, without the scan order (run 026, the
bases of commit ``9c32fd0`` and the compact derivative of commit ``e95bb4c``), signed off too and
are replaced.

.. list-table:: Figures of release 1.6 (run 027) beside release 1.5 (run 025)
   :header-rows: 1

   * - figure
     - 1.0 grade, 1.5 / 1.6
     - 1,200 MHz grade, 1.5 / 1.6
     - compact derivative, 1.5 / 1.6
   * - setup slack (sign-off)
     - +79.2 / +49.1 ps
     - +25.8 / +20.7 ps
     - +56.2 / +51.2 ps
   * - hold slack SS, FF
     - +25.9, +10.1 / +26.8, +10.1 ps
     - +26.1, +8.5 / +21.1, +10.1 ps
     - +25.9, +8.9 / +27.2, +10.3 ps
   * - power at the workload (goal)
     - 43.7 / 45.0 mW (50.2)
     - 48.4 / 49.6 mW (56.4)
     - 43.6 / 43.985 mW (44.0)
   * - power by phase: kernel load, tile load, compute, waiting
     - 30.6, 43.8, 64.3, 32.2 / 31.2, 44.3, 67.0, 33.2 mW
     - 34.6, 49.4, 72.6, 36.5 / 35.1, 50.0, 75.2, 37.6 mW
     - 30.5, 43.7, 64.1, 32.1 / 30.8, 44.1, 64.7, 32.5 mW
   * - hold cells at FF: between gates, scan jumps, all
     - 231, 220, 919 / 44, 34, 531
     - 514, 224, 1,239 / 48, 37, 669
     - 232, 217, 912 / 41, 37, 760

Release 1.5
===========

Release 1.5 changes the RTL after the freeze for one reason from a sign-off report: the ``rtl``
check, which compares the final netlist with the RTL, left ``u_scheduler.rank_q[11][1]`` of the
1,200 MHz grade's release 1.4 netlist on random cycles (run 024). Each slot's rank in
``dgr_scheduler`` is now written as the tree of eleven full adders that synthesis builds, over
the fifteen terms of the other slots in slot order, in place of a chain of one-bit additions.
Function, ports, register map (``ID`` 32'h4447_5202), outline, pins, abstracts, constraints and
limits are release 1.4's in all three configurations. Only the netlists, layouts and timing
models are new.

Run 025 (``runs/025_rank_tree.rst``) judged three forms of the rank in all three configurations:
the tree, the same tree with each adder written as a two-bit sum, and group counts of three
terms added in a chain. Only the tree closed the proof of every placed and routed netlist and
routed the 1,200 MHz grade without overflow; its miters hold 313 to 343 AND nodes, against
about 5,500 for the chain. ``make equiv-scheduler`` proves the new scheduler equal to release
1.4's, every one of its 1,228 register bits paired with its namesake, and its self-test sees the
proof fail on a rank that counts one slot twice.

The clock tree stage now keeps the longest of the SRAM clock leads that it tries where none
reaches its aim of 45 ps; it had kept the trimmed one, which left two of the 1.0 grade's SRAMs
leading their input registers by about 21 ps at FF and 16 hold cells on their inputs. The other
two configurations never reach that case and rebuild byte for byte.

All three configurations end in SIGNOFF PASS from clean checkouts, the 1.0 grade of commit
``8195494`` and the other two of ``f26d93c``, which ``8195494`` rebuilds to the same DEF and GDS,
with every project check and view check passing, and the ``rtl`` check of each proves every
register, output and macro input with no point on random cycles: 8,402 registers in the 1.0
grade, 8,400 in the 1,200 MHz grade and 8,411 in the compact derivative, with 116 outputs and
675 macro inputs each.

.. list-table:: Figures of release 1.5 (run 025) beside releases 1.3 and 1.4
   :header-rows: 1

   * - figure
     - 1.0 grade, 1.3 / 1.5
     - 1,200 MHz grade, 1.3 / 1.5
     - compact derivative, 1.4 / 1.5
   * - setup slack (sign-off)
     - +57.6 / +79.2 ps
     - +29.1 / +25.8 ps
     - +54.3 / +56.2 ps
   * - hold slack SS, FF
     - +18.9, +9.6 / +25.9, +10.1 ps
     - +24.5, +10.1 / +26.1, +8.5 ps
     - +21.6, +10.1 / +25.9, +8.9 ps
   * - power at the workload (goal)
     - 43.6 / 43.7 mW (50.2)
     - 48.4 / 48.4 mW (56.4)
     - 43.5 / 43.6 mW (44.0)
   * - ``rtl`` check, registers proved
     - 8,404 of 8,404 / 8,402 of 8,402
     - 8,410 of 8,411 / 8,400 of 8,400
     - 8,407 of 8,407 / 8,411 of 8,411

Run 025 gives the cells, areas, hold cells, spares, lane loops and the rest beside each
release's. The whole block moved with the new netlists, not the scheduler alone: hold cells grew
to 919, 1,239 and 912 (from 751, 1,091 and 737), nearly all between registers behind different
clock gates, and none sits on an SRAM input. The README lists this among the weak points.

Release 1.4
===========

Release 1.4 adds ``dgr_compact``, the compact derivative of the 1.0 grade, built with
``make GRADE=compact``. It is release 1.3's RTL with the 1.0 grade's clock, ports, modes,
constraints and every bar of its limits, in a core of 160.704 x 123.660 um at 62 % starting
utilization and a die of 162.864 x 125.820 um (20,492 um2, 9.5 % below the bases'). Its bank
array stands 56 rows above the core edge, so that the request band keeps its height, its channel
mouths are kept clear 3 um past each side, and its register unit, synchronisers and kernel unit
are guided into the field below the kernel SRAM (``runs/022_compact_floorplan.rst``). Its pins
keep release 1.0's order, layers and shapes along the shorter edges, and its abstract and timing
models are in ``views/dgr_compact/``.

The derivative ends in SIGNOFF PASS from a clean checkout of commit ``d82a1b3``, with every
project check and view check passing (``runs/023_compact_release.rst``): setup +54.3 ps, hold
+21.6 ps at SS and +10.1 ps at FF, 43.5 mW at the workload against its goal of 44.0 mW, worst lane
loop +77.1 ps, static IR drop 0.85 %, 1.52 % SLVT, 968 spares (1.76 % of the cell area) and a
clean first global route whose tightest window is as full as the 1.0 grade's.

The two bases of release 1.3 are the product and are unchanged: rebuilt from the same commit,
their final DEF and GDS equal release 1.3's byte for byte. New reports serve all three
configurations: ``make report-fields`` (cell area and density by floorplan field) and
``make report-wires`` (routed wire by net class), and the route stage's corridor report gives the
tightest window in the lane column and in the request band.

The RTL-to-netlist proof
------------------------

Run 024 (``runs/024_rtl_proof.rst``) ran the sign-off's ``rtl`` check alone on the final
netlists of a clean checkout of commit ``28ecee7``, which are those of runs 020, 021 and 023. It
proves every register of the 1.0 grade (8,404) and of the compact derivative (8,407), and 8,410 of
the 1,200 MHz grade's 8,411: ``u_scheduler.rank_q[11][1]`` rests on 64 random runs of 20,000
cycles, the same in three runs from the same solver input. The README's weak points say what
the check proves for each configuration.

Release 1.4's RTL writes the rank of each slot as a chain of sixteen additions of one bit, and
synthesis builds it as a tree of full adders; the solver, which stops each call at 3,000
conflicts, then finds no equal point inside the sum. So in release 1.4 the ``rtl`` check's pass
of the 1,200 MHz grade is not a full proof: one compare point of 25,900 rests on random cycles.
Release 1.5 writes the rank as that tree and closes the proof in every configuration (below).

Release 1.3
===========

Release 1.3 is the second base of both grades, ``dgr`` and ``dgr_1200``, from one RTL. Change 1
is in the RTL and the model: ``ERROR[1]`` is set once a tap weight has saturated since the last
core reset, its two flops run on the ungated clock, and ``ID`` reads 32'h4447_5202. The
testbench is change 1's bench. Each of the nine SRAMs is clocked through its own
``ICGx4_ASAP7_75t_L``, enabled in exactly the cycles in which the macro is accessed, with
``scan_en`` as test enable. The clock tree stage hangs each gate where release 1.2's SRAM clock
buffer hung and, where that leaves a lead under 45 ps at FF, a stage higher behind a trim buffer,
so that every SRAM leads the registers that launch its inputs by 46 to 63 ps at FF in both grades
and no hold cell sits on an SRAM input.

The change-1 metal stage, its patches, configurations and views have left the head; release
1.2's commit ``cad9534`` still builds them. The spare stage and spare report stay in both bases.
The placement now pads the crossbar's select cells and aims its routability at 90 % of the
tracks, so that the first global route is clean with every spare grid tried in both grades
(``runs/019_first_route_room.rst``). Run 018 (``runs/018_spares_and_lane_loops.rst``) showed that
the spares push no lane cell apart.

Both grades end in SIGNOFF PASS from a clean checkout of commit ``6e198dc``
(``runs/020_second_base_1066.rst``, ``runs/021_second_base_1200.rst``), with every project check
and view check passing and nothing pending. The abstracts equal release 1.0's byte for byte.

.. list-table:: Figures of release 1.3
   :header-rows: 1

   * - figure
     - 1.0 grade
     - 1,200 MHz grade
   * - setup slack
     - +57.6 ps (1.2: +47.8)
     - +29.1 ps (1.2: +36.0)
   * - hold slack SS / FF
     - +18.9 / +9.6 ps
     - +24.5 / +10.1 ps
   * - power at the workload, TT
     - 43.6 mW (1.2: 62.8, goal at most 50.2)
     - 48.4 mW (1.2: 70.5, goal at most 56.4)
   * - power by phase: kernel load, tile load, compute, waiting
     - 30.5, 43.7, 64.2, 32.1 mW
     - 34.5, 49.4, 72.6, 36.5 mW
   * - SRAM clock pins
     - 6.6 mW (1.2: 25.8)
     - 6.9 mW (1.2: 29.1)
   * - worst lane loop
     - lane 7, +104.2 ps
     - lane 6, +95.4 ps
   * - placed cells, hold cells
     - 38,189, 751
     - 38,953, 1,091
   * - static IR drop
     - 0.92 %
     - 0.81 %
   * - SLVT share, final utilization
     - 1.40 %, 58.8 %
     - 4.96 %, 59.0 %
   * - spares
     - 1,056, 1.98 %
     - 1,078, 2.02 %

Release 1.2
===========

Release 1.2 puts spare cells into the base of both grades and carries the first change request
through them as a metal-only ECO. The bases are ``dgr`` and ``dgr_1200`` as before, from the same
RTL and synthesis, with about 2 % of the standard-cell area in spare clusters
(``runs/015_spare_cells.rst``). Their die, pins, supply pins and LEF are release 1.0's. Change 1
(``runs/016_change_1.rst``) adds ``ERROR[1]``, set once a tap weight has saturated since the last
core reset, and moves ``ID`` to 32'h4447_5202. It is wired from 23 spares on each routed base,
with no cell added, removed, moved or resized, and its revisions are ``dgr_eco1`` and
``dgr_1200_eco1`` with views in ``views/dgr_eco1`` and ``views/dgr_1200_eco1``.

All four sign-offs end in SIGNOFF PASS from a clean checkout of commit ``cad9534``
(``runs/017_release_1_2_clean.rst``), with the project's checks and view checks passing in both
grades; the figures below are theirs, and equal those of the working builds before. Two project
checks that had missed in the working builds were mended for that run: the timing models are now
written with each input of a gate timed alone, as sign-off's timer times it, so that the Liberty
view check's ``res_ready`` figure (7.1 ps off at 1.0 and 10.6 ps at 1,200 MHz) agrees with the
flat block; and the project's equivalence step is told which patched-RTL register each of change
1's four spare flops carries, so that it proves both changed netlists equal where it had ended
with no answer.

.. list-table:: Figures of release 1.2
   :header-rows: 1

   * - figure
     - 1.0 base
     - 1.0 change 1
     - 1,200 MHz base
     - 1,200 MHz change 1
   * - setup slack
     - +47.8 ps
     - +48.0 ps
     - +36.0 ps
     - +35.5 ps
   * - hold slack at FF
     - +9.8 ps
     - +10.1 ps
     - +10.1 ps
     - +10.0 ps
   * - spares (used)
     - 1,089 (0)
     - 1,089 (23)
     - 1,067 (0)
     - 1,067 (23)
   * - nets rerouted by the change
     - 
     - 48
     - 
     - 49

Release 1.0 is commit ``6676c85`` and release 1.1 commit ``2c031fb``; each still builds and signs
off from its own checkout, without spares.

Release 1.1
===========

Release 1.1 adds the 1,200 MHz grade of ``dgr``: the same RTL, ports, nine SRAMs, modes,
die, pins and supply pins as release 1.0, closed at an 833.3 ps core clock for a chip that feeds
its slices from 9,600 MT/s LPDDR5X. ``make GRADE=1200`` selects it, with its own constraints,
sign-off configuration (``signoff/dgr_1200.toml``), layout settings and build folder. Release
1.0 stays the default and still signs off as released.

The grade's release run 014 (``runs/014_release_1_1.rst``) was a whole sign-off from a clean
checkout of commit ``2c031fb`` with an empty build folder, ended in SIGNOFF PASS, and every
project check and view check passed. Release 1.1 is the design and flow of commit ``2c031fb``,
and the commits after it add only records and documents. An earlier release run, 012, was made
on a layout whose first global route left one track of overflow, and run 014 replaces it.

Figures of the release runs
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1,200 MHz grade, run 014
     - release 1.0, run 010
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup slack, ``func`` at SS
     - +33.1 ps (833.3 ps clock)
     - +80.5 ps (937.5 ps clock)
   * - hold slack at SS and FF, both modes
     - +23.3 ps and +10.0 ps
     - +25.7 ps and +10.0 ps
   * - worst lane accumulate loop at SS
     - +81.2 ps (lane 7)
     - +113.6 ps (lane 2)
   * - clock latency and skew at SS
     - 288 ps and 28.5 ps
     - 274 ps and 31.5 ps
   * - placed cells, of them hold cells
     - 37,938 and 941
     - 37,194 and 910
   * - standard-cell area, final utilization
     - 6,440 um2, 58.4 %
     - 6,398 um2, 58.2 %
   * - power at the workload, TT
     - 70.2 mW
     - 62.6 mW
   * - static IR drop
     - 8.6 mV (1.23 %)
     - 8.0 mV (1.15 %)
   * - SLVT share
     - 4.94 %
     - 1.58 %
   * - sustained workload
     - 99 % of peak
     - 99 % of peak

Changes
-------

- The grade is release 1.0's RTL synthesized against 833.3 ps. No RTL change was needed, so
  the RTL and release 1.0's netlist are untouched.
- Its floorplan copies every signal pin, layer and shape, from release 1.0's abstract, and its
  LEF equals release 1.0's byte for byte. ``make GRADE=1200 views-check`` compares the two
  footprints and fails on a moved pin.
- Its lanes are placed in regions of their own, two columns of four about a weight-unit strip.
  Against free placement with the same pins, each lane stays within about 26 x 23 um, hold cells
  fell from 1,220 to 941 and SLVT from 5.60 % to 4.94 %, and the worst slack stayed about the
  same. The weight broadcast and crossbar paths gave up slack and keep over 45 ps
  (``runs/011_1200_closure.rst``, ``runs/013_1200_route_overflow.rst``).
- The route stage stops when the first global route leaves any overflow, so that detailed
  routing starts only from a clean global route.
- ``make report-classes`` gives the worst path of each class with its wire, at placement and
  routed, and each unit's place.
- Each grade's pictures are drawn under its own name by ``make doc-images``, and the README
  takes a 600 px picture.

Open and weak points
--------------------

- The grade's worst path is the ``res_ready`` port into the result registers (+33.1 ps). Its
  window is the 363 ps left by the budget less the spread between its shortest and longest
  paths, so a clock offset does not widen it.
- The crossbar stays near the banks while the regions fix the lanes' places, so its wires into
  the lanes are longer than with free placement (mean 69 against 47 um), with 74.9 ps of
  slack. Drawing each lane's crossbar register into its lane halved those wires but left the
  first global route one track short.
- The sign-off's ``rtl`` check proved all 8,345 registers of the grade (run 014, and again in run
  024 on a clean checkout of ``2c031fb``).
- The sign-off's DRC deck runs on 51 of the die's 252 windows in each run. On release 1.0's
  layout it was run with seeds 1 to 14 besides the default draw, and the 15 runs checked 171
  distinct windows, all without a violation. Of the 81 windows never drawn, 20 lie wholly under
  an SRAM and 35 partly under one, and the draw favours windows with more wiring, so the last
  four seeds added one window between them (``runs/012_release_1_1.rst``).
- Release 1.0's open points stand for the grade too.

Release 1.0
===========

Release 1.0 delivers ``dgr``, the visibility degridder slice, as one flat hard macro in ASAP7
at 937.5 ps (1.0667 GHz), with eight MAC lanes and nine ``fakeram_256x64`` SRAMs. The RTL is
frozen at commit ``ec2a14a``, and the outline with it: a die of 171.234 x 132.300 um.

The block and its flow are those of commit ``6a8a45c``, signed off in run 009
(``runs/009_hold_at_cause.rst``). The release run 010 (``runs/010_release.rst``) repeated the
whole sign-off from a clean checkout of commit ``c8721e5`` with an empty build folder, ended in
SIGNOFF PASS with every project check and view check passing, and wrote the same recorded
figures. The release commit is ``6676c85``, which adds only that record and these documents.

Contents
--------

- RTL (``rtl/``), reference model (``model/``) and self-checking testbench (``tb/``), with
  twelve bench runs, random-start runs on the RTL (``make sim-random``) and a sign-off fault
  that proves the kernel request withdrawal is checked.
- Constraints for ``func`` and ``shift`` (``constraints/``).
- The layout flow from synthesis to the repaired routed block (``flow/``), with the tool
  settings in ``tools/``.
- Hand-off views built by ``make views``: GDS, LEF, routed netlist with its scan chains,
  Liberty at SS and FF, SPEF at SS and FF, and SDC by mode. The LEF and Liberty are committed
  in ``views/``. ``doc/integration.rst`` lists each view with its command and its check.
- The sign-off configuration (``signoff/dgr.toml``) with the locked limits, and the project's
  own checks (``make checks``, ``make views-check``).

Figures of the sign-off run
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - runs 009 and 010
   * - verdict
     - SIGNOFF PASS, 30 checks passed (frozen, antenna, levels and record not applicable)
   * - setup slack, ``func`` at SS
     - +80.5 ps
   * - hold slack at SS and FF, both modes
     - +25.7 ps and +10.0 ps
   * - shift setup slack at SS
     - +7.72 ns
   * - worst lane accumulate loop at SS
     - +113.6 ps (lane 2)
   * - clock latency and skew at SS
     - 274 ps and 31.5 ps
   * - placed cells, of them hold cells
     - 37,194 and 910
   * - standard-cell area, final utilization
     - 6,398 um2, 58.2 %
   * - power at the workload, TT
     - 62.6 mW, of which the SRAMs 54.0 mW
   * - static IR drop
     - 8.0 mV (1.15 %)
   * - SLVT share
     - 1.58 %
   * - sustained workload
     - 99 % of peak
   * - DRC, LVS
     - 0 violations, clean with the SRAMs as black boxes

Closed in this release
----------------------

- Hold is mended where it arises: the SRAM clocks lead their registers by two tree stages,
  hold repair uses delay cells and pads only the endpoints that miss, and hold cells fell from
  3,070 to 910.
- The wire estimate is fitted to extraction, and the routed stages are extracted by the same
  extractor that sign-off uses. The flow ends in a repair on that extraction, so hold at FF
  is the 10 ps that the flow aims at.
- The design's assertions hold from a random start, and the random-start runs are made on the
  RTL as well as on the netlists.
- The kernel request withdrawal during a core reset is checked by an assertion, and a
  sign-off fault shows the check failing without it.
- The scan shift check runs in four states from X.
- Every hand-off view is built from the signed-off database and checked once against it.

Open and weak points
--------------------

- The SRAM views are typical only, so every path through an SRAM is an estimate with a 10 %
  derate. The SRAMs are black boxes in the GDS and LVS, and the kit has no antenna rules and no
  LVS device extraction.
- About 860 hold cells remain: one delay cell on most input ports, whose minimum input delay
  is 0 at the mean arrival, and one on most scan jumps between clock groups and short paths
  between registers behind different clock gates.
- The Liberty models carry neither the reset pins' one-period bound nor the OCV derate. The
  SPEF at SS and FF is one extraction, because the kit's rules hold one corner.
- Mirrored orientations of the macro are not checked.
- The sign-off's ``rtl`` check proves 25,825 of the 25,826 compare points and rests the last,
  ``u_scheduler.rank_q[13][1]``, on 20,000 random cycles in 64 runs: 8,344 of 8,345 registers,
  116 of 116 outputs and 675 of 675 macro inputs (run 024, on a clean checkout of ``6676c85``).
  Its solver stops at a fixed effort on that bit, whose netlist adds the same 30 registers as
  the RTL but in a tree of ten full adders instead of the RTL's chain, so no reachable-state
  invariant is missing. A separate proof of that one cone over every value of its registers was
  reported as passed, outside the project, when release 1.1 was declared; no run record holds
  it. The project's own equivalence step (``make equiv``) proves the netlist equal at its
  outputs and SRAM pins with registers free, so it names no single register.
