# Dunegrass-DGR slice

Dunegrass-DGR is the visibility degridder slice of a radio imaging accelerator. It takes
requests that name a baseline-time sample in the uv plane, expands each into up to sixteen
spectral channels, groups channels that share a kernel phase pair, and convolves each
channel's 8x8 neighbourhood of a loaded 16x16-cell tile with a separable kernel. Eight MAC
lanes give eight complex visibilities per 64-cycle pass. The block is one flat macro in
ASAP7 with nine 256x64 SRAMs, eight cube banks and one kernel memory. It comes in two speed
grades with one footprint: release 1.0 at 1.0667 GHz (937.5 ps) and the 1,200 MHz grade
(833.3 ps) of release 1.1.

![Routed layout of the 1,200 MHz grade](doc/images/dgr_1200_layout_small.png)

The picture is drawn by `make GRADE=1200 doc-images` from the routed layout of run 013
(commit `2c031fb`), which the grade's release run 014 repeated byte for byte. Banks stand as a
2 x 4 array at the west edge, the kernel SRAM at the east edge, and the eight lanes in two
columns between them.
`doc/images/dgr_1200_placement_units.png` and `doc/images/dgr_placement_units.png` show each
grade's placed cells coloured by unit, and `doc/images/dgr_layout.png` release 1.0's routed
layout at full size.

## Status

Release 1.1 adds the 1,200 MHz grade. It is the design and flow of commit `2c031fb`, and the
commits after it add only records and documents. Its release run 014, a whole sign-off of
`signoff/dgr_1200.toml` from a clean checkout of commit `2c031fb`, ended in SIGNOFF PASS, and
the project's own checks and the hand-off view checks of that build passed. The grade is
release 1.0's RTL synthesized against 833.3 ps, with release 1.0's pins copied into its
floorplan and its lanes placed in regions of their own (`runs/011_1200_closure.rst`,
`runs/013_1200_route_overflow.rst`). An earlier release run, 012, was made on run 011's layout,
whose first global route left one track of overflow. The route stage now stops on any
overflow, and run 014 replaces it.

Release 1.0 is commit `6676c85`, whose release run 010 signed off the layout of commit
`c8721e5`. After the grade's changes, `make signoff` on commit `2c031fb` rebuilt release 1.0's
routed DEF byte for byte and ended in SIGNOFF PASS with all 17 recorded figures within their
bounds, and its project and view checks passed (`runs/014_release_1_1.rst`). The RTL is frozen at commit `ec2a14a`. `tb/pending`, the list of
open items, holds no row. Release notes are in `doc/release_notes.rst`.

Known weak points, none of them a failed check:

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

Release 1.0's figures come from its release run 010 of commit `c8721e5`, and the grade's from
its release run 014 of commit `2c031fb`, each `make signoff RECORD=1` from a clean checkout,
with the project's own checks of the same build. Both rows are recorded in `runs/signoff.csv`.

| target | specification | release 1.0, run 010, `c8721e5` | 1,200 MHz grade, run 014, `2c031fb` |
|---|---|---|---|
| clock | 937.5 ps or 833.3 ps at SS, 0.63 V, 100 C, 5 % OCV, 28 ps setup uncertainty | setup slack +80.5 ps | setup slack +33.1 ps |
| hold | met at SS and FF, 8 ps uncertainty | +25.7 ps at SS, +10.0 ps at FF | +23.3 ps at SS, +10.0 ps at FF |
| scan shift | 100 MHz, full scan | +7.72 ns; 10,335 bits shifted from X | +7.72 ns; 10,335 bits shifted from X |
| port registers | within 5 % of the period of the mean arrival | 12.3 ps (limit 46.9) | 16.1 ps (limit 41.7) |
| port budgets | 420, 375 and 470 ps on `clk`, 2.0 ns on `cfg_clk` | met in every mode and corner | met in every mode and corner |
| accumulate loops | every lane closes in one cycle | worst lane 2, +113.6 ps | worst lane 7, +81.2 ps |
| sustained workload | at least 75 % of peak | 99 % | 99 % |
| outline | 1.3:1 at 56 % starting utilization, die at most 22,655 um2 | die 171.234 x 132.300 um, 55.97 % | the same die and pins, 56.53 % |
| size | about 50,000 placed cells (estimate) | 37,194 cells, 58.2 % final | 37,938 cells, 58.4 % final |
| power | (reported) | 62.6 mW at the workload, TT | 70.2 mW at the workload, TT |
| static IR drop | within 3 % per rail, 3 mW or 3.4 mW per SRAM | 1.15 % | 1.23 % |
| Vt mix | SLVT at most 35 % of cells | 1.58 % | 4.94 % |
| layers | signals on M1 to M7, M8 and M9 power only | met | met |
| DRC and LVS | no error beyond a stock block's | 0 violations, LVS clean (SRAMs as black boxes) | 0 violations, LVS clean (SRAMs as black boxes) |
| coverage and mutants | 90 % lines and branches; 85 % and 70 % of mutants | 100 %, 100 %; 30 of 30, 20 of 20 | 100 %, 100 %; 30 of 30, 20 of 20 |

## Using the repository

The block is described in `doc/specification.rst` (the specification, with the floorplan
and clocking), `doc/interface.rst` (ports, registers and transfer rules), `doc/integration.rst`
(hand-off views, the speed grades and integration notes) and `doc/design_review.rst` (review
cases and the tests that cover them). Run records are in `runs/`, and the committed LEF and
Liberty views, which sign-off holds equal to the built ones, in `views/` (release 1.0) and
`views/dgr_1200/` (the 1,200 MHz grade).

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
