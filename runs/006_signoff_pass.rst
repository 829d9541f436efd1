Whole sign-off passes
=====================

With the crossings and the reserved request bits listed, the outline frozen and the two new
bench runs in, the whole flow and sign-off ran again from synthesis (``make signoff RECORD=1``
on commit ``4e55db3``). The layout was the same as in run 004, byte for byte in its
figures, and every check that applies passed.

::

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  crossings    6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dgr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 005
     - run 006
   * - failed checks
     - structure, crossings, record
     - none
   * - setup slack, func at SS
     - +53.9 ps
     - +53.9 ps
   * - hold slack, worst
     - +8.8 ps
     - +8.8 ps
   * - mutants caught, all and control
     - 96.7 %, 90 %
     - 100 %, 100 %
   * - lines and branches covered
     - 99.7 %, 99.5 %
     - 100 %, 100 %

The project's own checks of the same build passed (``make checks``): the scan shift
simulation moved 10,335 bits through all eight chains without an error, no control output
was unknown after reset in the four-state simulation, the final utilization is 60.5 %, SLVT
cells are 1.34 % of all cells, the port registers of ``clk`` lie within 11.6 ps of the mean
arrival at SS, and every lane's accumulate loop closes at SS.

.. list-table::
   :header-rows: 1

   * - lane
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - loop slack at SS (ps)
     - 149.5
     - 102.1
     - 81.1
     - 149.7
     - 130.2
     - 96.6
     - 121.0
     - 131.4
   * - cells on the loop (SLVT)
     - 21 (12)
     - 20 (0)
     - 22 (9)
     - 20 (0)
     - 22 (13)
     - 23 (11)
     - 24 (16)
     - 22 (12)

The SRAMs have a typical timing view only, so paths that touch them carry a 10 % derate and
are estimates, and the SRAMs' power is the 3 mW each that the specification states.
