# Dunegrass-DGR slice

Dunegrass-DGR is the visibility degridder slice of a radio imaging accelerator. It takes
requests that name a baseline-time sample in the uv plane, expands each into up to sixteen
spectral channels, groups channels that share a kernel phase pair, and convolves each
channel's 8x8 neighbourhood of a loaded 16x16-cell tile with a separable kernel. Eight MAC
lanes give eight complex visibilities per 64-cycle pass. The block is one flat macro in
ASAP7 with nine 256x64 SRAMs, eight cube banks and one kernel memory. It comes in two speed
grades with one footprint: release 1.0 at 1.0667 GHz (937.5 ps) and the 1,200 MHz grade
(833.3 ps) of release 1.1.

![Placed cells of release 1.0 by unit, spare clusters marked](doc/images/dgr_placement_units_small.png)

The picture is drawn by `make doc-images` from release 1.2's 1.0 base (commit `4495379`): the
eight cube banks stand as a 2 x 4 array at the west edge and the kernel SRAM at the east edge,
the lanes fill the field between them with the weight unit at its centre, and the marked squares
are the spare clusters. `doc/images/dgr_1200_placement_units_small.png` shows the 1,200 MHz
grade, and `doc/images/dgr_layout.png` and `doc/images/dgr_1200_layout.png` the routed layouts.

## Status

Release 1.2 puts spare cells into the base of both grades (`runs/015_spare_cells.rst`) and
carries change 1, `ERROR[1]` and `ID` 32'h4447_5202, through them as a metal-only ECO on each
routed base (`runs/016_change_1.rst`). All four sign-offs, the 1.0 base, its change, the
1,200 MHz base and its change, end in SIGNOFF PASS from a clean checkout of commit `cad9534`
(`runs/017_release_1_2_clean.rst`), with every project check and view check passing and nothing
in `tb/pending`. Release notes are in `doc/release_notes.rst`.

Release 1.1 (the 1,200 MHz grade) is commit `2c031fb` and release 1.0 commit `6676c85`; both
have no spares and still build from their own checkouts, as described under Using the
repository.

Known weak points, none of them a failed check:

- Spares cost release 1.0 setup margin: +80.5 ps in release 1.0, +47.8 ps with spares. The
  result-ready port path is now the worst, and a run without spares and a slightly different
  placement density lost as much, so it is the post-route repair's spread rather than the
  spares' load (`runs/015_spare_cells.rst`).
- The 1,200 MHz grade's first global route is clean with the 23 um spare grid, but 1 to 5
  tracks of overflow came back over bank 3's top edge with most other spare layouts. A later
  change of placement there can tip it again.
- The change's layout stage found its two cut nets by simulation, and the whole changed netlist
  is proved by the sign-off's `equiv` and `rtl` checks and by the project's equivalence step,
  which is told which patched-RTL register each spare flop carries. Each grade's sign-off
  configuration names the spare flop that carries the sticky flag, so a rebuilt base with other
  spares needs that entry renewed.
- The timing models are written with each input of a gate timed alone, as sign-off times it.
  The router's own timer counts inputs that switch together and was 6.8 ps slower on one
  OA332x1 of the 1.0 base's worst port path, so a top timed with that timer reads the block
  slightly slower than the models say (`runs/017_release_1_2_clean.rst`).

- The sign-off's equivalence check of release 1.0 proves 25,825 of its 25,826 compare points and
  rests the last, `u_scheduler.rank_q[13][1]`, on 20,000 random cycles in 64 runs. Its solver
  stops at a fixed effort on that bit, whose netlist adds the same 30 registers as the RTL but in
  a tree of ten full adders instead of a chain, so no reachable-state invariant is missing. A
  separate proof of that one cone over every value of its registers passed, outside the
  project. The project's own equivalence step (`make equiv`) proves the netlist equal at its
  outputs and SRAM pins with registers free, so it names no single register. In the grade's
  sign-off the check proved all 8,345 registers.
- The sign-off's DRC deck runs on a sample of the die: 51 of its 252 windows in each run.
  On release 1.0's layout it was run with seeds 1 to 14 besides the default draw, and the 15
  runs checked 171 distinct windows, all without a violation. Of the 81 windows never drawn, 20
  lie wholly under an SRAM and 35 partly under one, and the draw favours windows with more
  wiring, so the last four seeds added one window between them (`runs/012_release_1_1.rst`).
- The grade's worst path is the `res_ready` port into the result registers, with 33.1 ps to
  spare. The port's window is the 363 ps that the budget leaves less the spread between its
  shortest and longest paths, so a clock offset does not widen it.
- In the 1,200 MHz grade about 400 hold cells sit on the input ports, whose minimum input
  delay of 0 at the mean arrival needs one delay cell each, and about 530 on scan jumps between
  clock groups and on paths between registers behind different clock gates (release 1.0:
  about 430 each).
- The grade's lane regions fix the lanes' places while the crossbar stays near the banks, so
  the crossbar's wires into the lanes are longer than with free placement (mean 69 against
  47 um), with 74.9 ps of slack. Keeping each lane's crossbar register in its lane drew the
  banks' read buses into every lane and left the first global route short of tracks.
- The SRAMs read 3 to 4 ps of hold better on the global-route estimate than after extraction,
  so the post-route repair mends a few dozen endpoints in each run.
- The SRAMs are black boxes in the GDS and LVS, their timing views are typical only (10 %
  derate, estimates), and the kit has no antenna rules and no LVS device extraction.
- The Liberty models carry neither the reset pins' one-period bound nor the OCV derate, and
  the SPEF at SS and FF is one extraction, as the kit's rules hold one corner. See
  `doc/integration.rst`.

## Targets and results

Release 1.2's figures come from whole sign-offs from a clean checkout of commit `cad9534`
(`make signoff RECORD=1` and `make GRADE=1200 signoff RECORD=1`, run 017), each of which signs
off the grade's base and change 1 and runs the project's own checks on both. Their figures equal
those of the working-build runs 015 (bases) and 016 (changes), whose tables the columns cite. All
four are recorded in `runs/signoff.csv`. Releases 1.0 and 1.1 are in `doc/release_notes.rst`.

| target | specification | 1.0 base, run 015 | 1.0 change 1, run 016 | 1,200 MHz base, run 015 | 1,200 MHz change 1, run 016 |
|---|---|---|---|---|---|
| clock | 937.5 ps (1.0) or 833.3 ps at SS, 0.63 V, 100 C, 5 % OCV | setup +47.8 ps | setup +48.0 ps | setup +36.0 ps | setup +35.5 ps |
| hold | met at SS and FF | +24.0 ps SS, +9.8 ps FF | +24.0 ps SS, +10.1 ps FF | +26.4 ps SS, +10.1 ps FF | +26.3 ps SS, +10.0 ps FF |
| scan shift | 100 MHz, full scan, every chain | passes, 8 chains | passes | passes | passes |
| port registers | within 5 % of the period of the mean arrival | 12.5 ps (limit 46.9) | 12.5 ps | 12.2 ps (limit 41.7) | 12.2 ps |
| accumulate loops | every lane closes in one cycle | worst lane 7, +83.6 ps | worst lane 7, +83.6 ps | worst lane 7, +84.4 ps | worst lane 7, +84.4 ps |
| sustained workload | at least 75 % of peak | 99 % | 99 % | 99 % | 99 % |
| outline | 1.3:1 at 56 % starting utilization, die at most 22,655 um2 | 56.39 %, release 1.0's die and pins | the same | 56.53 %, the same die and pins | the same |
| size | about 50,000 placed cells (estimate) | 38,345 cells, 58.8 % final | the same cells | 39,146 cells, 59.0 % final | the same cells |
| spares | about 2 % of the cell area, every stage | 1,089, 1.97 % | 23 used | 1,067, 1.91 % | 23 used |
| change | no cell added, removed, moved or resized | | 0, 0, 0, 0; 48 nets rerouted | | 0, 0, 0, 0; 49 nets rerouted |
| power | (reported) | 62.8 mW at the workload, TT | 62.8 mW | 70.5 mW | 70.5 mW |
| static IR drop | within 3 % per rail | 1.10 % | 1.10 % | 1.24 % | 1.24 % |
| Vt mix | SLVT at most 35 % of cells | 1.18 % | 1.18 % | 5.11 % | 5.11 % |
| DRC and LVS | no error beyond a stock block's | 0 violations, LVS clean | 0, clean | 0, clean | 0, clean |
| coverage and mutants | 90 % lines and branches; 85 % and 70 % of mutants | 100 %, 100 %; 30 of 30, 20 of 20 | the patched copy: 100 %, 100 %; 30 of 30, 20 of 20 | 100 %, 100 %; 30 of 30, 20 of 20 | the patched copy, as 1.0 |

## Using the repository

The block is described in `doc/specification.rst` (the specification, with the floorplan
and clocking), `doc/interface.rst` (ports, registers and transfer rules), `doc/integration.rst`
(hand-off views, the speed grades and integration notes) and `doc/design_review.rst` (review
cases and the tests that cover them). Run records are in `runs/`, and the committed LEF and
Liberty views, which sign-off holds equal to the built ones, in `views/` (the 1.0 base),
`views/dgr_1200/` (the 1,200 MHz base), `views/dgr_eco1/` and `views/dgr_1200_eco1/` (change 1 on
each).

Every target takes `GRADE=1066` (release 1.0, the default) or `GRADE=1200`. The grade's
products go to `build/dgr_1200/`.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants on the RTL, the flow through placement with early sign-off, equivalence of the placed netlist, the floorplan, scan and start checks, and the 1,200 MHz grade's constraints, bench and flow through placement with early sign-off |
| `make synth` | synthesis into `build/synth/dgr.v` |
| `make floorplan pdn place` | floorplan, power grid and placement with scan stitching |
| `make cts route finish` | clock tree, routing and finishing |
| `make eco` | extraction and the repair on the routed block, its extraction and merged GDS |
| `make views` | hand-off views in `build/views/` from the repaired block: GDS, LEF, Liberty at SS and FF, netlist, SPEF at SS and FF, SDC by mode |
| `make views-check` | each view checked against the routed block, the footprint against release 1.0's LEF, and each check against its bad input |
| `make signoff` | everything above, the whole sign-off run, the project's own checks and the view checks, then the same for change 1 on this base (`make eco1-signoff`) |
| `make spare-report` | spare cells by type and region after each stage; fails on a missing, moved or resized spare |
| `make eco-source eco-sim eco-synth` | change 1's patches from `eco/` applied to a copy in `build/eco1/source`, its testbench runs and its synthesis |
| `make eco1` | change 1 wired from spares on the routed base (`flow/eco1.tcl`), its extraction and GDS |
| `make eco1-views` | change 1's hand-off views in `build/eco1/views` (the grade's in `build/dgr_1200/eco1/views`) |
| `make eco1-signoff` | change 1's whole sign-off (`signoff/dgr_eco1.toml`, `signoff/dgr_1200_eco1.toml`), equivalence with the patched RTL, scan, spare, new-path and lane-loop checks, and its view checks |
| `make sim` | the testbench in the simulator |
| `make sim-random` | every bench run on the RTL from three random start states and from all ones |
| `make reports` | hold cells by class, the estimate against extraction, the worst paths by unit, and the worst path of each class at placement and routed |
| `make checks` | scan shift and reset from X in four states, utilization, Vt mix, clock and lane-loop checks |
| `make constraints` | writes the grade's constraints from release 1.0's (`make constraints-check` compares them) |
| `make doc-images` | the grade's pictures in `doc/images/` |

Releases 1.0 and 1.1 have no spare cells. To rebuild one of them, check out its release
commit into a folder of its own and run its sign-off there: `git checkout 6676c85` and
`make signoff` for release 1.0, or `git checkout 2c031fb` and `make GRADE=1200 signoff` for
release 1.1.

`build/` holds every product and is never committed. Point it at a cache folder with a
symbolic link if you like, so that a clean checkout starts empty.

## Tools

The project needs these installed commands: `signoff` (the sign-off command, which runs the
checks named in `signoff/dgr.toml` and `signoff/dgr_1200.toml`), OpenROAD, KLayout with its
Python module, Verilator, Python 3, GNU make, and the synthesis, layout, simulation and
equivalence tools listed with their versions in `tools/README.rst`. Everything that names those
four tools lives in `tools/`.

The block is flat, so there is no flat-timing script across levels.
