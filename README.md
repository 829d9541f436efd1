# Dunegrass-DGR slice

Dunegrass-DGR is the visibility degridder slice of a radio imaging accelerator. It takes
requests that name a baseline-time sample in the uv plane, expands each into up to sixteen
spectral channels, groups channels that share a kernel phase pair, and convolves each
channel's 8x8 neighbourhood of a loaded 16x16-cell tile with a separable kernel. Eight MAC
lanes give eight complex visibilities per 64-cycle pass. The block is one flat macro in
ASAP7 at 1.0667 GHz (937.5 ps), with nine 256x64 SRAMs: eight cube banks and one kernel
memory.

![Routed layout](doc/images/dgr_layout.png)

The picture is drawn by `make doc-images` (`scripts/layout_image.tcl`) from the routed
layout of run 009 (commit `6a8a45c`). Banks stand as a 2 x 4 array at the west edge, the kernel
SRAM at the east edge, and the lanes between them. `doc/images/dgr_placement_units.png` shows
the placed cells coloured by unit.

## Status

This is release 1.0 (tag `v1.0`, release notes in `doc/release_notes.rst`). The RTL is frozen at
commit `ec2a14a`. The release run 010, a whole sign-off from a clean checkout of commit `c8721e5`,
ended in SIGNOFF PASS, and the project's own checks and the hand-off view checks of that build
passed, so the block is signed off at 937.5 ps in the frozen outline. It repeated the figures of
run 009 (commit `6a8a45c`) exactly, and the tagged commit adds only its record and documents. `tb/pending`, the list of open items,
holds no row. The SRAMs have a typical timing view only, so their paths are timed with a 10 %
derate and their figures are estimates.

The flow ends in a repair on the extracted, routed block (`make eco`), which gives the database
that sign-off and the views read. Its wire estimates are fitted to extraction, the SRAM clocks
lead their registers by two tree stages, and hold repair uses delay cells, so hold takes 910
cells where run 008 took 3,070 (`runs/009_hold_at_cause.rst`).

The design's internal assertions are armed one clock edge after the first core reset has been
sampled, so a random start state no longer trips them. `make sim-random` runs every bench run on
the RTL, with its assertions, from three random start states and from all ones, as the sign-off's
netlist runs do, and all 48 runs pass. The register unit's withdrawal of a kernel request during
a core reset cannot be seen at the ports (a repeated access writes the same word), so the
assertion `kernel_withdrawal` in the register unit checks it. With the withdrawal removed
(`tests/faults/kernel_withdrawal.patch`, a fault of the sign-off configuration), the
`+test=resets` run fails on that assertion. The check stands in the RTL, under `SYNTHESIS`,
because the sign-off refuses a testbench that reaches inside the design. Synthesis leaves these
assertions out and gives the frozen netlist byte for byte.

Known weak points, none of them a failed check:

- About 430 hold cells remain on scan jumps between clock groups and on paths between
  registers behind different clock gates, and about 430 on the input ports, whose minimum
  input delay of 0 at the mean arrival needs one delay cell each.
- The SRAM inputs read 3 to 4 ps of hold better on the global-route estimate than after
  extraction, so the post-route repair mends a few dozen endpoints in each run.
- The SRAMs are black boxes in the GDS and LVS, and the kit has no antenna rules and no LVS
  device extraction.
- The Liberty models carry neither the reset pins' one-period bound nor the OCV derate, and
  the SPEF at SS and FF is one extraction, as the kit's rules hold one corner. See
  `doc/integration.rst`.

## Targets and results

Figures come from the release run 010 of commit `c8721e5` (`make signoff RECORD=1` from a clean
checkout), which recorded its main figures in `runs/signoff.csv` equal to those of run 009, and
from the project's own checks of the same build (`make checks`).

| target | specification | measured |
|---|---|---|
| clock | 937.5 ps at SS, 0.63 V, 100 C, 5 % OCV, 28 ps setup uncertainty | setup slack +80.5 ps (func, SS) |
| hold | met at SS and FF, 8 ps uncertainty | +25.7 ps at SS, +10.0 ps at FF, both modes |
| scan shift | 100 MHz, full scan | shift setup slack +7.72 ns; 8 chains, 10,335 bits shifted from X without error |
| port registers | clock within 47 ps of the mean arrival | 12.3 ps (sign-off); worst `clk` port register +6.7 ps at SS, +7.5 ps at FF |
| port budgets | input and output delays by interface | met in every mode and corner |
| accumulate loops | every lane closes in one cycle | worst lane 2, +113.6 ps at SS |
| sustained workload | at least 75 % of peak | 99 % |
| outline | 1.3:1 at 56 % starting utilization | 169.074 x 130.140 um core (1.299:1) at 55.97 %; die 171.234 x 132.300 um (limit 22,655 um2) |
| size | about 50,000 placed cells (estimate) | 37,194 placed cells at LANES = 8, 58.2 % final utilization |
| static IR drop | within 3 % per rail, 3 mW per SRAM | 1.15 % (8.0 mV) |
| Vt mix | SLVT at most 35 % of cells | 1.58 % SLVT, the rest LVT |
| layers | signals on M1 to M7, M8 and M9 power only | met |
| DRC and LVS | no error beyond a stock block's | 0 violations, LVS clean (SRAMs as black boxes) |
| coverage and mutants | 90 % lines and branches; 85 % and 70 % of mutants | 100 % and 100 %; 30 of 30 and 20 of 20 |

## Using the repository

The block is described in `doc/specification.rst` (the specification, with the floorplan
and clocking), `doc/interface.rst` (ports, registers and transfer rules), `doc/integration.rst`
(hand-off views and integration notes) and `doc/design_review.rst` (review cases and the
tests that cover them). Run records are in `runs/`, and the committed LEF and Liberty views,
which sign-off holds equal to the built ones, in `views/`.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants on the RTL, the flow through placement with early sign-off, equivalence of the placed netlist, and the floorplan, scan and start checks |
| `make synth` | synthesis into `build/synth/dgr.v` |
| `make floorplan pdn place` | floorplan, power grid and placement with scan stitching |
| `make cts route finish` | clock tree, routing and finishing |
| `make eco` | extraction and the repair on the routed block, its extraction and merged GDS |
| `make views` | hand-off views in `build/views/` from the repaired block: GDS, LEF, Liberty at SS and FF, netlist, SPEF at SS and FF, SDC by mode |
| `make views-check` | each view checked against the routed block, and each check against its bad input |
| `make signoff` | everything above, the whole sign-off run, the project's own checks and the view checks |
| `make sim` | the testbench in the simulator |
| `make sim-random` | every bench run on the RTL from three random start states and from all ones |
| `make reports` | hold cells by class, the estimate against extraction, the worst paths by unit |
| `make checks` | scan shift and reset from X in four states, utilization, Vt mix, clock and lane-loop checks |

`build/` holds every product and is never committed. Point it at a cache folder with a
symbolic link if you like, so that a clean checkout starts empty.

## Tools

The project needs these installed commands: `signoff` (the sign-off command, which runs the
checks named in `signoff/dgr.toml`), OpenROAD, KLayout with its Python module, Verilator,
Python 3, GNU make, and the synthesis, layout, simulation and equivalence tools listed with
their versions in `tools/README.rst`. Everything that names those four tools lives in
`tools/`.

The block is flat, so there is no flat-timing script across levels.
