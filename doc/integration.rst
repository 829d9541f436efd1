===============================
Dunegrass-DGR integration notes
===============================

The slice is delivered as one flat hard macro, ``dgr``, in ASAP7 at 937.5 ps,
and the accelerator places 32 copies of it. It contains nine
``fakeram_256x64`` SRAMs and needs no other macro. This note lists the views
you receive and what the chip must provide. The ports and their protocols are
given in *Dunegrass-DGR interface*, and the function, budgets and floorplan in
*Dunegrass-DGR specification*.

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
     - asynchronous, active low, each held low for at least the minimum
       length in *Dunegrass-DGR specification*, section Minimum reset length,
       with both clocks running. Either may be asserted alone.
   * - ``scan_en``
     - 0 in ``func`` and 1 in ``shift``, static in each mode

The port delays in *Dunegrass-DGR interface*, section Ports, are taken from
the mean clock arrival at the block's registers. They assume inputs driven by
a ``BUFx2_ASAP7_75t_L`` and 5 fF on every output, so your wiring to the block
must fit in the rest of the cycle under the same conditions.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 12 60 10 18

   * - Edge
     - Ports
     - Pins
     - Layer
   * - north
     - ``req_*`` in the west half (130), ``res_*`` in the east half (82)
     - 212
     - M5
   * - west
     - ``ld_*``, beside the bank array
     - 258
     - M6
   * - south
     - ``reg_*`` (75), ``clk``, ``cfg_clk``, ``rst_n``, ``cfg_rst_n`` (4),
       ``scan_*`` (17)
     - 96
     - M5
   * - top
     - ``VDD``, ``VSS`` straps
     -
     - M9

The block routes signals on M1 to M7 throughout and its grid on M8 and M9, so
the chip should route no signal over it.

Power
=====

The supply pins are the block's M9 straps, for the nets ``VDD`` and ``VSS``.
The block is signed off against a static IR drop of at most 3 % of 0.63 V on
each rail, measured from its M9 pins, with each SRAM taken at 3 mW and the
cells at the activity of the sustained workload run. That is
the whole 3 % of the requirement. Any drop in the chip's grid up to those pins
adds to it, so the chip must either allow more than 3 % in total or agree a
smaller share with the block, which then has to be signed off again with that
figure.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - worst static drop on ``VDD``
     - 1.09 % (7.66 mV), at bank 7
   * - worst static drop on ``VSS``
     - 1.07 % (7.47 mV), at bank 5
   * - block power at the sustained workload, TT
     - 62.7 mW, of which the SRAMs 54.0 mW and leakage 1.2 mW

Scan
====

The block has eight scan chains, stitched by placement. Chains 0 to 6 hold
``clk`` flops and chain 7 the ``cfg_clk`` flops, so no chain needs a lockup
latch. The lengths below are those of the first placement of the frozen RTL. In
``shift`` every clock runs at 10 ns with ``scan_en`` at 1. The SRAMs are not on
the chains, and the block has no memory self-test.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Chain
     - Clock
     - Length (flops)
   * - 0 to 6
     - ``clk``
     - 1,158 or 1,159 each
   * - 7
     - ``cfg_clk``
     - 237

What the sign-off rests on
==========================

The whole sign-off run of the frozen design passed every check that applies,
and the list of open items, ``tb/pending``, holds no row. A few of its figures rest on views that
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
