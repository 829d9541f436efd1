===============================
Dunegrass-DGR integration notes
===============================

The slice is delivered as one flat hard macro, ``dgr``, in ASAP7 at 937.5 ps,
and the accelerator places 32 copies of it. It contains nine
``fakeram_256x64`` SRAMs and needs no other macro. This note lists the views
you receive and what the chip must provide. The ports and their protocols are
given in *Dunegrass-DGR interface*, and the function, budgets and floorplan in
*Dunegrass-DGR specification*.

The figures below come from the routed layout of the whole sign-off run 008 of
commit ``cd0da68``, which passed. Each table names its source: the sign-off
report of that run, the layout and abstract it was made from, or one of the
project's checks (``make checks``) run on that layout.

Views
=====

``make views`` writes every view into ``build/views/`` from one routed
database, named by the make variable ``VIEWS_DB`` (``6_final.odb`` of the
layout flow, or the database of a later ECO stage, with the GDS of the same
name beside it). ``make views-check`` then checks each view against that
database. The LEF and the two Liberty models are also kept in ``views/``, and
the sign-off compares them with the ones just built.

.. list-table::
   :header-rows: 1
   :widths: 12 22 30 36

   * - View
     - File
     - Built by
     - Checked by
   * - GDS
     - ``dgr.gds``
     - ``make gds``, copied by ``make views``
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
     - ``make views``, extracted in the SS session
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
and ``dgr_ff.spef`` are the same extraction under two names. The SPEF comes
from the router's own extractor. Its total capacitance is about 9 % above that
of the sign-off's extraction of the same database.

The models cover the ``func`` mode. No model is written for ``shift``. Each
model was written in a session that loaded only its own corner, from the
block's constraints without ``set_driving_cell``, so the chip's own drivers
time the ports. The arcs carry neither the clock uncertainty nor the 5 % OCV
derate. Apply both at the chip as the block's constraints do, or the output
slacks come out 17 to 28 ps too good at SS.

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
     - 243.3
     - 286.8
   * - SS
     - ``cfg_clk``
     - 149.8
     - 174.9
   * - FF
     - ``clk``
     - 140.6
     - 164.3
   * - FF
     - ``cfg_clk``
     - 82.8
     - 95.4

A model leaves out every path exception that ends inside the block, so it
keeps neither the one-period bound of ``rst_n`` and ``cfg_rst_n`` nor the
bounds of the clock crossings. Time the reset pins at the chip by your own
rule. The block's own reset paths, from the pins to the first stages of the
synchronisers, leave at least 839 ps of the 937.5 ps at SS.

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

.. list-table:: Orientations (abstract of run 008, commit ``cd0da68``)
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

.. list-table:: Pins by edge and layer (routed layout of run 008, commit ``cd0da68``)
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

.. list-table:: Mean clock arrival at the block's registers, in ps after the edge at the pin (sign-off report of run 008, commit ``cd0da68``)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - SS
     - TT
     - FF
   * - ``clk``, mean arrival
     - 266.4
     - 194.0
     - 153.7
   * - ``cfg_clk``, mean arrival
     - 164.8
     - 117.1
     - 90.4
   * - ``clk`` port registers, farthest from the mean
     - 12.1
     - 13.0
     - 13.8
   * - ``cfg_clk`` port registers, farthest from the mean
     - 2.8
     - 3.5
     - 4.2

The sign-off report gives a clock skew of 32.8 ps, and the port registers
must stay within 46.9 ps of the mean. The project's clock check times the
late arrival with the 5 % derate of the constraints included, so its figures
lie above the sign-off's means.

.. list-table:: Late clock arrival and skew at the registers, in ps (``make check-clocks`` on the routed layout of run 008, commit ``cd0da68``)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - SS
     - FF
   * - ``clk`` registers, range
     - 268.9 to 304.5
     - 150.6 to 178.0
   * - ``clk`` registers, skew
     - 35.6
     - 27.4
   * - ``clk`` at the SRAM clock pins
     - 244.6 to 282.0
     - 137.2 to 165.0
   * - ``clk`` port registers, farthest from the mean
     - 14.6
     - 13.8
   * - ``cfg_clk`` registers, range
     - 171.0 to 182.1
     - 92.5 to 99.1
   * - ``cfg_clk`` registers, skew
     - 11.1
     - 6.6
   * - ``cfg_clk`` port registers, farthest from the mean
     - 3.5
     - 3.6

The SRAMs are clocked one buffer stage ahead of the registers around them, to
give their inputs 50 ps of hold. The ``clk`` tree has 763 buffers in up to six
levels, and the ``cfg_clk`` tree 31 buffers in up to four, as built in run
008.

Port budgets
------------

Every port delay counts from the clock arrival at the block's register nearest
the mean of all its registers (taken midway between early and late arrival),
not from the clock pin. The port registers lie within 14.6 ps of that mean.
Each budget is therefore the time that your register, your wiring and any
logic of yours get between a chip register and the block's pin, when your
register is clocked at that mean arrival. The block assumes
inputs driven by a ``BUFx2_ASAP7_75t_L`` and 5 fF on every output, and it met
every budget in every mode and corner of run 008 (commit ``cd0da68``).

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

.. list-table:: Power and drop (sign-off report of run 008, commit ``cd0da68``)
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - block power at the sustained workload, TT (0.7 V, 25 C)
     - 62.7 mW, of which the SRAMs 54.0 mW and leakage 1.2 mW
   * - supply current at 0.7 V, TT
     - 89.6 mA, about 11.2 mA per ``VDD`` strap if shared evenly
   * - supply current of 32 copies at 0.7 V, TT
     - 2.87 A
   * - worst static drop on ``VDD``
     - 7.66 mV (1.09 % of 0.7 V), at bank 7
   * - worst static drop on ``VSS``
     - 7.47 mV (1.07 % of 0.7 V), at bank 5

The power was computed at TT only. Plan the chip's grid from the 89.6 mA and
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

   Routed layout of run 008 (commit ``cd0da68``), supply wires left out.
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

   Placed cells of run 008 (commit ``cd0da68``) by unit, drawn by
   ``make doc-images``. Each SRAM's pin edge is drawn in black.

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

.. list-table:: Scan chains (placement of run 008, commit ``cd0da68``)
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

In run 008 the shift setup slack was +7.67 ns at SS, and the worst hold slack
of either mode +17.6 ps at SS and +5.9 ps at FF. The project's scan check
shifted 10,335 bits through the eight chains of that netlist without error.

Accumulate loops
================

Each lane adds into its 32-bit real and imaginary accumulators with saturation
in one cycle, so these loops cannot be pipelined. The table gives the worst
loop path of every lane at SS, from ``make check-lane-loops`` on the
routed layout and parasitics of run 008 (commit ``cd0da68``). Start and end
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
     - ``real_total[6]``
     - ``real_total[24]``
     - +74.6
     - 20
     - 15
     - 5
   * - 1
     - ``real_total[0]``
     - ``real_total[21]``
     - +124.7
     - 21
     - 21
     - 0
   * - 2
     - ``imag_total[0]``
     - ``imag_total[21]``
     - +96.7
     - 21
     - 21
     - 0
   * - 3
     - ``real_total[8]``
     - ``real_total[17]``
     - +132.4
     - 22
     - 13
     - 9
   * - 4
     - ``imag_total[8]``
     - ``imag_total[24]``
     - +126.1
     - 22
     - 10
     - 12
   * - 5
     - ``imag_total[0]``
     - ``imag_total[24]``
     - +97.6
     - 23
     - 13
     - 10
   * - 6
     - ``imag_total[0]``
     - ``imag_total[28]``
     - +104.3
     - 24
     - 12
     - 12
   * - 7
     - ``imag_total[4]``
     - ``imag_total[9]``
     - +99.9
     - 23
     - 12
     - 11

Every loop passes a chain of eight to ten full adders, with a few gates of add
and saturation logic on either side of it. In lane 0, the worst, the data path
takes 801.5 ps, and the launching register's clock arrives 43.4 ps after the
capturing one's (287.1 against 243.7 ps, with 36.0 ps of common path credited
back). The check prints the cells of every loop in order and the full report of
the worst one.

What the sign-off rests on
==========================

The whole sign-off run of the frozen design passed every check that applies,
and the list of open items, ``tb/pending``, holds no row. A few of its figures
rest on views that are less than complete, and you should carry these limits
into the chip's own sign-off:

* The SRAMs have a typical timing view only. Paths to and from them are timed
  with a 10 % derate at every corner, and their power is the 3 mW each that the
  specification gives, on top of what their Liberty states. Both are estimates.
* The SRAMs have no layout. They stand as black boxes in the GDS, and DRC and
  LVS see only their LEF pins and obstructions.
* The kit has no LVS deck. LVS traces the GDS's metal and vias to every cell
  pin and compares the connections, without extracting devices.
* The kit has no antenna rules, so no antenna check was made.

The block also has these known weak points, none of them a failed check:

* Hold repair adds about 3,000 buffers, and the worst hold slack, +5.9 ps at
  FF on an SRAM data input of bank 7, is thin for a block whose views you will
  time again at the chip level.
* No violation was left for an ECO, so the ECO stage has run only on a forced
  hold margin, and no ECO has a sign-off configuration of its own.
* The register unit's withdrawal of a kernel request during a core reset cannot
  be seen at the ports, so no test shows it.
* The design's internal assertions judge state only after the first core
  reset, so random-start runs are made on the netlists, which carry no
  assertions.
