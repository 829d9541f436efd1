Release 1.2 from a clean checkout
=================================

Runs 015 and 016 signed off release 1.2's four configurations in the working build, with two
project checks missing: the Liberty view check on one ``res_ready`` figure in each grade, and the
project's own equivalence step on the changed netlists. This run mends both and repeats all four
sign-offs from a fresh clone of commit ``cad9534`` with an empty build folder and an empty HOME:
``make signoff RECORD=1`` for the 1,066.7 MHz grade and ``make GRADE=1200 signoff RECORD=1`` for
the 1,200 MHz grade, each in a clone of its own. The 1,200 MHz layout was built first, by ``make
GRADE=1200 eco views eco1-views eco-synth`` while the 1.0 sign-off ran, and its sign-off started
after the 1.0 run had ended, so that one sign-off ran at a time.

::

   SIGNOFF PASS dgr: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS dgr_eco1: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS dgr_1200: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS dgr_1200_eco1: 31 passed; not applicable: antenna, levels, record

Excerpt of the change sign-offs (1.0, then 1,200 MHz)::

   PASS  frozen       10 of 10 items passed
   PASS  goals        6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed

   PASS  frozen       10 of 10 items passed
   PASS  goals        6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed

Each ``make`` call ran the sign-off command, then every project check (scan shift through every
chain, reset from X, utilization, Vt mix, clocks, lane loops, spare report), the hand-off view
checks with their self-tests, and change 1's sign-off with its checks and the equivalence step.
All passed in both grades, and no row stands in ``tb/pending``. The 1.0 call took 51 minutes
from synthesis to its last check; the 1,200 MHz layout took 4 minutes and its sign-off call
49 minutes. The 15 figures of each configuration that ``--record`` wrote to
``runs/signoff.csv`` equal those of runs 015 and 016 digit for digit, and the clean builds' views,
DEFs and Liberty models equal the working builds' byte for byte, so the figures and tables of
runs 015 and 016 stand for these runs too.

The Liberty view miss
---------------------

The check times the flat block at each corner with OpenROAD, as sign-off does, and the test top
through the model. The models are written by the router's timer, which by default times the
inputs of a gate that carry one signal as switching together; sign-off's timer times each alone.
On 1.0's worst ``res_ready`` path an OA332x1 whose A inputs are driven from one net took 59.6 ps
in the router's timer against 52.5 ps in OpenROAD (``report_dcalc`` in both, same slews and
loads; the router named the difference 6.8 ps for inputs that switch together). The model
carried that into the arc. Two attempts were made:

- Writing the models with OpenROAD from the DEF made every port group 13 to 24 ps optimistic at
  SS (19 figures beyond 5 ps), so that writer was not taken.
- The router's timer with each input timed alone (``tools/views_timing.tcl``, sourced by
  ``flow/views.tcl`` through ``VIEW_TIMING_TCL``) gave models that agree with flat timing in
  every port group: within 0.5 ps at SS and 0.3 ps at FF on 1.0's base, 0.5 and 0.4 ps on its
  change, within 0.6 ps at SS and 0.2 ps at FF on the 1,200 MHz base and its change. This is the fix.

.. list-table:: ``res_ready`` (results, in) against flat timing, ps
   :header-rows: 1

   * - configuration
     - SS setup flat / model
     - SS hold flat / model
     - FF setup flat / model
     - FF hold flat / model
   * - ``dgr``
     - 47.8 / 47.8
     - 65.7 / 65.8
     - 210.6 / 210.6
     - 27.3 / 27.4
   * - ``dgr_eco1``
     - 48.0 / 47.9
     - 65.9 / 66.0
     - 211.6 / 211.5
     - 28.3 / 28.3
   * - ``dgr_1200``
     - 36.0 / 36.0
     - 65.5 / 65.5
     - 156.9 / 157.0
     - 35.6 / 35.5
   * - ``dgr_1200_eco1``
     - 35.5 / 35.4
     - 65.0 / 65.0
     - 157.0 / 157.1
     - 35.7 / 35.6

Before the fix the 1.0 model gave 40.7 ps of SS setup and the 1,200 MHz model 54.9 ps of SS hold
on this port. The committed Liberty views in ``views/`` were renewed; the LEFs did not change.

The equivalence miss
--------------------

The project's equivalence step had ended with no answer (exit 2) on both changed netlists. Its
report named four registers of the patched RTL without a partner, ``u_engine.u_weight.clip_q``,
``u_engine.u_weight.clipped_q`` and bit 4 of ``u_status_sync.first_stage`` and
``u_status_sync.q``, and the spare flops that carry them, which have spare names. Three attempts
were made on 1.0's working build:

- Hints from the base's synthesis in place of the patched RTL's: no answer (exit 2).
- Naming the core reset: the checker refused the job without a reset length (exit 4), and was not
  tried further.
- Giving the four spare flops, in the step's copy of the netlist, the names that the patched RTL's
  synthesis gives those registers: equivalent (exit 0). Without the synthesis suffix the names
  did not pair (exit 2).

The third is the fix. ``eco/eco1_patch.tcl`` lists which patch flop carries which register,
``flow/eco1.tcl`` writes the spare that each one took into ``7_eco1_registers.txt``, and
``tools/equiv.sh`` renames those cells in its copy, taking the full names from the patched RTL's
synthesis. A register that the synthesis lacks stopped the step on a bad list, as it must. Both
changed netlists are now proved equal to the patched RTL:

::

   1.0:       spare_lane27_flop, spare_weight16_flop, spare_register03_flop, spare_register05_flop
   1,200 MHz: spare_lane13_flop, spare_lane12_flop, spare_register04_flop, spare_register11_flop
   equiv: PASS (both grades)

The names are given to the checker's copy only; the layout and the hand-off netlist keep the
spares' own names. The proof keeps registers free (not paired one to one) and its certificate is
checked, so the names steer the search and carry no claim of their own.
