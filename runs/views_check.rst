Hand-off views of the frozen database
=====================================

Input database: ``6_final.odb`` of the frozen run (sha256 ``660c29ee5092943a...``), with its
``6_final.def`` (``717ea93b3e970394...``) and ``6_final.gds`` (``96b0451cc8bd3095...``), copied
into ``build/frozen/``. Every figure below comes from that database.

The views were built and checked with the database named on the command line:

::

   make synth
   make views VIEWS_DB=build/frozen/6_final.odb
   make views-check VIEWS_DB=build/frozen/6_final.odb

``make views-check`` ran twice, the second time after a change to one progress message of the
Liberty check. It gave the same figures, and it found the equivalence proof of the first run up to
date for the unchanged netlist.

The copy sits outside the layout folder on purpose. For ``build/layout/6_final.odb`` make knows
a rule, and in a tree without the earlier stages it would rebuild the whole flow from synthesis
before it wrote a view. Synthesis gave ``build/synth/dgr.v`` and its stages folder byte for byte
equal to those of the frozen run, so the equivalence step proves against the same reference.

A second ``make views`` into another folder wrote every file byte for byte the same, so the LEF
and both Liberty models are committed in ``views/``. Their writer's first line, which names the
tool and its build, is dropped, so that a tool update alone does not make them stale. They are
held to the built ones by the sign-off's rebuilt check (``signoff run --only rebuilt``: 3 of 3
items passed).

Liberty
-------

The test top has the block's 566 signal ports and one instance of ``dgr``, linked through the
abstract and each corner's model. Inputs are driven by ``BUFx2_ASAP7_75t_L`` and every port carries
5 fF, as the limits' ``[[timing.port]]`` tables give. The port budgets are the block's own, with the
reference register's arrival added as a number, and the block's OCV derate and clock uncertainty
apply. The flat block is the routed database with the views SPEF and the real ``func`` SDC.
Slacks are in picoseconds, and the difference is the model's slack less the flat block's.

.. list-table:: SS, 0.63 V, 100 C
   :header-rows: 1

   * - group
     - setup, flat
     - setup, model
     - difference
     - hold, flat
     - hold, model
     - difference
   * - requests in
     - 328.3
     - 328.2
     - -0.1
     - 49.7
     - 49.7
     - 0.0
   * - requests out
     - 330.1
     - 330.2
     - +0.1
     - 169.4
     - 169.1
     - -0.3
   * - results in
     - 54.5
     - 53.3
     - -1.2
     - 88.6
     - 89.0
     - +0.4
   * - results out
     - 237.7
     - 238.0
     - +0.3
     - 116.6
     - 116.2
     - -0.4
   * - load stream in
     - 251.3
     - 251.2
     - -0.1
     - 33.0
     - 33.2
     - +0.2
   * - load stream out
     - 258.1
     - 258.2
     - +0.1
     - 194.5
     - 193.9
     - -0.6
   * - register port in
     - 1807.3
     - 1807.6
     - +0.3
     - 24.0
     - 23.6
     - -0.4
   * - register port out
     - 1777.1
     - 1776.8
     - -0.3
     - 114.4
     - 114.5
     - +0.1
   * - resets in
     - 839.5
     - not timed
     -
     - no check
     - not timed
     -
   * - scan in
     - 246.8
     - 246.6
     - -0.2
     - 15.8
     - 16.0
     - +0.2
   * - scan out
     - 145.5
     - 145.9
     - +0.4
     - 139.0
     - 138.3
     - -0.7

.. list-table:: FF
   :header-rows: 1

   * - group
     - setup, flat
     - setup, model
     - difference
     - hold, flat
     - hold, model
     - difference
   * - requests in
     - 429.6
     - 429.6
     - 0.0
     - 15.8
     - 15.7
     - -0.1
   * - requests out
     - 433.2
     - 433.0
     - -0.2
     - 80.8
     - 80.6
     - -0.2
   * - results in
     - 219.8
     - 216.0
     - -3.8
     - 45.8
     - 45.9
     - +0.1
   * - results out
     - 337.7
     - 337.5
     - -0.2
     - 56.8
     - 56.7
     - -0.1
   * - load stream in
     - 369.6
     - 369.6
     - 0.0
     - 11.2
     - 11.0
     - -0.2
   * - load stream out
     - 374.1
     - 374.1
     - 0.0
     - 93.0
     - 92.9
     - -0.1
   * - register port in
     - 1887.0
     - 1887.2
     - +0.2
     - 9.9
     - 9.6
     - -0.3
   * - register port out
     - 1876.8
     - 1876.5
     - -0.3
     - 55.9
     - 56.1
     - +0.2
   * - resets in
     - 889.3
     - not timed
     -
     - no check
     - not timed
     -
   * - scan in
     - 335.7
     - 335.8
     - +0.1
     - 7.9
     - 7.7
     - -0.2
   * - scan out
     - 288.0
     - 288.2
     - +0.2
     - 68.4
     - 68.3
     - -0.1

The check fails when a figure differs by more than 5 ps. The model and the flat block share the
extraction, the cells and the constraints, so what can differ is the model's table lookup at the
ports' slews and loads and the port wire that the model folds into its pin capacitance. Both are
worth a picosecond or two here, and the worst figure is 3.8 ps at FF on ``res_ready``, which fans
out to the load enables of the whole result register. A limit of 5 ps stays below the 8 ps hold
uncertainty and near 0.5 % of the period, so an error in the model that would matter at the chip
still shows.

The reset pins are bound only by the block's one-period delay to the synchronisers' first stages,
an exception that ends inside the block. The models leave out such exceptions (the router warns
that the model may be too tight), so the test top has no constraint on these pins, and the check
reports them as not compared rather than as a pass. The chip must time them by its own rule.

No port path of the flat block passes through an SRAM at either corner, so no arc of the models
rests on the SRAM's typical view. The minimum period of ``clk`` in each model covers the internal
paths, the SRAM paths among them, and is an estimate.

The first model run left the block's 5 % derate out of the test top. The output slacks then came
out 17 to 28 ps too good at SS, because the models carry nominal delays. The integration notes now
tell the chip to apply the derate.

LEF, netlist and SDC
--------------------

::

   views_lef: outline 171.234 x 132.300 um, layout 171.234 x 132.300 um, frozen die 171.234 x 132.300 um
   views_lef: 96 signal pins on the south edge, M5
   views_lef: 258 signal pins on the west edge, M6
   views_lef: 212 signal pins on the north edge, M5
   views_lef: supply pin VDD has 8 shapes on M9
   views_lef: supply pin VSS has 8 shapes on M9
   views_lef: routed layers M1 M2 M3 M4 M5 M6 M7 M8 M9, obstructed M1 M2 M3 M4 M5 M6 M7 M8 M9
   views_lef: PASS, the abstract matches the layout and the frozen die
   equiv: proving build/views/dgr.v
   equiv: PASS
   views_sdc: func, read_sdc gave 0 warnings
   views_sdc: func, 0 unconstrained points, 4 bound by a path delay alone
   views_sdc: PASS, func constraints match the netlist and leave no endpoint unconstrained
   views_sdc: shift, read_sdc gave 0 warnings
   views_sdc: shift, 0 unconstrained points, 4 bound by a path delay alone
   views_sdc: PASS, shift constraints match the netlist and leave no endpoint unconstrained

The equivalence step proved the netlist equal to the RTL with ``scan_en`` held at 0 and the nine
SRAMs compared at their pins.

The timer lists the reset synchronisers' four first stages as unconstrained endpoints in both
modes, although the one-period reset bound times them (slack 839.5 ps in ``func``). The check
counts an endpoint as unconstrained only when it has no finite slack. In ``shift`` the check frees
``scan_en`` and times it as a static input of ``clk``, as the layout flow frees it, because a clock
gate with SE held at 1 passes no clock edge in the timer and the gated registers would otherwise
count as unclocked.

Each check was seen to fail on its bad input (``make views-selftest``):

::

   selftest: views_liberty_corner fails as it must: views_liberty: FAIL, 20 figures of SS differ from the flat block by more than 5 ps
   selftest: views_lef_moved_pin fails as it must: views_lef: pin req_ready differs: layout {M5 5472 0 5496 84}, abstract {M5 5568 0 5592 84}
   selftest: views_sdc_unmatched fails as it must: views_sdc: FAIL, func constraints have 1 warnings and 9 unconstrained or unclocked points
   selftest: views_netlist_inverted_valid fails as it must: equiv: FAIL, exit 1

What was not checked
--------------------

- The GDS has no check of its own. It is a copy of the flow's merged GDS, which the sign-off's DRC
  and LVS read.
- The SPEF is checked only through the timing that reads it. The kit's extraction rules hold one
  process corner, so ``dgr_ss.spef`` and ``dgr_ff.spef`` are the same file. It comes from the
  router's extractor, whose total capacitance is 46.0 pF against 42.1 pF in the sign-off's own
  extraction of the same database (9 % more, 13 % on the median net). The port slacks above use it
  on both sides, so the comparison holds, but they are not the sign-off's figures.
- No Liberty model is written for ``shift``.
- The reset pins are not compared, as explained above.
