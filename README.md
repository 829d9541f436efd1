# Dunegrass-DGR slice

Dunegrass-DGR is the visibility degridder slice of a radio imaging accelerator. It takes
requests that name a baseline-time sample in the uv plane, expands each into up to sixteen
spectral channels, groups channels that share a kernel phase pair, and convolves each
channel's 8x8 neighbourhood of a loaded 16x16-cell tile with a separable kernel. Eight MAC
lanes give eight complex visibilities per 64-cycle pass. The block is one flat macro in
ASAP7 with nine 256x64 SRAMs, eight cube banks and one kernel memory. It comes in two speed
grades with one footprint: release 1.0 at 1.0667 GHz (937.5 ps) and the 1,200 MHz grade
(833.3 ps) of release 1.1. Release 1.3 is the second base of both grades: the weight saturation
flag (`ERROR[1]`, `ID` 32'h4447_5202) is in its RTL, and every SRAM's clock runs only in the
cycles in which the SRAM is accessed. Release 1.4 adds `dgr_compact`, the compact derivative of
the 1.0 grade: the same RTL, clock and constraints in a die 9.5 % smaller. Release 1.5 writes the
scheduler's rank as the tree of full adders that synthesis builds, so that sign-off proves every
register of each configuration's netlist equal to the RTL. Release 1.6 designs the clock
structure from the floorplan and the data flow. Release 1.7 keeps the kernel in its shadow
register across a kernel write, so that a write no longer delays a waiting pass past the gap limit.
Release 1.8 lets a kernel fetch take the cycle of the refresh that follows such a write, so that a
kernel access delays a request by one cycle at most.

![Placed cells of release 1.0 by unit, spare clusters marked](doc/images/dgr_placement_units_small.png)

The picture is drawn by `make doc-images` from release 1.8's 1.0 grade (a clean clone of commit `5288007`, run 029): the
eight cube banks stand as a 2 x 4 array at the west edge and the kernel SRAM at the east edge,
the lanes fill the field between them with the weight unit at its centre, and the marked squares
are the spare clusters. `doc/images/dgr_1200_placement_units_small.png` shows the 1,200 MHz
grade, `doc/images/dgr_compact_placement_units_small.png` the compact derivative, and
`doc/images/dgr_layout.png`, `doc/images/dgr_1200_layout.png` and
`doc/images/dgr_compact_layout.png` the routed layouts.

## Status

Release 1.8 (commit `46003ca`) is the product, in all three configurations. It changes the RTL
after the freeze for one finding against the specification's latency table: a kernel write to a
word of the cached phase pair held a waiting fetch of another pair for its own cycle and the
refresh's, so the request behind it gave its result two cycles late, where a pending kernel access
may cost one. A fetch wanted in the refresh cycle now takes that cycle, the refresh is dropped
and the write is acknowledged as a plain write, since the fetch reads the whole pair after the
write. The kernel write bench (`tests/dgr_kernel_write_tb.sv`) raises three kinds of access across
a request's fetch in 61 trials each and fails on release 1.7's kernel unit. The die, pins,
abstracts, constraints, limits and scan order are release 1.7's, and so is the clock structure
but for the compact derivative's spare flop gates; the netlists, layouts and timing models are
new. The compact derivative's new layout read 44.078 mW against its
goal of 44.0 mW, so its spare flops now hang below a clock gate in each clock region that only
`scan_en` and the core reset open (`flow/compact.tcl`, `spare_flop_gating`). All three
configurations end in SIGNOFF PASS from clean clones beside the locked files, the 1.0 grade at
`5288007` (`make signoff RECORD=1`), the 1,200 MHz grade at `3c58767` (`make GRADE=1200 signoff
RECORD=1`) and the compact derivative at `46003ca` (`make GRADE=compact signoff RECORD=1`), with
every project, spare and view check passing and the `rtl` check proving every register. The
commits between them add only the tree stage's spare flop gate, which the compact derivative's
settings alone turn on, its views and `tb/pending` rows and one task of the kernel write bench;
the 1.0 grade rebuilt at `46003ca` to the same DEF and
GDS, and the bench, coverage, mutant and fault checks of both bases passed again there. Every
configuration now misses the hold cell bars between clock gates and in all, which `tb/pending`
holds open (below). No metal-only change or ECO script was made for this release: each
configuration was laid out again from the RTL. Run 029 (`runs/029_kernel_fetch_refresh.rst`) has
the mend, the compact derivative's power and the release's figures.

Release 1.7 (commit `838c035`) came before it, in all three configurations. It changes the RTL
after the freeze for one finding of the testbench's gap run: a kernel write cleared the shadow
kernel register whatever its address, so a partial group whose kernel was ready while it waited
for the gap deadline fetched it again and took its first tap up to 16 cycles after the last tap,
against the 10 that the requirements allow. A write now leaves the shadow valid, and a write to
one of the four words that the shadow holds is followed by a refresh, a read of the same address
into the shadow, before the write is acknowledged. The gap run's 48 kernel write trials now meet
the gap in every configuration, and a kernel write bench at the ports (`tests/dgr_kernel_write_tb.sv`)
covers the refresh. The clock structure, scan order, die, pins, abstracts, constraints and limits
are release 1.6's; the netlists, layouts and timing models are new, and the compact derivative's
placer takes a routability target of 0.85 to keep its first global route clean. All three
configurations end in SIGNOFF PASS from clean clones of `ad8374a` beside the locked files (`make
signoff RECORD=1` and its `GRADE=1200` and `GRADE=compact` forms), with every project, spare and
view check passing and the `rtl` check proving every register; the 1,200 MHz grade passes its
hold cell check only with two misses held open in `tb/pending` (commit `838c035`). No
metal-only change or ECO script was made for it. Run 028 (`runs/028_kernel_write_refresh.rst`)
has the mend, the forms judged and the release's figures.

Release 1.6 (commit `d3d3c23`) came before it, in all three configurations. It designed the top of
the `clk` tree from the floorplan and the data flow: four clock regions (banks, lanes, weights,
control) from a table of unit and instance names, a trunk from a root buffer beside the `clk` pin
through two matched stages to each region's driver, the gated trees built first and the regions'
trees in a second call, gates that share a direct bus below a buffer of their own, and the early
regions padded until their mean arrivals lie within 10 ps. The tree stage checks the structure
and fails on a moved trunk cell, a register below another region's driver or a wider spread. The
scan chains are stitched by region first, and once the tree stands the tree stage orders each
chain's runs of one clock group again by a predicted hold slack at every join. The RTL, die, pins,
abstracts, constraints and limits were release 1.5's. The compact derivative's tree is lean
(BUFx4 and BUFx8 gated trees, a BUFx12 trunk) to keep its power goal. All three configurations
ended in SIGNOFF PASS from clean clones of `d3d3c23` beside the locked files (`make signoff
RECORD=1` and its `GRADE=1200` and `GRADE=compact` forms), with every project, spare and view check
passing and the `rtl` check proving every register. Hold cells at FF on the routed blocks fell
from 919, 1,239 and 912 to 531, 669 and 760, and the bars of 60 between clock gates and 60 on scan
jumps were met in every configuration, but the 1,200 MHz grade and the compact derivative missed
the bar of 650 in all, and the mean clock insertion at SS was later than release 1.5's. Run 026 (`runs/026_clock_structure.rst`) judged the structures and first signed the
release off without the scan order; run 027 (`runs/027_scan_order.rst`) has the release's
figures. The clock structure of each configuration of release 1.8 is drawn in
`doc/images/dgr_clock_structure.png`, `doc/images/dgr_1200_clock_structure.png` and
`doc/images/dgr_compact_clock_structure.png`.

![Clock trunk and clock regions of release 1.8's 1.0 grade](doc/images/dgr_clock_structure.png)

Release 1.5 (commit `8195494`) came before release 1.6, in all three configurations. It changes the RTL
after the freeze for one finding of a sign-off report: the sign-off's `rtl` check, which compares
the final netlist with the RTL, had left one register of the 1,200 MHz grade,
`u_scheduler.rank_q[11][1]`, on random cycles instead of a proof (run 024). Each slot's rank in
the scheduler is now written as the tree of eleven full adders that synthesis builds, in place of
a chain of one-bit additions. Of three forms judged, it alone closed the proof of every placed
and routed netlist and routed the 1,200 MHz grade without overflow (`runs/025_rank_tree.rst`).
`make equiv-scheduler` proves the new scheduler equal to release 1.4's, each of its 1,228
register bits paired with its namesake. Function, ports, register map, outline, pins, abstracts,
constraints and limits are release 1.4's; the netlists, layouts and timing models are new. The
clock tree stage also keeps the longest of the SRAM clock leads that it tries where none reaches
its 45 ps aim, instead of the trimmed one, which had put 16 hold cells on two SRAMs' inputs in
the 1.0 grade; the other two configurations never reach that case and rebuild to the same DEF and
GDS byte for byte. All three configurations end in SIGNOFF PASS from clean checkouts with empty
build and home folders, the 1.0 grade from `8195494` (`make signoff RECORD=1`) and the 1,200 MHz
grade and compact derivative from `f26d93c` (`make GRADE=1200 signoff RECORD=1`,
`make GRADE=compact signoff RECORD=1`), with every project, spare and view check passing and
nothing pending, and each `rtl` check proves every register, all 116 outputs and all 675 macro
inputs with no point on random cycles: 8,402 registers in the 1.0 grade, 8,400 in the 1,200 MHz
grade and 8,411 in the compact derivative. The 1,200 MHz grade's checkout lay outside the folder
that holds the locked bench, so its `lock` check read not applicable; `signoff run --only lock`
passed for all three configurations at `f26d93c`, and the other two whole runs passed `lock`.
Release notes are in `doc/release_notes.rst`.

Release 1.3 is the second base of both grades, from one RTL. Change 1, which release 1.2 carried
only as a metal-only revision, is in the RTL and the model, and the testbench is change 1's bench.
Each of the nine SRAMs has its own clock gate (an `ICGx4_ASAP7_75t_L` enabled by the macro's
access), which the clock tree stage hangs where release 1.2's SRAM clock buffer hung and trims to
a lead of about 50 ps at FF. Power at the workload falls from 62.8 to 43.6 mW in the 1.0 grade and
from 70.5 to 48.4 mW in the 1,200 MHz grade, within the goals of 50.2 and 56.4 mW. Both grades end
in SIGNOFF PASS from a clean checkout of commit `6e198dc`, with every project check and view check
passing and nothing in `tb/pending` (`runs/020_second_base_1066.rst`,
`runs/021_second_base_1200.rst`). The spare cells and the spare report stay in both bases, the
die, pins, supply pins and abstract are release 1.0's, and the first global route is clean with
room in both grades (`runs/019_first_route_room.rst`). Release notes are in
`doc/release_notes.rst`.

Release 1.4 adds the compact derivative of the 1.0 grade (`make GRADE=compact`), for a chip that
pays for each slice's area 32 times. It takes release 1.3's RTL, the 1.0 grade's clock, ports,
modes and constraints and every bar of its limits into a core of 160.704 x 123.660 um at 62 %
starting utilization (die 162.864 x 125.820 um, 20,492 um2, against 22,654 um2), with its own
pins, abstract and timing models in `views/dgr_compact/`. The bank array stands lower than in the
bases so that the request band keeps its height, the channel mouths are kept clear a little
wider, and the register unit and kernel unit are guided beside the kernel SRAM
(`runs/022_compact_floorplan.rst`). It ends in SIGNOFF PASS from a clean checkout with every
project and view check passing, at +54.3 ps of setup and 43.5 mW at the workload (goal 44.0 mW),
and both bases rebuild from the same commit to release 1.3's DEF and GDS byte for byte
(`runs/023_compact_release.rst`). Release 1.4 is commit `28ecee7`.

Release 1.2 (commit `cad9534`) holds the metal-only revisions of change 1, release 1.1 (the
1,200 MHz grade) is commit `2c031fb` and release 1.0 commit `6676c85`. Each still builds from its
own checkout, as described under Using the repository.

Known weak points. Unless a point names another run, its figures are release 1.8's, from run 029
on the clean clones named above:

- Every configuration misses two of the clock structure's hold cell bars: 91, 95 and 132 cells
  at FF between clock gates (bar 60) and 749, 725 and 945 in all (bar 650). In the 1.0 grade 66
  of the former sit on the request queue's entry 1 into the point generator's state gate, whose
  registers are clocked 12.5 ps later at FF; in the 1,200 MHz grade 71 sit on the request port's
  registers, at the control region's root, into entry 1; in the compact derivative 85 sit on the
  rows gates of lanes 2, 7, 6 and 4 into their product gates, clocked 12 to 17 ps later on the
  routed block, and 40 on entry 1 into the state gate. The tree stage hangs two gates below one
  buffer only where they share a direct bus of four endpoints or more, and its clock ordering can
  only delay a gate and works on the placement estimate before repair. Release 1.7's layouts met
  both bars in the 1.0 grade (41 and 642) and the compact derivative (38 and 558); release 1.8
  changes a few gates of the kernel unit, but synthesis maps the whole block again and every
  stage draws anew. 597, 537 and 742 of all sit at the input ports: an input's minimum delay
  counts from the early arrival at the port budget's reference register, its port register is
  timed at its own late arrival with no credit for the clock path that they share, and the later
  clock insertion widens that gap. `tb/pending` lists the six misses, and `make
  check-hold-classes` fails on any other miss and on a listed one that is met. They stand there
  and not in `signoff/pending`, since the sign-off command refuses two lists of open items and
  `tb/pending` is a locked file (run 027). Fewer would need a change of the clock structure, such
  as one buffer over every pair of gates whose bus takes hold cells, or port registers below a
  buffer of their own. A metal-only change of a few spare gates on release 1.7's routed blocks
  would have kept their hold cells; it was judged in run 029 and not made.
- The bar between clock gates is therefore not shown to hold across draws: release 1.6's 1,200
  MHz grade kept 48, release 1.7's 104 and release 1.8's 95, and the trial with release 1.4's
  scheduler at two placement seeds kept 77 and 182 in the 1,200 MHz grade and 242 in the compact
  derivative, whose other draw stopped at one track of overflow on M4 in its first route (run
  027).
- The mean clock insertion at SS is later than release 1.5's: 300.7, 320.4 and 338.4 ps
  against 290.4, 286.5 and 297.3 ps (sign-off mean arrival). The trunk's root, repeater and driver
  stand above a tree whose builder adds a root buffer of its own, and the ordering and padding
  buffers come on top. The bases' clock network takes 3.48 and 3.83 mW at the workload, against
  2.31 and 2.55 mW in release 1.5, within their goals.
- The compact derivative's power goal of 44.0 mW leaves little room: release 1.7 signed off at
  43.985 mW, and release 1.8's layout with the spare flops on the tree read 44.078 mW, the rise
  spread over the new draw (0.045 mW in combinational cells, 0.028 mW in leaf clock buffers,
  0.013 mW in spare cells, run 029). Its tree is lean (`flow/compact.tcl`: BUFx4 and BUFx8 gated
  trees in clusters of 32, a BUFx12 trunk), and its spare flops' clock now runs only in scan and
  while the core is reset, which saved 0.30 mW; it signs off at 43.775 mW. A metal-only change
  that uses one of its spare flops must first move the flop's clock pin onto a branch of its
  region's tree. The bases keep their spare flops on the tree.
- The compact derivative's first global route has the least room at the request band over bank
  3. With release 1.7's netlist and the bases' routability target of 0.9 it kept one M2 track of
  overflow there, so the derivative's placer takes 0.85 (run 028); with release 1.8's netlist the
  tightest window reads 101 % of what detailed routing can fill, at (29.6, 85.5) um over the bank array, with no overflow. The 1,200 MHz grade's first global route keeps back 10 % of
  the M6 tracks instead of 20 %, since every form of release 1.6's clock structure left 1 to 3
  tracks of overflow at the west edge of bank 3 (run 026); its tightest window reads 114 %, at
  (29.6, 62.7) um over the bank array, with 0.7 % of the die over 100 % and no overflow, and
  detailed routing and the sign-off's DRC passed. The 1.0 grade's reads 94 % at (95.8, 119.7) um.
- The SRAMs lead their input registers at FF on average by 49.0 to 66.7 ps in the 1.0 grade,
  51.3 to 61.8 ps in the 1,200 MHz grade and 48.6 to 59.2 ps in the compact derivative (`make report-srams`),
  within the 45 to 80 ps bar; no SRAM input has a hold cell.

- The sign-off's `rtl` check now proves every register, output and SRAM input of all three
  configurations, but its solver still stops each call at 3,000 conflicts. In releases 1.0 to 1.4
  the scheduler's rank was the one sum that needed more, and a chain of additions in the RTL
  against synthesis's tree of full adders left one bit open in release 1.0 and in release 1.4's
  1,200 MHz grade (runs 024 and 025). With the rank written as the tree, its miter holds 313 to
  343 AND nodes and leaves none. A later change of the RTL or of synthesis that builds a sum in
  another shape than the RTL's could leave a point open again; the check then says so in a "not
  a full proof" note, which a release must not carry. The check compares with `scan_en` at 0 and
  leaves the scan outputs out; the scan chains are checked by `make check-scan`. Release 1.4's
  open point is in `doc/release_notes.rst`. `make equiv-scheduler` needs a clone that holds
  release 1.4's commit `28ecee7`, and `make ci` does not run it.
- In release 1.5 (run 025) the compact derivative's routed wire was 2.5 % longer than the 1.0
  grade's (287,885 against 280,774 um), most of it in the lanes (+10.2 %) and the request field (+2.7 %) (`make
  report-wires`), whose cells spread into the band under the array and beside the kernel SRAM.
  Its power at the workload was still 0.2 mW lower. Only 462 um2 of cells were guided beside the
  kernel SRAM, not the 1,000 um2 planned, because every larger unit tried there left a hot spot in
  the first global route (`runs/022_compact_floorplan.rst`); 489 um2 of cells stand there in the
  routed block (`make report-fields`).
- The compact derivative's pins keep release 1.0's order, layers and shapes, but where scaling
  to the shorter edges rounds two neighbours together they stand three routing tracks apart
  (0.144 um on M5) instead of four. The flow's 23 um spare grid rounds its shorter core to five
  rows of tiles instead of six (24.7 um apart instead of 21.7 um), so in release 1.7 its spares
  took 1.73 % of the cell area against 1.91 % in the 1.0 grade (run 028); with release 1.8's
  placement more of its tiles hold enough registers for four clusters, and it holds 97 clusters
  (1,067 cells) against 95 (1,045 cells) in each base.

- The lane loops and the worst setup path move by tens of ps with any change of the tree
  stage's input, even one that moves no cell, because its setup repair then sizes every lane
  differently (`runs/018_spares_and_lane_loops.rst`). Release 1.5 shows it again: the worst lane
  loop moved from lane 7 (+104.2 ps) to lane 6 (+125.1 ps) in the 1.0 grade, from lane 6
  (+95.4 ps) to lane 1 (+110.9 ps) in the 1,200 MHz grade and from lane 7 (+77.1 ps) to lane 4
  (+69.1 ps) in the compact derivative. Release 1.6 moved them again, to lane 4 (+92.9 ps) in the
  1.0 grade, lane 2 (+93.9 ps) in the 1,200 MHz grade and lane 2 (+95.1 ps) in the compact
  derivative (run 027), release 1.7 to lane 0 (+93.8 ps), lane 4 (+97.5 ps) and lane 4
  (+92.2 ps) (run 028), and release 1.8 to lane 7 (+102.5 ps), lane 3 (+78.6 ps) and
  lane 2 (+97.7 ps). Run 029 gives every lane's worst loop path with its slack, its cells and its cells by
  threshold voltage. The spares push no lane cell apart.
- In release 1.5's 1,200 MHz grade (run 025) the banks' read buses filled M3, M5 and M7 to 90 to
  98 % in the tightest window of the channel between bank columns 2 and 3 (97.6, 92.6 and 90.3 % at (66.12, 28.50) um,
  `5_route_corridor.rpt`; release 1.3: 96.8, 92.6 and 94.4 %, `runs/019_first_route_room.rst`).
  The first route is clean, but that grade has the least room: two of the three forms of the rank
  judged in run 025, whose netlists differ from this one only in synthesis's choices, left 1 and
  2 tracks of overflow on M6 at (29.6, 59.8) to (31.9, 65.0) um, over the bank array, and the
  route stage stopped. The compact derivative's first route reads that spot as its fullest, at
  100 % of what detailed routing can fill, without overflow. The 1.0 grade's tightest window
  lies just below that channel's south mouth, at (64.98, 14.25) um, 89.5 % full over all layers,
  and the derivative's inside its channel at (66.69, 55.86) um, 83.6 %; their request bands'
  tightest windows are 85.6 and 83.5 % full.
- The SRAM clock gates check their enables at their own early clock pins, so the enable's setup
  slack at SS was 175.2 ps in the 1,200 MHz grade, 240.8 ps in the 1.0 grade and 272.7 ps in the
  compact derivative in release 1.5 (`make report-srams`, run 025), not the 400 ps first estimated. Its hold slack is
  over 110 ps at FF in all three.
- The timing models are written with each input of a gate timed alone, as sign-off times it.
  The router's own timer counts inputs that switch together and was 6.8 ps slower on one
  OA332x1 of the worst port path of release 1.2's 1.0 base, so a top timed with that timer reads
  the block slightly slower than the models say (`runs/017_release_1_2_clean.rst`). The gap was
  not measured again on the layouts of releases 1.3 to 1.8.

- The sign-off's DRC deck runs on a sample of the die: 51 of its 252 windows in each run of
  the bases, 45 of 221 in the compact derivative (the sign-off reports of runs 025 to 029). The
  layouts of releases 1.3 to 1.8 were checked with the default draw only; release 1.0's was checked
  with fourteen more draws (`doc/release_notes.rst`, release 1.1).
- The 1,200 MHz grade keeps the least setup slack, +21.5 ps in sign-off, on the `res_ready` port
  into the result registers (`res_data[8]`), which was release 1.3's worst path at +29.1 ps and
  release 1.7's at +18.6 ps. The 1.0 grade's worst path runs from the weight unit's copy
  register of lane 6 into that lane's `imag_rows[16]`, at +51.5 ps; the compact derivative's is
  lane 6's `imag_rows[33]` into its `imag_product[23]`, at +50.2 ps. The port's window is the 363 ps that the budget
  leaves less the spread between its shortest and longest paths, so a clock offset does not
  widen it.
- About 400 input port bits in each configuration need hold cells, since a minimum input delay
  of 0 at the mean arrival needs one delay cell each: 597, 537 and 742 cells on 410, 408 and
  394 bits, so that many bits take a second cell (see above).
- The 1,200 MHz grade's lane regions fix the lanes' places while the crossbar stays near the
  banks, so the crossbar's wires into the lanes are longer than with free placement: a path wire
  mean of 69 um with 86.1 ps of slack on release 1.7's routed block (`make GRADE=1200 report-classes`), against 47 um with
  free placement in `runs/013_1200_route_overflow.rst`. Keeping each lane's crossbar register in
  its lane drew the banks' read buses into every lane and left the first global route short of
  tracks (run 013).
- The compact derivative's SRAM inputs read more hold slack on the router's estimate than after
  extraction in release 1.7 (run 028): 3.6 and 3.2 ps on average at SS and FF (`make GRADE=compact report-correlation`),
  against -0.8 and +0.1 ps in the 1.0 grade and +0.1 and +0.5 ps in the 1,200 MHz grade, so the
  repair on the extracted routed block changes some of its cells.
- The SRAMs are black boxes in the GDS and LVS, their timing views are typical only (10 %
  derate, estimates), and the kit has no antenna rules and no LVS device extraction.
- The Liberty models carry neither the reset pins' one-period bound nor the OCV derate, and
  the SPEF at SS and FF is one extraction, as the kit's rules hold one corner. See
  `doc/integration.rst`.

## Targets and results

Release 1.8's figures come from whole sign-offs from clean clones with empty build and home
folders (the 1.0 grade at `5288007` by `make signoff RECORD=1`, the 1,200 MHz grade at `3c58767`
by `make GRADE=1200 signoff RECORD=1` and the compact derivative at `46003ca` by `make
GRADE=compact signoff RECORD=1`), run one after another, from the project's checks that each
run ends with, and from `make report-srams` and `make power-report` on the same builds, run 029,
which sets them beside run 028 (release 1.7). They are recorded in `runs/signoff.csv`. Release
1.7's figures (run 028) and those of earlier releases are in `doc/release_notes.rst`. The figures
under the weak points name their runs.

| target | specification | 1.0 grade, release 1.8, run 029 | 1,200 MHz grade, release 1.8, run 029 | compact derivative, release 1.8, run 029 |
|---|---|---|---|---|
| clock | 937.5 ps (1.0 and compact) or 833.3 ps at SS, 0.63 V, 100 C, 5 % OCV | setup +51.5 ps | setup +21.5 ps | setup +50.2 ps |
| hold | met at SS and FF | +25.3 ps SS, +10.1 ps FF | +24.8 ps SS, +10.2 ps FF | +27.7 ps SS, +9.9 ps FF |
| gap between passes | first tap at most 10 cycles after the last, kernel writes included | met in every bench run, 48 of 48 write trials | met, 48 of 48 | met, 48 of 48 |
| kernel access | delays a request's kernel by one cycle at most | kernel write bench: 3 x 61 trials, none more than one cycle late | the same | the same |
| scan shift | 100 MHz, full scan, every chain | passes, 8 chains | passes, 8 chains | passes, 8 chains |
| port registers | within 5 % of the period of the mean arrival | 24.4 ps (limit 46.9) | 19.2 ps (limit 41.7) | 23.1 ps (limit 46.9) |
| accumulate loops (every lane's worst path with its slack, cells and Vt mix: table in `runs/029_kernel_fetch_refresh.rst`) | every lane closes in one cycle | worst lane 7, +102.5 ps | worst lane 3, +78.6 ps | worst lane 2, +97.7 ps |
| sustained workload | at least 75 % of peak | 99 % | 99 % | 99 % |
| power | at most 50.2 mW (1.0), 56.4 mW (1,200 MHz) and 44.0 mW (compact) at the workload, with 3.0 and 3.4 mW for each SRAM | 44.9 mW | 49.7 mW | 43.775 mW |
| outline | 1.3:1 at 56 % starting utilization, die at most 22,655 um2; compact 62 %, at most 20,492 um2 | 56.55 %, release 1.0's die and pins | 56.59 %, the same die and pins | 62.58 %, 20,492 um2, release 1.4's pins |
| size | about 50,000 placed cells (estimate) | 38,608 cells, 59.33 % final | 39,149 cells, 59.67 % final | 38,903 cells, 65.35 % final |
| spares | about 2 % of the cell area, every stage | 1,045, 1.86 % | 1,045, 1.84 % | 1,067, 1.91 % |
| static IR drop | within 3 % per rail | 1.13 % | 1.23 % | 1.14 % |
| Vt mix | SLVT at most 35 % of cells | 3.71 % | 6.59 % | 2.44 % |
| DRC and LVS | no error beyond a stock block's | 0 violations, LVS clean | 0, clean | 0, clean |
| netlist against RTL | equivalence, a check of sign-off | every register proved, 8,411 | every register proved, 8,414 | every register proved, 8,388 |
| coverage and mutants | 90 % lines and branches; 85 % and 70 % of mutants | 100 %, 100 %; 30 of 30, 20 of 20 | the same | the same |
| hold cells at FF | at most 60 between clock gates, 60 on scan jumps between groups, 650 in all | **91**, 37, **749** | **95**, 40, **725** | **132**, 46, **945** |
| SRAM clock leads | 45 to 80 ps at FF on the routed block, no hold cell on an SRAM input | 49.0 to 66.7 ps, none | 51.3 to 61.8 ps, none | 48.6 to 59.2 ps, none |
| clock insertion | mean at SS no later than release 1.5's (290.4, 286.5 and 297.3 ps) | **300.7 ps** | **320.4 ps** | **338.4 ps** |
| clock regions | mean arrivals within 10 ps at SS and FF, tree stage | 7.9 and 7.5 ps | 4.5 and 8.9 ps | 10.0 and 5.9 ps |

Figures in bold miss their target; `tb/pending` holds the hold cell misses open for `make
check-hold-classes`, and the known weak points above give their causes. Spares are given as a
share of the final cell area.

Power by phase of the workload (`make power-report` on the same builds, run 029): 31.2, 44.4,
66.7 and 33.1 mW in the kernel load, a tile load, compute and waiting in the 1.0 grade; 35.2, 50.0, 75.2, 37.7
mW in the 1,200 MHz grade; 30.7, 43.9, 64.4, 32.4 mW in the compact derivative, each with the SRAMs' allowance
(27.0 and 30.6 mW), against 31.2, 44.4, 66.9 and 33.2 mW, 35.3, 50.2, 75.9 and 37.9 mW and 30.9,
44.0, 64.6 and 32.6 mW in release 1.7 (run 028).

## Using the repository

The block is described in `doc/specification.rst` (the specification, with the floorplan
and clocking), `doc/interface.rst` (ports, registers and transfer rules), `doc/integration.rst`
(hand-off views, the speed grades and integration notes) and `doc/design_review.rst` (review
cases and the tests that cover them). Run records are in `runs/`, and the committed LEF and
Liberty views, which sign-off holds equal to the built ones, in `views/` (the 1.0 grade),
`views/dgr_1200/` (the 1,200 MHz grade) and `views/dgr_compact/` (the compact derivative).

Every target takes `GRADE=1066` (release 1.0, the default), `GRADE=1200` or `GRADE=compact`
(the compact derivative of release 1.4). Their products go to `build/`, `build/dgr_1200/` and
`build/dgr_compact/`.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants on the RTL, the flow through placement with early sign-off, equivalence of the placed netlist, the floorplan, scan and start checks, the 1,200 MHz grade's constraints, bench and flow through placement with early sign-off, and the compact derivative's constraints, flow through placement with early sign-off and floorplan and start checks |
| `make synth` | synthesis into `build/synth/dgr.v` |
| `make floorplan pdn place` | floorplan, power grid and placement with scan stitching |
| `make cts route finish` | clock tree, routing and finishing |
| `make eco` | extraction and the repair on the routed block, its extraction and merged GDS |
| `make views` | hand-off views in `build/views/` from the repaired block: GDS, LEF, Liberty at SS and FF, netlist, SPEF at SS and FF, SDC by mode |
| `make views-check` | each view checked against the routed block, the footprint against release 1.0's LEF, and each check against its bad input |
| `make signoff` | everything above, the whole sign-off run, the project's own checks and the view checks |
| `make spare-report` | spare cells by type and region after each stage; fails on a missing, moved or resized spare |
| `make SPARES=0 eco` | the layout without the spare stage, in `build/no_spares/`, to measure what the spares cost |
| `make power-report` | power at the workload by phase (kernel load, tile load, compute, waiting) and by unit and kind, from one simulation of the final netlist with its parasitics, in `build/power/` (`make power-report-selftest` sees it fail on a missing SPEF and on a dump without a kernel load) |
| `make equiv-scheduler` | the scheduler proved equal to release 1.4's (commit `28ecee7`, taken from the repository's history), register by register; `make equiv-scheduler-selftest` sees the proof fail on a wrong rank |
| `make sim` | the testbench in the simulator |
| `make sim-random` | every bench run on the RTL from three random start states and from all ones |
| `make reports` | hold cells by class, the estimate against extraction, the worst paths by unit, the worst path of each class at placement and routed, timing at every SRAM pin and SRAM clock gate with each SRAM's clock lead (`report-srams`), each lane's place (`report-lanes`), cell area and density by floorplan field (`report-fields`) and routed wire length by net class (`report-wires`) |
| `make checks` | scan shift and reset from X in four states, utilization, Vt mix, clock and lane-loop checks, the hold cell bars by class (`check-hold-classes`, against `tb/pending`), the clock structure check and its two broken copies (`check-clock-structure`, `check-clock-structure-bad`) and the spare report |
| `make constraints` | writes the 1,200 MHz grade's constraints from release 1.0's (`make constraints-check` compares them, and checks that the compact derivative is timed with the 1.0 grade's) |
| `make doc-images` | the grade's pictures in `doc/images/` |

To rebuild an earlier release, check out its commit into a folder of its own and run its
sign-off there. Release 1.4 is commit `28ecee7` and release 1.3 commit `6e198dc`. Release 1.2 is
commit `cad9534`: `make signoff` and `make GRADE=1200 signoff`
rebuild each grade's base with spares and then change 1 as a metal-only revision on it
(`dgr_eco1`, `dgr_1200_eco1`), each with its own sign-off. Release 1.1 is commit `2c031fb`
(`make GRADE=1200 signoff`) and release 1.0 commit `6676c85` (`make signoff`); neither has spare
cells. Each checkout needs its own `build/`. The lock check of such a sign-off compares the
checkout's testbench with today's locked one, which is change 1's bench, so it fails for the bases
of releases 1.0 to 1.2 (seen with `signoff lock` on `b949517`); their other checks are as
released.

`build/` holds every product and is never committed. Point it at a cache folder with a
symbolic link if you like, so that a clean checkout starts empty.

## Tools

The project needs these installed commands: `signoff` (the sign-off command, which runs the
checks named in `signoff/dgr.toml`, `signoff/dgr_1200.toml` and `signoff/dgr_compact.toml`), OpenROAD, KLayout with its
Python module, Verilator, Python 3, GNU make, and the synthesis, layout, simulation and
equivalence tools listed with their versions in `tools/README.rst`. Everything that names those
four tools lives in `tools/`.

The block is flat, so there is no flat-timing script across levels.
