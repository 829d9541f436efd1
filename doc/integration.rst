===============================
Dunegrass-DGR integration notes
===============================

The slice is delivered as one flat hard macro, ``dgr``, in ASAP7 at 937.5 ps
(release 1.0) or at 833.3 ps (the 1,200 MHz grade of release 1.1), and the
accelerator places 32 copies of it. Release 1.3 is the second base of both
grades (see Release 1.3), release 1.4 adds a compact derivative of the
1.0 grade with an outline of its own (see Release 1.4), and release 1.5
renews the netlists, layouts and timing models of all three from one changed
RTL (see Release 1.5). Release 1.6 designs the clock structure and renews the
layouts, timing models and insertion delays (see Release 1.6). Release 1.7 keeps
the kernel in its shadow register across a kernel write and renews the
layouts, timing models and insertion delays once more (see Release 1.7). Release 1.8 lets a
kernel fetch go ahead of the cache refresh after a kernel write and renews the layouts, timing
models and insertion delays again (see Release 1.8). It contains nine
``fakeram_256x64`` SRAMs and needs no other macro. This note lists the views
you receive and what the chip must provide. The ports and their protocols are
given in *Dunegrass-DGR interface*, and the function, budgets and floorplan in
*Dunegrass-DGR specification*.

The figures below, outside *Speed grades*, are release 1.0's and come from
sign-off run 009 of commit ``6a8a45c``, which passed. In that run the flow ends in a post-route repair (``6_eco``) on
OpenROAD's extraction of the routed block, and the repaired database gives
every view. Each table names its source: the sign-off report of that run, the
layout and abstract it was made from, or one of the project's checks
(``make checks``) run on that layout.

Release 1.8
===========

Release 1.8 changes one timing of the kernel registers and the clock insertion delays. Its ports,
protocols, register map, clocks, modes, port budgets, constraints and abstracts are release
1.7's (the LEFs are unchanged byte for byte). A fetch of the kernel for a waiting request no
longer waits for the cache refresh that follows a kernel write to a word of the cached pair: a
register-port access delays a request's kernel by one cycle at most again, as the latency table
of *Dunegrass-DGR specification* says. Such a write still takes up to 9 ``cfg_clk`` cycles, or 8
when a fetch takes the refresh's cycle, and a request accepted after a write's ``reg_ack``
computes with the new word, as before. The netlists and layouts are new, and the Liberty views
of all three configurations are renewed in the same folders; each passed the view checks against
its flat routed block. In ``dgr_compact`` the spare flops' clock runs only in scan and while the
core is reset, which changes nothing at the ports. Take the mean arrivals below as the ``clk``
and ``cfg_clk`` pins' insertion delays in place of release 1.7's (run 029, sign-off reports of
clean clones of commits ``5288007``, ``3c58767`` and ``46003ca``).

.. list-table:: Mean clock arrival at the block's registers, release 1.8, in ps after the edge at the pin
   :header-rows: 1
   :widths: 28 24 24 24

   * - Clock, corner
     - 1.0 grade
     - 1,200 MHz grade
     - ``dgr_compact``
   * - ``clk`` at SS, TT, FF
     - 300.7, 224.3, 181.8
     - 320.4, 238.8, 193.5
     - 338.4, 247.8, 196.1
   * - ``cfg_clk`` at SS, TT, FF
     - 179.7, 129.6, 101.9
     - 159.6, 113.9, 88.8
     - 160.7, 114.6, 87.9
   * - setup, hold SS / FF (sign-off)
     - +51.5 ps, +25.3 / +10.1 ps
     - +21.5 ps, +24.8 / +10.2 ps
     - +50.2 ps, +27.7 / +9.9 ps
   * - power at the workload, TT
     - 44.9 mW
     - 49.7 mW
     - 43.775 mW

The sign-off skews are 58.6, 48.1 and 69.5 ps, and the port registers stay within the 5 % of
the period that the budgets assume (24.4, 19.2 and 23.1 ps from the mean arrival), so the port
budgets are unchanged.

Release 1.8 misses two of its own hold cell bars in every configuration, which ``tb/pending``
holds open for the project's hold cell check and which the sign-off does not judge: 91, 95 and
132 hold cells between clock gates against 60, and 749, 725 and 945 in all against 650,
of which 597, 537 and 742 sit at the input ports. Hold at every corner is met; the cells cost
area and power inside the figures above.

Release 1.7
===========

Release 1.7 changes one behaviour of the kernel registers and the clock insertion delays. Its
ports, protocols, register map, clocks, modes, port budgets, constraints and abstracts are
release 1.6's (the LEFs are unchanged byte for byte). A kernel write no longer makes the core
fetch the cached phase pair's kernel again: a write to one of that pair's four words is read
back into the cache before the write is acknowledged, which makes such a ``KDATA_HI`` write take
up to 9 ``cfg_clk`` cycles instead of 8 (*Dunegrass-DGR interface*, Register port and the order
table). A request accepted after a write's ``reg_ack`` computes with the new word, as before.
The netlists and layouts are new, and the Liberty views of all three configurations are renewed
in the same folders; each passed the view checks against its flat routed block. Take the mean
arrivals below as the ``clk`` and ``cfg_clk`` pins' insertion delays in place of release 1.6's
(run 028, sign-off reports of clean clones of commit ``ad8374a``).

.. list-table:: Mean clock arrival at the block's registers, release 1.7, in ps after the edge at the pin
   :header-rows: 1
   :widths: 28 24 24 24

   * - Clock, corner
     - 1.0 grade
     - 1,200 MHz grade
     - ``dgr_compact``
   * - ``clk`` at SS, TT, FF
     - 300.9, 224.7, 182.4
     - 321.9, 239.6, 194.0
     - 340.1, 248.9, 197.1
   * - ``cfg_clk`` at SS, TT, FF
     - 169.2, 121.6, 95.2
     - 152.1, 110.1, 86.3
     - 187.5, 134.4, 103.5
   * - setup, hold SS / FF (sign-off)
     - +56.1 ps, +28.2 / +10.0 ps
     - +18.6 ps, +25.5 / +10.0 ps
     - +64.7 ps, +26.0 / +9.5 ps
   * - power at the workload, TT
     - 45.0 mW
     - 50.0 mW
     - 43.985 mW

The sign-off skews are 73.2, 63.8 and 77.8 ps, and the port registers stay within the 5 % of the
period that the budgets assume (13.8, 12.4 and 22.4 ps from the mean arrival), so the port
budgets are unchanged.

Release 1.7 misses two of its own hold cell bars in the 1,200 MHz grade, which ``tb/pending``
holds open for the project's hold cell check and which the sign-off does not judge: 104 hold
cells between clock gates against 60, and 813 in all against 650, of which 613 sit at the input
ports. The 1.0 grade (642 in all) and ``dgr_compact`` (558) meet every bar. Hold at every corner
is met; the cells cost area and power inside the figures above.

Release 1.6
===========

Release 1.6 changes nothing that you integrate against but the clock insertion delays. Its RTL,
ports, protocols, register map, clocks, modes, port budgets, constraints and abstracts are release
1.5's (``views/dgr.lef`` and ``views/dgr_1200/dgr.lef`` are release 1.0's byte for byte and
``views/dgr_compact/dgr.lef`` is release 1.4's). The ``clk`` tree inside the block now runs from a
root buffer beside the ``clk`` pin through two matched stages to one driver for each of four
clock regions, so the block's insertion delay is later than release 1.5's, and the Liberty views
of all three configurations are renewed in the same folders. Each passed the view checks against
its flat routed block. Take the mean arrivals below as the ``clk`` and ``cfg_clk`` pins' insertion
delays in place of release 1.5's (run 027, sign-off reports of clean clones of commit
``d3d3c23``). Run 027 orders the scan chains again once the tree stands, which moves only scan
wires and hold cells: the insertion delays are within 0.5 ps of run 026's, and the timing models
were renewed once more.

.. list-table:: Mean clock arrival at the block's registers, release 1.6, in ps after the edge at the pin
   :header-rows: 1
   :widths: 28 24 24 24

   * - Clock, corner
     - 1.0 grade
     - 1,200 MHz grade
     - ``dgr_compact``
   * - ``clk`` at SS, TT, FF
     - 294.6, 219.8, 178.3
     - 320.7, 239.1, 194.0
     - 339.6, 248.7, 197.0
   * - ``cfg_clk`` at SS, TT, FF
     - 158.9, 116.6, 93.1
     - 166.8, 121.4, 96.2
     - 159.6, 114.1, 87.8
   * - setup, hold SS / FF (sign-off)
     - +49.1 ps, +26.8 / +10.1 ps
     - +20.7 ps, +21.1 / +10.1 ps
     - +51.2 ps, +27.2 / +10.3 ps
   * - power at the workload, TT
     - 45.0 mW
     - 49.6 mW
     - 43.985 mW

The registers of one configuration are clocked further apart than before (sign-off skew 76.0,
60.0 and 69.6 ps), because the block delays the launching clock gates of its short internal
buses on purpose. The port registers stay within the 5 % of the period that the budgets assume
(12.2, 12.9 and 17.1 ps from the mean arrival), so the port budgets are unchanged.

Release 1.6 missed one of its own hold cell bars in two configurations, which ``tb/pending``
held open for the project's hold cell check and which the sign-off does not judge: 669 and 760
hold cells in all in the 1,200 MHz grade and ``dgr_compact`` against 650, of which 521 and 637
sit at the input ports. Hold at every corner is met; the cells cost area and power inside the
figures above.

Release 1.5
===========

Release 1.5 changes nothing that you integrate against. Its RTL writes the scheduler's rank as a
tree of full adders, so that sign-off proves the final netlist equal to the RTL at every
register; the scheduler is proven equal to release 1.4's register by register
(``runs/025_rank_tree.rst``). Function, ports, protocols, register map (``ID``
32'h4447_5202), clocks, modes, port budgets and constraints are release 1.4's. The abstracts are
unchanged: ``views/dgr.lef`` and ``views/dgr_1200/dgr.lef`` are release 1.0's byte for byte and
``views/dgr_compact/dgr.lef`` is release 1.4's. The Liberty views of all three configurations are
renewed in the same folders, since the layouts are new; each passed the view checks against its
flat routed block within 5 ps for every port group at SS and FF.

.. list-table:: Release 1.5 beside releases 1.3 and 1.4 (run 025; runs 020, 021 and 023)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Item
     - 1.0 grade
     - 1,200 MHz grade
     - ``dgr_compact``
   * - setup, hold SS / FF (sign-off)
     - +79.2 ps, +25.9 / +10.1 ps (1.3: +57.6 ps, +18.9 / +9.6 ps)
     - +25.8 ps, +26.1 / +8.5 ps (1.3: +29.1 ps, +24.5 / +10.1 ps)
     - +56.2 ps, +25.9 / +8.9 ps (1.4: +54.3 ps, +21.6 / +10.1 ps)
   * - power at the workload, TT
     - 43.7 mW (1.3: 43.6 mW)
     - 48.4 mW (1.3: 48.4 mW)
     - 43.6 mW (1.4: 43.5 mW)
   * - power by phase: kernel load, tile load, compute, waiting
     - 30.6, 43.8, 64.3, 32.2 mW
     - 34.6, 49.4, 72.6, 36.5 mW
     - 30.5, 43.7, 64.1, 32.1 mW

The worst hold at FF lies on the ``ld_data`` input ports in the 1,200 MHz grade and the
derivative, at +8.5 and +8.9 ps against +10.1 ps before, and inside the block in the 1.0 grade
(+10.1 ps); the port budgets that the chip's side keeps are unchanged.

Release 1.3
===========

Release 1.3 is the second base of each grade. It changes nothing that you integrate against but
the register map and the power. Its outline, pins, supply pins and abstract are release 1.0's
(``views/dgr.lef`` and ``views/dgr_1200/dgr.lef`` are those of release 1.0 byte for byte), and
its port timing, modes and clocks are those of its grade. The Liberty views are renewed in the
same folders.

.. list-table:: What release 1.3 changes for integration
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Bases of releases 1.0 to 1.2
     - Release 1.3
   * - ``ID`` (0x00)
     - 32'h4447_5201
     - 32'h4447_5202, as release 1.2's metal-only revisions
   * - ``ERROR`` (0x02)
     - bit 0, channel range error
     - bit 0 as before; bit 1, a tap weight saturated since the last core reset
   * - SRAM clocks
     - a clock buffer for each SRAM
     - a clock gate for each SRAM, open only in the macro's access cycles and in ``shift``
   * - power at the workload, TT
     - 62.8 mW (1.0 grade), 70.5 mW (1,200 MHz grade)
     - 43.6 mW and 48.4 mW
   * - views, constraints, sign-off
     - ``views/``, ``views/dgr_1200/``
     - the same files, renewed

Software can tell the revisions apart by ``ID``. Read *Dunegrass-DGR interface*, section Weight
saturation flag, for the behaviour of ``ERROR[1]``.

Power by phase
--------------

The accelerator's 32 slices do not all compute at once, so budget each slice by what it is
doing. The table gives the mean power of each phase of the testbench's workload, from time
windows of one simulation of the final netlist with its extracted parasitics (``make
power-report``, runs 020 and 021). Each figure includes the specification's allowance for the
nine SRAMs, 27.0 mW in the 1.0 grade and 30.6 mW in the 1,200 MHz grade, which does not follow
the SRAMs' activity, and so dominates the idle phases. The figures rest on the SRAM's
typical-only view and are estimates.

.. list-table:: Mean power by phase at TT, mW
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Grade
     - Kernel load
     - Tile load
     - Compute
     - Waiting
   * - 1.0 grade (937.5 ps)
     - 30.5
     - 43.7
     - 64.2
     - 32.1
   * - 1,200 MHz grade (833.3 ps)
     - 34.5
     - 49.4
     - 72.6
     - 36.5

Kernel load is the register port's writes of the kernel memory, tile load the load stream's
beats, compute the passes, and waiting every other cycle. For example, 32 slices of the 1.0 grade
of which 8 compute and 24 wait draw about 8 x 64.2 + 24 x 32.1 = 1,284 mW, against 2,054 mW if all
computed.

Release 1.4
===========

Release 1.4 adds ``dgr_compact``, the compact derivative of the 1.0 grade, for a chip that
would rather pay less area for each of its 32 slices. It is built from release 1.3's RTL and
behaves exactly as the 1.0 grade of release 1.3: the same ports, protocols, register map
(``ID`` 32'h4447_5202), clocks, modes, port budgets and constraints (``views/dgr_func.sdc`` and
``views/dgr_shift.sdc`` of the 1.0 grade serve it unchanged). Only the outline, the pin
positions and the timing models differ, so it is not a drop-in replacement for a base: a chip
takes either the bases' footprint or the derivative's.

.. list-table:: The compact derivative against the 1.0 grade of release 1.3
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - 1.0 grade, release 1.3
     - ``dgr_compact``, release 1.4
   * - die (um)
     - 171.234 x 132.300 (22,654 um2)
     - 162.864 x 125.820 (20,492 um2)
   * - core, margin
     - 169.074 x 130.140 um, 1.08 um
     - 160.704 x 123.660 um, 1.08 um
   * - 32 copies, before spacing
     - 0.725 mm2
     - 0.656 mm2
   * - abstract and timing models
     - ``views/dgr.lef``, ``views/dgr_ss.lib``, ``views/dgr_ff.lib``
     - ``views/dgr_compact/dgr.lef``, ``dgr_ss.lib``, ``dgr_ff.lib``
   * - setup, hold SS / FF (sign-off)
     - +57.6 ps, +18.9 / +9.6 ps
     - +54.3 ps, +21.6 / +10.1 ps
   * - power at the workload, TT
     - 43.6 mW
     - 43.5 mW
   * - power by phase: kernel load, tile load, compute, waiting
     - 30.5, 43.7, 64.2, 32.1 mW
     - 30.5, 43.7, 64.0, 32.1 mW

Its pins stand on the same edges and layers and in the same order as the bases'. The north and
south pins move with the shorter die width, so that each lies at about 95 % of its x in the
bases, rounded to its M5 track, and the ``ld_`` pins keep their place beside the bank array,
7.3 um lower than in the bases because the array stands lower. Neighbouring pins stand three or
four M5 tracks apart (0.144 or 0.192 um). The supply pins are the same M9 straps at the same x,
ending 6.5 um lower.

.. list-table:: Pins of ``dgr_compact`` by port group, coordinates along the edge in um
   (``views/dgr_compact/dgr.lef``)
   :header-rows: 1
   :widths: 40 10 8 42

   * - Ports
     - Edge
     - Layer
     - Position
   * - ``ld_data[255:0]``, ``ld_valid``, ``ld_ready``
     - west
     - M6
     - y = 16.272 to 101.264, beside the bank array
   * - ``req_data[127:0]``, ``req_ready``, ``req_valid``
     - north
     - M5
     - x = 1.932 to 51.420; 51.804, 52.716
   * - ``res_valid``, ``res_ready``, ``res_data[79:0]``
     - north
     - M5
     - x = 98.364, 103.836; 104.748 to 129.756
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - south
     - M5
     - x = 1.932 to 160.812; 60.924 to 63.276
   * - ``clk``, ``scan_en``
     - south
     - M5
     - x = 67.116, 93.804
   * - ``rst_n``, ``cfg_rst_n``, ``cfg_clk``
     - south
     - M5
     - x = 124.284, 125.004, 133.404
   * - ``reg_req``, ``reg_we``, ``reg_addr[7:0]``, ``reg_wdata[31:0]``,
       ``reg_ack``, ``reg_rdata[31:0]``
     - south
     - M5
     - x = 125.724 to 147.084
   * - ``VDD``, ``VSS``
     - top
     - M9
     - straps 1.6 um wide at the bases' x (8.68 + 21.6 k and 5.08 + 21.6 k),
       y = 1.071 to 124.749

The figures come from run 023 (``runs/023_compact_release.rst``), which passed, and the floorplan
is described in *Dunegrass-DGR specification*, section Floorplan of the compact derivative.

Speed grades
============

A chip that feeds its slices from 9,600 MT/s LPDDR5X runs the core clock at
one-eighth of that rate, 1.2 GHz, and takes the 1,200 MHz grade. Choose the
grade's views when you build the chip. Both grades take the same place in it.

.. list-table:: What the grades share and where they differ
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Release 1.0
     - 1,200 MHz grade
   * - ``clk`` in ``func``
     - 937.5 ps
     - 833.3 ps
   * - RTL, ports, modes, ``cfg_clk`` (4.0 ns), ``shift`` (10 ns)
     - the same
     - the same
   * - outline, pins, supply pins, abstract
     - ``views/dgr.lef``
     - the same file, byte for byte (``views/dgr_1200/dgr.lef``)
   * - port budgets
     - in ps, as listed under Port budgets
     - the same picoseconds
   * - reset and crossing bounds
     - one ``clk`` period, 937.5 ps
     - one ``clk`` period, 833.3 ps
   * - constraints
     - ``constraints/dgr_func.sdc``
     - ``constraints/dgr_1200_func.sdc``, generated from it by
       ``make constraints``
   * - netlist, GDS, SPEF, Liberty
     - ``make views``, in ``build/views``
     - ``make GRADE=1200 views``, in ``build/dgr_1200/views``; Liberty
       committed in ``views/dgr_1200``
   * - placement
     - lanes placed freely
     - each lane in a region of its own, in two columns of four about the
       weight unit
   * - SRAM power for the drop analysis
     - 3.0 mW each
     - 3.4 mW each

The grade's figures come from its release run 014 (``runs/014_release_1_1.rst``)
of commit ``2c031fb``, whose layout equals that of run 013 byte for byte.

.. list-table:: 1,200 MHz grade, sign-off figures (run 014)
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - setup slack, ``func`` at SS
     - +33.1 ps, ``res_ready`` to the result registers
   * - hold slack at SS and FF, both modes
     - +23.3 ps and +10.0 ps
   * - shift setup slack at SS
     - +7.72 ns
   * - ``clk`` mean arrival at SS, TT and FF
     - 287.9, 210.1 and 165.7 ps
   * - ``cfg_clk`` mean arrival at SS, TT and FF
     - 161.9, 116.2 and 89.9 ps
   * - clock skew, port registers farthest from the mean
     - 28.5 ps, 16.1 ps (limit 41.7 ps)
   * - power at the workload, TT
     - 70.2 mW, of which the SRAMs 60.9 mW and leakage 1.2 mW
   * - supply current at 0.7 V, TT, one copy and 32 copies
     - 100.3 mA and 3.21 A
   * - worst static drop
     - 8.58 mV (1.23 %) on ``VDD`` at bank 7
   * - placed cells, of them hold cells, SLVT share
     - 37,938, 941, 4.94 %
   * - wire capacitance in the SPEF
     - 50.0 pF

Its accumulate loops close with these slacks at SS, from ``make GRADE=1200
check-lane-loops`` on the routed layout of run 014. Each loop's cell count
includes its start and end registers, and no loop cell is RVT.

.. list-table:: Worst accumulate loop of each lane at SS, 833.3 ps
   :header-rows: 1
   :widths: 16 28 16 20 20

   * - Lane
     - Slack (ps)
     - Cells
     - LVT
     - SLVT
   * - 0
     - +87.7
     - 19
     - 9
     - 10
   * - 1
     - +126.0
     - 19
     - 7
     - 12
   * - 2
     - +107.8
     - 20
     - 7
     - 13
   * - 3
     - +88.2
     - 20
     - 6
     - 14
   * - 4
     - +115.9
     - 20
     - 11
     - 9
   * - 5
     - +115.8
     - 20
     - 6
     - 14
   * - 6
     - +102.1
     - 17
     - 7
     - 10
   * - 7
     - +81.2
     - 20
     - 9
     - 11

The grade's limits on the chip are release 1.0's, listed under *What the
sign-off rests on*, with one difference. Its worst setup path is a port path,
``res_ready`` into the result registers, which keeps 33.1 ps beyond the
470 ps budget, so hold the chip's side of that port to its budget.

Views
=====

``make views`` writes every view into ``build/views/`` from one routed
database, named by the make variable ``VIEWS_DB`` (by default ``6_eco.odb``,
the database of the post-route repair, with the GDS and SPEF of the same name
beside it). ``make views-check`` then checks each view against that
database. The LEF and the two Liberty models are also kept in ``views/``, and
the sign-off compares them with the ones just built. ``make GRADE=compact views``
writes the compact derivative's views into ``build/dgr_compact/views/`` in the
same way, and its LEF and Liberty models are kept in ``views/dgr_compact/``.

.. list-table::
   :header-rows: 1
   :widths: 12 22 30 36

   * - View
     - File
     - Built by
     - Checked by
   * - GDS
     - ``dgr.gds``
     - ``make eco``, copied by ``make views``
     - no check of its own; it is the file that the sign-off's DRC and LVS
       read
   * - LEF
     - ``dgr.lef``
     - ``make views``, SS session of ``flow/views.tcl``
     - ``make views-check-lef``: pins, layers, edges, supply pins and
       obstructions against the routed DEF, outline against the frozen die
   * - Liberty
     - ``dgr_ss.lib``, ``dgr_ff.lib``
     - ``make views``, one session of ``flow/views.tcl`` a corner
     - ``make views-check-liberty``: a test top timed through each model
       against the flat block, port group by port group, within 5 ps
   * - netlist
     - ``dgr.v``
     - ``make views``, SS session of ``flow/views.tcl``
     - ``make views-check-netlist``: equivalence with the RTL, ``scan_en`` at 0
   * - SPEF
     - ``dgr_ss.spef``, ``dgr_ff.spef``
     - ``make eco`` (OpenROAD's extractor), copied by ``make views``
     - read by the Liberty and SDC checks
   * - SDC
     - ``dgr_func.sdc``, ``dgr_shift.sdc``
     - ``make views``, copied from ``constraints/``
     - ``make views-check-sdc``: no warning from ``read_sdc`` and no
       unconstrained endpoint on the views netlist and SPEF

The netlist is the routed one without fill, tap and decap cells, with the eight
scan chains stitched. The SRAMs have no layout, so they stand in the GDS as
their outlines. The LEF obstructs every metal layer from M1 to M9 over the
whole block, so the chip must route nothing over it.

The kit's extraction rules hold a single process corner, so ``dgr_ss.spef``
and ``dgr_ff.spef`` are the same extraction under two names. The SPEF is
OpenROAD's extraction of the repaired block, the one that the post-route repair
reads. Its total capacitance, 41.5 pF, equals the wire capacitance in the
sign-off report.

The models cover the ``func`` mode. No model is written for ``shift``. Each
model was written in a session that loaded only its own corner, from the
block's constraints without ``set_driving_cell``, so the chip's own drivers
time the ports. The arcs carry neither the clock uncertainty nor the 5 % OCV
derate. Apply both at the chip as the block's constraints do, or the output
slacks come out too good.

The port delays of *Dunegrass-DGR interface*, section Ports, count from the
clock arrival at one register near the mean arrival, late for the maximum
delays and early for the minimum delays. A model has no such register, so add
these arrivals to the budgets when you time the block through it. An input's
delay grows by the arrival, and an output's delay shrinks by it.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Corner
     - Clock
     - Early arrival (ps)
     - Late arrival (ps)
   * - SS
     - ``clk``
     - 255.0
     - 293.7
   * - SS
     - ``cfg_clk``
     - 152.9
     - 177.8
   * - FF
     - ``clk``
     - 147.2
     - 169.6
   * - FF
     - ``cfg_clk``
     - 83.6
     - 96.4

A model leaves out every path exception that ends inside the block, so it
keeps neither the one-period bound of ``rst_n`` and ``cfg_rst_n`` nor the
bounds of the clock crossings. Time the reset pins at the chip by your own
rule. The block's own reset paths, from the pins to the first stages of the
synchronisers, leave at least 846 ps of the 937.5 ps at SS.

No port path of the block passes through an SRAM, so no Liberty arc rests on
the SRAM's typical view. The minimum period that each model gives for ``clk``
covers the internal paths, the SRAM paths among them, and is an estimate.

The SDC files are the block's own constraints. They source the sign-off
command's SDC helper and name registers inside the block, so they apply to the
netlist with its SPEF, not to a model.

Outline and orientation
=======================

The block is a rectangle of 171.234 x 132.300 um (22,654 um2), and its origin
is the lower left corner. The core is 169.074 x 130.140 um, set in by 1.08 um
(four rows) on every side, and the margin holds no cell. The 32 copies take
0.725 mm2 before any spacing between them.

The abstract carries no ``SYMMETRY`` statement, so your placer takes it in
``N`` (R0) only. That is the only orientation that was signed off. Mirroring
changes no wire inside the block, so its timing views stay valid, but it moves
the pins and supply straps as listed below. To place mirrored copies you must
add the symmetry to your copy of the abstract and check the copies in the
chip's own DRC. A rotation by 90 degrees would turn every pin and strap across
the preferred direction of its layer, so it cannot be used.

.. list-table:: Orientations (abstract of run 009, commit ``6a8a45c``)
   :header-rows: 1
   :widths: 14 56 30

   * - Orientation
     - Pins and straps
     - Status
   * - ``N``
     - load stream west, requests and results north, register port, clocks,
       resets and scan south
     - signed off
   * - ``FN`` (mirrored about y)
     - load stream east, results north-west, requests north-east, straps at
       x' = 171.234 - x
     - not checked
   * - ``FS`` (mirrored about x)
     - requests and results south, register port and clocks north, straps
       unchanged
     - not checked
   * - ``S``
     - both mirrorings together
     - not checked
   * - ``E``, ``W`` and their mirrors
     - pins and straps across their layers
     - not usable

Pins
====

Every signal pin sits on the die edge, on M5 at the north and south edges and
on M6 at the west edge. The M5 pins are 0.024 x 0.084 um and the M6 pins
0.069 x 0.032 um. Pins of one group stand four routing tracks apart (0.192 um on
M5, 0.256 um on M6). The east edge has no pin.

.. list-table:: Pins by edge and layer (routed layout of run 009, commit ``6a8a45c``)
   :header-rows: 1
   :widths: 14 12 14 60

   * - Edge
     - Layer
     - Pins
     - Groups
   * - west
     - M6
     - 258
     - load stream
   * - north
     - M5
     - 212
     - requests, results
   * - south
     - M5
     - 96
     - register port, clocks, resets, scan
   * - east
     -
     - 0
     -
   * - top
     - M9
     - 16 shapes
     - ``VDD`` and ``VSS``

.. list-table:: Pins by port group, coordinates along the edge in um (same layout)
   :header-rows: 1
   :widths: 28 10 8 8 46

   * - Ports
     - Edge
     - Layer
     - Pins
     - Position
   * - ``ld_data[255:0]``, ``ld_valid``, ``ld_ready``
     - west
     - M6
     - 258
     - y = 23.568 to 108.560, beside the bank array
   * - ``req_data[127:0]``
     - north
     - M5
     - 128
     - x = 2.028 to 54.060
   * - ``req_ready``, ``req_valid``
     - north
     - M5
     - 2
     - x = 54.444, 55.404
   * - ``res_valid``, ``res_ready``
     - north
     - M5
     - 2
     - x = 103.404, 109.164
   * - ``res_data[79:0]``
     - north
     - M5
     - 80
     - x = 110.124 to 136.428
   * - ``scan_in[1:0]``, ``scan_in[7:2]``
     - south
     - M5
     - 8
     - x = 2.028 to 2.220, and 168.108 to 169.068
   * - ``scan_out[7:0]``
     - south
     - M5
     - 8
     - x = 64.044 to 66.540
   * - ``clk``
     - south
     - M5
     - 1
     - x = 70.572
   * - ``scan_en``
     - south
     - M5
     - 1
     - x = 98.604
   * - ``rst_n``, ``cfg_rst_n``
     - south
     - M5
     - 2
     - x = 130.668, 131.436
   * - ``reg_req``, ``reg_we``, ``reg_addr[7:0]``, ``reg_wdata[31:0]``,
       ``reg_ack``, ``reg_rdata[31:0]``
     - south
     - M5
     - 75
     - x = 132.204 to 154.668
   * - ``cfg_clk``
     - south
     - M5
     - 1
     - x = 140.268
   * - ``VDD``
     - top
     - M9
     - 8
     - straps 1.6 um wide, centres at x = 8.68 + 21.6 k (k = 0 to 7),
       y = 1.071 to 131.229
   * - ``VSS``
     - top
     - M9
     - 8
     - straps 1.6 um wide, centres at x = 5.08 + 21.6 k (k = 0 to 7),
       y = 1.071 to 131.229

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Pin
     - What the chip provides
   * - ``clk``
     - 937.5 ps in ``func`` and 10 ns in ``shift``
   * - ``cfg_clk``
     - 4.0 ns in ``func``, asynchronous to ``clk``, and 10 ns in ``shift``.
       Drive and capture the register port on ``cfg_clk`` itself at the
       block's boundary.
   * - ``rst_n``, ``cfg_rst_n``
     - asynchronous, active low, each held low for at least 20 ns with both
       clocks running
   * - ``scan_en``
     - 0 in ``func`` and 1 in ``shift``, static in each mode

Both clocks enter at the south edge on M5, ``clk`` at x = 70.572 um and
``cfg_clk`` at x = 140.268 um. Each drives a tree of its own inside the block,
``clk`` to 8,108 flops, their clock gates and the nine SRAMs, ``cfg_clk`` to
the 237 flops of the register side. Declare the two clocks asynchronous in
the chip's constraints. Their only crossings are inside the block and closed in
its sign-off.

Your tree should reach each clock pin early by the block's insertion delay,
so that the block's registers see the edge together with the chip registers
that talk to them. The port budgets below assume this. Take the mean arrival
in the next table as the pin's insertion delay at each corner.

.. list-table:: Mean clock arrival at the block's registers, in ps after the edge at the pin (sign-off report of run 009, commit ``6a8a45c``)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - SS
     - TT
     - FF
   * - ``clk``, mean arrival
     - 274.3
     - 200.2
     - 158.4
   * - ``cfg_clk``, mean arrival
     - 164.5
     - 116.8
     - 90.1
   * - ``clk`` port registers, farthest from the mean
     - 12.3
     - 7.8
     - 7.8
   * - ``cfg_clk`` port registers, farthest from the mean
     - 12.3
     - 9.4
     - 7.9

The sign-off report gives a clock skew of 31.5 ps, and the port registers
must stay within 46.9 ps of the mean. The project's clock check times the
late arrival with the 5 % derate of the constraints included, so its figures
lie above the sign-off's means.

.. list-table:: Late clock arrival and skew at the registers, in ps (``make check-clocks`` on the routed layout of run 009, commit ``6a8a45c``)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - SS
     - FF
   * - ``clk`` registers, range
     - 280.9 to 315.5
     - 160.0 to 180.6
   * - ``clk`` registers, skew
     - 34.6
     - 20.6
   * - ``clk`` at the SRAM clock pins
     - 203.2 to 223.6
     - 115.1 to 126.3
   * - ``clk`` port registers, farthest from the mean
     - 6.7
     - 7.5
   * - ``cfg_clk`` registers, range
     - 162.4 to 183.6
     - 87.5 to 101.7
   * - ``cfg_clk`` registers, skew
     - 21.2
     - 14.2
   * - ``cfg_clk`` port registers, farthest from the mean
     - 14.5
     - 9.1

Each SRAM has a clock buffer of its own, fed from the ``clk`` tree two stages
above the branch that clocks the registers around it, so that its clock leads
theirs and its inputs get the 50 ps of hold that the SRAM needs. From release
1.3 a clock gate takes the buffer's place, behind a trim buffer a stage higher
where two stages lead by too little. The ``clk`` tree has 692 buffers in up to
eight levels besides the nine SRAM clock buffers, and the ``cfg_clk`` tree 35
buffers in up to four, as built in run 009.

Port budgets
------------

Every port delay counts from the clock arrival at the block's register nearest
the mean of all its registers (taken midway between early and late arrival),
not from the clock pin. The port registers lie within 14.5 ps of that mean.
Each budget is therefore the time that your register, your wiring and any
logic of yours get between a chip register and the block's pin, when your
register is clocked at that mean arrival. The block assumes
inputs driven by a ``BUFx2_ASAP7_75t_L`` and 5 fF on every output, and it met
every budget in every mode and corner of run 009 (commit ``6a8a45c``).

.. list-table:: Port budgets, in ps
   :header-rows: 1
   :widths: 38 12 25 25

   * - Ports
     - Clock
     - Input delay, max and min
     - Output delay, max and min
   * - ``req_valid``, ``req_data`` in, ``req_ready`` out
     - ``clk``
     - 375, 0
     - 375, 0
   * - ``res_ready`` in, ``res_valid``, ``res_data`` out
     - ``clk``
     - 470, 0
     - 470, 0
   * - ``ld_valid``, ``ld_data`` in, ``ld_ready`` out
     - ``clk``
     - 420, 0
     - 420, 0
   * - ``reg_*``
     - ``cfg_clk``
     - 2000, 0
     - 2000, 0
   * - ``scan_in[6:0]``, ``scan_out[6:0]`` in ``func``
     - ``clk``
     - 470, 0
     - 470, 0
   * - ``scan_in[7]``, ``scan_out[7]`` in ``func``
     - ``cfg_clk``
     - 2000, 0
     - 2000, 0
   * - ``scan_*`` in ``shift``
     - both, 10 ns
     - 2000, 0
     - 2000, 0

In ``shift`` the request, result, load and register ports keep their
functional budgets.

Resets
------

Either reset can be asserted alone, and both can be asserted together. The
specification sets no order between them. Each must stay low for at least 20 ns
(five ``cfg_clk`` periods) with both clocks running, which covers the slower
chain through the synchronisers and the handshake of a kernel access.
``req_ready``, ``ld_ready`` and ``res_valid`` fall to 0 at the third ``clk``
edge after ``rst_n`` falls, and ``reg_ack`` at the third ``cfg_clk`` edge after
``cfg_rst_n`` falls. The outputs stay 0 until a few cycles after the pin rises.
What each reset clears is given in *Dunegrass-DGR interface*, section Resets.

Register port
-------------

The register port is synchronous to ``cfg_clk`` at the pins, with 2.0 ns of
input and output delay. A kernel access crosses into the ``clk`` domain inside
the block, through a request and acknowledge pair of two-flop synchronisers
with the address and data held stable, and ``reg_ack`` comes only when the SRAM
access is done. The ``STATUS`` and ``ERROR`` bits cross the other way through
synchronisers of their own. The chip sees none of these crossings.

Power
=====

The supply pins are the block's M9 straps for ``VDD`` and ``VSS``, eight of
each, listed under Pins. The grid inside the block has M1 and M2 rails, M5 and
M6 straps at a 5.4 um pitch, narrow M7 straps at 21.6 um between M6 and M8, M8
straps 1.6 um wide at 10.8 um, and the M9 straps at 21.6 um. The M5 straps also
cross the SRAMs to reach their M4 supply bars. Nothing but supply runs on M8
and M9.

The abstract obstructs M9 over the whole outline and leaves the Pad layer
above it free, so your grid can reach the straps through V9 from Pad, or meet
their ends, which stop 1.071 um inside the north and south edges.

.. list-table:: Power and drop (sign-off report of run 009, commit ``6a8a45c``)
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - block power at the sustained workload, TT (0.7 V, 25 C)
     - 62.6 mW, of which the SRAMs 54.0 mW and leakage 1.2 mW
   * - supply current at 0.7 V, TT
     - 89.5 mA, about 11.2 mA per ``VDD`` strap if shared evenly
   * - supply current of 32 copies at 0.7 V, TT
     - 2.86 A
   * - worst static drop on ``VDD``
     - 7.67 mV (1.10 % of 0.7 V), at bank 7
   * - worst static drop on ``VSS``
     - 8.02 mV (1.15 % of 0.7 V), at the input buffer of ``ld_data[239]``
       (x = 19.4 um, y = 65.3 um)

The power was computed at TT only. Plan the chip's grid from the 89.5 mA and
add your own margin for the SRAMs, whose power is an estimate. The drop was
computed with ideal supplies on the 16 M9 straps, with the cells at the
activity of the sustained workload run. The specification allows 3 % per rail
for the block alone. Any drop in the chip's grid up to the straps adds to the
block's, so the chip must either allow more than 3 % in total or agree a
smaller share with the block, which then has to be signed off again with that
figure.

Routing over the block
======================

The block routes its signals on M2 to M7 (no wire on M1) and its grid on M1,
M2 and M5 to M9. The abstract obstructs M1 to M9 over the whole outline, apart
from the pins, so the chip can route no wire over the block on any of those
layers. Only the Pad layer is left free. Channels between copies must carry
the chip's own wiring, including the 258 load wires at the west edge, the 212
request and result wires at the north edge and the 96 at the south edge.

.. figure:: images/dgr_layout.png
   :width: 100%

   Routed layout of release 1.8's 1.0 grade (run 029, a clean clone of commit
   ``5288007``), drawn by ``make doc-images``, supply wires left out.
   Vertical wires crowd the two bank channels, and M6, the only horizontal
   layer above the SRAMs' obstructions, carries the wires across the bank
   array.

Placement
=========

The picture shows where each unit was placed. Registers, clock gates and SRAMs
are classed by the hierarchy in their names, and every other gate by the unit
that it drives. Clock, hold and scan buffers and tap cells are grey, and fill
is left out. Port pins are marked outside the edge in the colour of their unit.

.. figure:: images/dgr_placement_units.png
   :width: 100%

   Placed cells of release 1.8's 1.0 grade (run 029, a clean clone of commit
   ``5288007``) by unit, drawn by ``make doc-images``. Each SRAM's pin edge is drawn in black.

The eight cube banks stand as a 2 x 4 array at the west edge with their pin
edges facing the two channels, and the load port registers sit in the first
channel beside the ``ld_`` pins. The crossbar lies in the second channel and
south of the array. The lanes fill the south and centre of the east half
between the array and the kernel SRAM, which stands at the east edge with the
kernel unit against its pin edge and the weight unit south of it. The request
queue, point generator and scheduler run along the north edge under the
``req_`` pins, and the result unit sits below them, under the ``res_`` pins.
The register unit is placed beside the kernel unit, about 70 um north of its
``reg_`` pins.

Scan
====

The block has eight scan chains, stitched by placement. Chains 0 to 6 hold
``clk`` flops and chain 7 the ``cfg_clk`` flops, so no chain needs a lockup
latch. Within a chain the flops behind one clock gate follow each other. In
``shift`` every clock runs at 10 ns (100 MHz) with ``scan_en`` at 1, and the
two clocks need not be in phase. The SRAMs are not on the chains, and the block
has no memory self-test.

.. list-table:: Scan chains (placement of run 009, commit ``6a8a45c``)
   :header-rows: 1
   :widths: 12 18 22 24 24

   * - Chain
     - Clock
     - Length (flops)
     - ``scan_in`` at x (um)
     - ``scan_out`` at x (um)
   * - 0
     - ``clk``
     - 1,158
     - 2.028
     - 64.428
   * - 1
     - ``clk``
     - 1,158
     - 2.220
     - 65.196
   * - 2
     - ``clk``
     - 1,158
     - 168.108
     - 64.044
   * - 3
     - ``clk``
     - 1,159
     - 168.300
     - 65.772
   * - 4
     - ``clk``
     - 1,158
     - 168.492
     - 65.004
   * - 5
     - ``clk``
     - 1,158
     - 168.684
     - 65.388
   * - 6
     - ``clk``
     - 1,159
     - 168.876
     - 66.156
   * - 7
     - ``cfg_clk``
     - 237
     - 169.068
     - 66.540

In run 009 the shift setup slack was +7.72 ns at SS, and the worst hold slack
of either mode +25.7 ps at SS and +10.0 ps at FF. The project's scan check
shifted 10,335 bits through the eight chains of that netlist without error.

Accumulate loops
================

Each lane adds into its 32-bit real and imaginary accumulators with saturation
in one cycle, so these loops cannot be pipelined. The table gives the worst
loop path of every lane at SS, from ``make check-lane-loops`` on the
routed layout and parasitics of run 009 (commit ``6a8a45c``). Start and end
points are registers under ``u_engine.g_lane[N].u_lane``, and the cell count
includes both of them. No loop cell is RVT.

.. list-table:: Worst accumulate loop of each lane at SS
   :header-rows: 1
   :widths: 8 24 24 12 10 10 10

   * - Lane
     - Start point
     - End point
     - Slack (ps)
     - Cells
     - LVT
     - SLVT
   * - 0
     - ``imag_total[0]``
     - ``imag_total[13]``
     - +151.6
     - 22
     - 9
     - 13
   * - 1
     - ``imag_total[9]``
     - ``imag_total[21]``
     - +155.5
     - 20
     - 18
     - 2
   * - 2
     - ``imag_total[0]``
     - ``imag_total[21]``
     - +113.6
     - 21
     - 20
     - 1
   * - 3
     - ``imag_total[0]``
     - ``imag_total[13]``
     - +148.6
     - 23
     - 9
     - 14
   * - 4
     - ``real_total[8]``
     - ``real_total[30]``
     - +151.3
     - 22
     - 8
     - 14
   * - 5
     - ``real_total[0]``
     - ``real_total[12]``
     - +143.7
     - 22
     - 9
     - 13
   * - 6
     - ``real_total[8]``
     - ``real_total[17]``
     - +138.3
     - 22
     - 12
     - 10
   * - 7
     - ``real_total[4]``
     - ``real_total[11]``
     - +137.9
     - 21
     - 9
     - 12

Every loop passes nine or ten full adders, with a few gates of add and
saturation logic around them. In lane 2, the worst, the data path takes
767.1 ps, and the launching register's clock arrives 42.4 ps after the
capturing one's (293.0 against 250.6 ps, with 36.3 ps of common path credited
back). The check prints the cells of every loop in order and the full report of
the worst one.

What the sign-off rests on
==========================

Sign-off run 009 passed all 30 checks that apply (frozen, antenna, levels and
record do not), with +80.5 ps of setup slack in ``func`` at SS and a worst hold
slack of +10.0 ps at FF and +25.7 ps at SS in both modes. The list of open
items, ``tb/pending``, held no row then; release 1.8 holds the six rows named
under Release 1.8 there, none of them a sign-off check. A few of the figures rest on views that
are less than complete, and you should carry these limits into the chip's own
sign-off:

* The SRAMs have a typical timing view only. Paths to and from them are timed
  with a 10 % derate at every corner, and their power is the 3 mW each that the
  specification gives, on top of what their Liberty states. Both are estimates.
* The SRAMs have no layout. They stand as black boxes in the GDS, and DRC and
  LVS see only their LEF pins and obstructions.
* The kit has no LVS deck. LVS traces the GDS's metal and vias to every cell
  pin and compares the connections, without extracting devices.
* The kit has no antenna rules, so no antenna check was made.

The block also has these known weak points, none of them a failed check:

* Hold repair adds 910 of the 37,194 placed cells, 875 of them delay cells
  (``HB1xp67`` to ``HB4xp67``). The port paths take 428 of them on 384
  endpoints, about one each, because the minimum input delay is 0 ps at the
  mean arrival, so the block's own path must cover the register's hold time,
  the 8 ps of hold uncertainty and the 10 ps margin that the repair aims at.
* Scan jumps from one clock group to the next and short paths between
  registers behind different clock gates still take about 430 hold cells (213
  and 215), because the branches behind different gates arrive up to 21 ps
  apart at FF.
* The views' SPEF for SS and FF carry one extraction, and the sign-off timed
  both corners on it (41.5 pF of wire at each), because the kit's extraction
  rules hold a single corner. No figure covers the spread of the wires between
  corners.
* The Liberty models do not carry the one-period bound of ``rst_n`` and
  ``cfg_rst_n``, so the chip must time the reset pins itself.
* The Liberty models are written with each input of a gate timed alone, as
  the sign-off's timer times it, and agree with the block's flat timing within
  0.6 ps in every port group at SS and FF (release 1.2). A timer that counts
  inputs switching together reads some paths slower: on the 1.0 base's worst
  ``res_ready`` path one OA332x1 took 6.8 ps more, and a model written that way
  gave that port 7.1 ps less setup slack.
* Only the ``N`` orientation was signed off. The mirrored orientations were
  not checked.
