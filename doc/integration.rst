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

The Makefile builds every view from the routed database.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - View
     - Contents
     - Corners or modes
   * - GDS
     - layout of the block with the SRAM views merged
     -
   * - LEF
     - abstract with the outline, signal pins, supply pins and obstructions
     -
   * - Liberty
     - timing model of the ports
     - SS (0.63 V, 100 C) and FF
   * - netlist
     - routed Verilog netlist with the scan chains stitched
     -
   * - SPEF
     - parasitics of the routed block
     - SS and FF
   * - SDC
     - constraints of the block
     - ``func`` and ``shift``

The SRAM has a typical timing view only, which the block's constraints derate
by 10 %. Every Liberty arc that passes through an SRAM is therefore an
estimate.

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
