Sign-off of the frozen RTL
==========================

The partial-product rows that the lanes and the weight unit built with two copies of one
function became one module, ``dgr_product_rows``, and the layout stages and timing reports
share their set-up code. The RTL was frozen with that change (commit ``ec2a14a``), and the
whole flow, sign-off and own checks ran again on commit ``11889b3`` (``make signoff``).

Synthesis gave the same netlist byte for byte, and every layout stage the same DEF and GDS, so
the figures equal run 006. The sign-off compared them with ``runs/signoff.csv``:

::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dgr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SCAN SHIFT PASS
   XCHECK PASS
   utilization: PASS, 56.39 % at the start, target 56 +- 1 %
   vt_mix: PASS, SLVT is 1.34 % of cells, limit 35 %
   lane_loops: PASS, every lane's accumulate loop closes at SS

The start utilization of the own check (56.39 %) counts the tap cells, and the floorplan
check's figure (55.97 %) does not.
