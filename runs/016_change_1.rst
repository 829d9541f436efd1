Change 1 as a metal-only ECO
============================

Change 1 adds ``ERROR[1]`` (a tap weight above 32767 since the last core reset) and moves ``ID``
to 32'h4447_5202. Its RTL, model and testbench changes are the patches in ``eco/``. The layout
stage ``flow/eco1.tcl`` wires it on each grade's routed base (``6_eco``) from the base's spares.
``scripts/eco_cut.py`` finds the two base nets that the patch starts from by simulating the
routed netlist: the net that equals "rounded weight above 32767" (``_29087_`` in 1.0,
``_30388_`` in the 1,200 MHz grade) and the one that equals "address bits 7 to 2 zero"
(``_10147_``, ``_10214_``). Every other input is a base register pin, the D pin's old net of the
two changed read-data registers, or the nearest net of the core or register reset's buffer tree.
The 23 gates are mapped in order onto the nearest free spare of their function, setup and hold of
each endpoint are budgeted on estimates before routing, and only the nets that gained or lost
pins are routed again. No repair, filler removal or refill runs. Both ECO sign-offs are of the
working builds of commit ``5da7203`` (not repeated from a clean checkout).

::

   SIGNOFF PASS dgr_eco1: 31 passed; not applicable: antenna, levels, record
   frozen: cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 48
   SIGNOFF PASS dgr_1200_eco1: 31 passed; not applicable: antenna, levels, record
   eco_paths: PASS at SS, 6 endpoints of the change meet setup and hold
   eco_paths: PASS at FF, 6 endpoints of the change meet setup and hold
   SCAN SHIFT PASS
   spare_report: PASS, 1089 spares kept in place and size through 3_place, 4_cts, 5_route, 6_final, 6_eco, 7_eco1
   equiv: FAIL, exit 2

``[frozen]`` held base layers, placement, clock tree, pins, ports, outline and the M8 and M9
wires and cuts V7 and V8 of the base; ``equiv`` (against the patched RTL's synthesis) and ``rtl``
(against the patched RTL) passed. The project's own equivalence step (``make eco1-equiv``) ended
without a proof: it pairs no register of the patched RTL with the spare flops that carry them.
That row stands in ``tb/pending``, with the Liberty view check's ``res_ready`` figure that the
base already misses. Run 017 mends both misses and
repeats the sign-offs from a clean checkout.

The patch
---------

.. list-table:: Patch by spare type
   :header-rows: 1

   * - function
     - gates
     - 1.0 spares
     - 1,200 MHz spares
   * - flop
     - 4 (``clip`` and ``clipped`` on ``clk``; ``clip_first`` and ``clip_sync`` on ``cfg_clk``)
     - lane27, weight16, register03, register05
     - lane13, lane12, register04, register11
   * - inverter
     - 7
     - 7
     - 7
   * - NAND2
     - 5
     - 5
     - 5
   * - NOR2
     - 4
     - 4
     - 4
   * - AOI21
     - 2
     - 2
     - 2
   * - OAI21
     - 1
     - 1
     - 1
   * - buffer, delay, XOR2, AO22
     - 0
     - 0
     - 0

In 1.0 the core half of the patch (flag, sticky bit, first inverter) took spares between 94 and
129 um in x and 38 to 61 um in y, next to the weight unit's rounding, and the register half those
of the register unit and the lanes beside it (114 to 141 um, 60 to 82 um). In the 1,200 MHz grade
the core half lies at the same places and the register half at the east of the lane field (139 to
165 um, 6 to 18 um), where that grade's register unit sits. No endpoint needed a delay spare: the
least hold at FF before routing was 19.2 ps (1.0, the sticky bit) and 32.9 ps (1,200 MHz).

Spares left, 1.0 (``make spare-report``): 95 of 99 flops, 92 inverters, 94 NAND2, 95 NOR2,
97 AOI21, 98 OAI21 and all buffers, delay cells, XOR2 and AO22. In the 1,200 MHz grade 93 of 97
flops, 90 inverters, 92 NAND2, 93 NOR2, 95 AOI21 and 96 OAI21 are left.

Routing
-------

1.0 rerouted 48 nets: the 20 new ``eco1_*`` nets, 11 tie nets of the spares used, the scan nets of
the four spare flops, the 12 base nets that gained a load or lost a pin, and ``_10213_``, a
neighbour that the router shifted to make way. The 1,200 MHz grade rerouted 49 nets, none outside
the patch. Detailed routing ended with 0 violations in both.

.. list-table:: Wire by layer, 1.0, base and change (um, sign-off report)
   :header-rows: 1

   * - layer
     - base
     - change 1
   * - M2
     - 40,417.6
     - 40,458.7
   * - M3
     - 74,464.9
     - 74,523.3
   * - M4
     - 52,917.8
     - 53,105.3
   * - M5
     - 41,941.9
     - 42,004.4
   * - M6
     - 43,731.3
     - 43,839.5
   * - M7
     - 22,521.0
     - 22,542.2
   * - M8, M9
     - 0
     - 0

Vias went from 403,296 to 403,512. M2 to M7 and the cuts between them differ from the base; M8,
M9, V7 and V8 do not.

Timing
------

.. list-table:: New paths after routing, slack in ps (``make eco1-paths``)
   :header-rows: 1

   * - endpoint (D pin)
     - 1.0 setup SS
     - 1.0 hold FF
     - 1,200 MHz setup SS
     - 1,200 MHz hold FF
   * - ``clip`` flop
     - 247.9
     - 45.2
     - 244.6
     - 59.1
   * - ``clipped`` flop
     - 770.9
     - 16.8
     - 636.3
     - 21.2
   * - ``clip_first`` flop (one ``clk`` period bound, no hold check)
     - 767.6
     - untimed
     - 663.0
     - untimed
   * - ``clip_sync`` flop
     - 3,763.1
     - 53.7
     - 3,688.1
     - 88.0
   * - ``rdata_q[0]``
     - 745.1
     - 34.9
     - 678.3
     - 33.7
   * - ``rdata_q[1]``
     - 735.2
     - 53.8
     - 670.4
     - 45.9

The base's own paths barely move: setup 47.8 to 48.0 ps and hold at FF 9.8 to 10.1 ps in 1.0
(sign-off), and the eight lane loops are the same to 0.1 ps in 1.0 (83.6 to 130.4 ps before and
after). In the 1,200 MHz grade setup went from +36.0 to +35.5 ps and hold at FF from +10.1 to +10.0 ps, and the lane loops (84.4 to 132.6 ps) moved by 0.1 ps at most. Vias went from 418,500 to 418,749 there.
