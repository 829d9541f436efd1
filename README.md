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
layout of commit `cd0da68`. Banks stand as a 2 x 4 array at the west edge, the kernel
SRAM at the east edge, and the lanes between them.

## Status

The RTL is frozen at commit `ec2a14a`. The whole sign-off run of commit `cd0da68`
ended in SIGNOFF PASS, and the project's own checks of that build passed, so the block is
signed off at 937.5 ps from the 56 % outline. `tb/pending`, the list of open items, holds no row.
The SRAMs have a typical timing view only, so their paths are timed with a 10 % derate and their
figures are estimates.

The design's internal assertions are armed one clock edge after the first core reset has been
sampled, so a random start state no longer trips them. `make sim-random` runs every bench run on
the RTL, with its assertions, from three random start states and from all ones, as the sign-off's
netlist runs do, and all 48 runs pass. The register unit's withdrawal of a kernel request during
a core reset cannot be seen at the ports (a repeated access writes the same word), so the
assertion `kernel_withdrawal` in the register unit checks it. With the withdrawal removed
(`tests/faults/kernel_withdrawal.patch`, a fault of the sign-off configuration), the
`+test=resets` run fails on that assertion. Synthesis leaves these assertions out and gives the
frozen netlist byte for byte.

Known weak points, none of them a failed check:

- Hold repair still adds about 3,000 buffers, on functional paths between registers behind
  different clock gates, on the SRAM inputs and on the scan jumps between clock groups. The
  worst hold slack, +5.9 ps at FF on an SRAM data input, is thin for a block whose views
  will be timed again at the chip level.
- No violation was left for an ECO, so the ECO stage (`make eco`, `flow/eco.tcl`) has run only
  on a forced hold margin, and no ECO has a sign-off configuration of its own.

## Targets and results

Figures come from the whole sign-off run of commit `cd0da68` (`make signoff RECORD=1`, run
008), which recorded its main figures in `runs/signoff.csv`, and from the project's own
checks of the same build (`make checks`).

| target | specification | measured |
|---|---|---|
| clock | 937.5 ps at SS, 0.63 V, 100 C, 5 % OCV, 28 ps setup uncertainty | setup slack +59.3 ps (func, SS) |
| hold | met at SS and FF, 8 ps uncertainty | +17.6 ps at SS, +5.9 ps at FF, both modes |
| scan shift | 100 MHz, full scan | shift setup slack +7.67 ns; 8 chains, 10,335 bits shifted without error |
| port registers | clock within 47 ps of the mean arrival | 14.6 ps at SS, 13.8 ps at FF (`clk`) |
| port budgets | input and output delays by interface | met in every mode and corner |
| accumulate loops | every lane closes in one cycle | worst lane 0, +74.6 ps at SS |
| sustained workload | at least 75 % of peak | 99 % |
| outline | 1.3:1 at 56 % starting utilization | 169.074 x 130.140 um core (1.299:1) at 55.97 %; die 171.234 x 132.300 um |
| size | about 50,000 placed cells (estimate) | 39,474 placed cells at LANES = 8, 59.2 % final utilization |
| static IR drop | within 3 % per rail, 3 mW per SRAM | 1.09 % (7.7 mV) on VDD, 1.07 % on VSS |
| Vt mix | SLVT at most 35 % of cells | 2.30 % SLVT, the rest LVT |
| layers | signals on M1 to M7, M8 and M9 power only | met |
| DRC and LVS | no error beyond a stock block's | 0 violations, LVS clean (SRAMs as black boxes) |
| coverage and mutants | 90 % lines and branches; 85 % and 70 % of mutants | 100 % and 100 %; 30 of 30 and 20 of 20 |

## Using the repository

The block is described in `doc/specification.rst` (the specification, with the floorplan
and clocking), `doc/interface.rst` (ports, registers and transfer rules), `doc/integration.rst`
(hand-off views and integration notes) and `doc/design_review.rst` (review cases and the
tests that cover them). Run records are in `runs/`.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants on the RTL, the flow through placement with early sign-off, equivalence of the placed netlist, and the floorplan, scan and start checks |
| `make synth` | synthesis into `build/synth/dgr.v` |
| `make floorplan pdn place` | floorplan, power grid and placement with scan stitching |
| `make cts route finish gds` | clock tree, routing, finishing and the merged GDS |
| `make views` | hand-off views in `build/views/`: LEF, Liberty at SS and FF, netlist, SPEF and SDC by mode |
| `make signoff` | everything above, the whole sign-off run and the project's own checks |
| `make sim` | the testbench in the simulator |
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
