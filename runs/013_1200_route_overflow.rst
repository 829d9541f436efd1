1,200 MHz grade: a clean first global route
===========================================

Run 011's layout of the grade, with each lane's crossbar output register in its lane region,
left one track of horizontal overflow after its first global route, on one gcell edge at
(119.1, 78.1) um, where the weight-unit strip meets the top of lane 2's region::

   violation type: Horizontal congestion
   comment: capacity:17 usage:18 congestion:1
   bbox = (119.1300, 78.0900) - (119.7000, 78.6600) on Layer -

The router cleared it in its later passes and detailed routing ended with no violation, but
detailed routing should start only from a global route without overflow. The route stage now
reads the total of the first route's congestion report and stops when any overflow remains
(``flow/route.tcl``). On run 011's layout it stops with ``global route: 1 tracks of overflow
remain``, and on release 1.0, whose first route ends with none, it passes. The stage also writes
the overflow report where the layout directory names it, which it had not done before.

Cause
-----

With each crossbar output register in its lane, the multiplexers ahead of it went with it, so
the banks' read buses, 8 x 32 bits, ran into every lane region. The first route's demand rose
from 566,871 to 615,629 tracks and its first-pass overflow from 18,298 to 30,996 tracks, with
hot spots where the buses and the weight broadcast cross the strip.

Three changes that kept the crossbar registers in the lanes were tried, each judged by the
first global route:

.. list-table::
   :header-rows: 1

   * - change
     - overflow after the first route
     - where
   * - weight strip 6 um wide instead of 4 um
     - 3 tracks
     - the channel between bank columns 2 and 3
   * - multiplexers left free, registers in the lanes
     - 8 tracks
     - the bank channels
   * - lanes at 45 % instead of 50 %
     - 3 tracks
     - the lane field

None reached zero, so the crossbar was taken out of the lane regions. A region of its own south
of bank 7 and the channel beside it also routed clean, but its output wires to the lanes were
longer still (mean 78 um). Left free, the crossbar gathers in the
channel between bank columns 2 and 3 and south of bank 7 (centre at 77, 36 um), and the first
route ends with no overflow.

Before and after
----------------

Routed, at SS, worst slack in ps with the mean and longest wire of the class's worst paths in um.
Run 011 is the layout with the crossbar registers in the lanes, and run 013 the one without.

.. list-table::
   :header-rows: 1

   * - class
     - free placement
     - run 011
     - run 013
   * - lane products
     - 31.4 (24 / 73)
     - 58.0 (26 / 50)
     - 33.2 (24 / 46)
   * - accumulate loops
     - 80.8 (27 / 107)
     - 84.4 (21 / 78)
     - 80.9 (19 / 61)
   * - result ready
     - 38.9 (58 / 67)
     - 43.7 (58 / 178)
     - 28.9 (50 / 65)
   * - result port
     - 98.7
     - 118.4
     - 136.2
   * - bank to crossbar
     - 433.6 (84 / 126)
     - 340.1 (149 / 229)
     - 430.3 (91 / 129)
   * - weight broadcast
     - 72.4 (28 / 84)
     - 50.2 (45 / 96)
     - 45.9 (40 / 70)
   * - crossbar to lanes
     - 103.7 (47 / 88)
     - 131.5 (23 / 47)
     - 74.9 (69 / 142)
   * - request port
     - 182.0
     - 138.4
     - 208.1
   * - scan ports
     - 78.6
     - 71.1
     - 55.6

.. list-table::
   :header-rows: 1

   * - figure
     - free placement
     - run 011
     - run 013
   * - overflow after the first global route
     - 0
     - 1 track
     - 0
   * - first-pass overflow of that route
     - 12,811 tracks
     - 30,996 tracks
     - 18,298 tracks
   * - placed cells
     - 38,118
     - 38,011
     - 37,938
   * - SLVT share
     - 5.60 %
     - 5.85 %
     - 4.94 %
   * - hold cells
     - 1,220
     - 826
     - 941
   * - power at the workload, TT
     - 70.11 mW
     - 70.45 mW
     - 70.24 mW

The lanes stay compact (each 23 to 26 um by 19 to 23 um, against spans up to 73 x 50 um when
placed freely), and hold cells stay 279 below free placement: 137 fewer between clock gates, 87
fewer on SRAM inputs and 60 fewer on ports.
The lane products give back the 25 ps that run 011 gained, and the crossbar's wire into the
lanes is longer than with free placement (mean 69 against 47 um), because the regions fix the
lanes' places while the crossbar stays near the banks. Its slack is still 74.9 ps. The worst
path is the ``res_ready`` port again, whose window is set by the budget and the spread of its
paths (``011_1200_closure.rst``).
