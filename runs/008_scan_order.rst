Scan chains by clock group
==========================

Runs 004 to 007 signed off with about 6,700 hold buffers, added by the clock-tree and
global-route repair. Most stood on the short scan paths from one flop's output to the next
flop's scan input in shift mode. The chains were stitched by location alone, so neighbours on
a chain often sat behind different clock gates, whose branches arrive tens of picoseconds
apart, and every such pair needed delay.

The chains are now stitched by clock group: the flops behind one gate, or on the ungated clock,
follow each other by location, and the groups are joined nearest first within the chain's strip.
The eight chains have 351 jumps between groups, and scan paths short of hold after the tree fell
from 3,179 to 212. That left a hold miss of 4.6 ps at FF on SRAM data inputs, where the
global-route estimate was 15 to 30 ps slower than extraction. Each SRAM's clock buffer is
therefore fed one buffer stage above its nearest leaf, which clocks the SRAM ahead of its
registers. Its inputs need 50 ps of hold, and their setup had over 200 ps to spare at SS.

``make signoff RECORD=1`` on commit ``cd0da68`` passed and renewed ``runs/signoff.csv``.

::

   SIGNOFF PASS dgr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SCAN SHIFT PASS
   lane_loops: PASS, every lane's accumulate loop closes at SS

.. list-table::
   :header-rows: 1

   * - figure
     - run 007
     - run 008
   * - hold buffers added
     - 6,728
     - 3,070
   * - placed cells
     - 43,037
     - 39,474
   * - final utilization
     - 60.5 %
     - 59.2 %
   * - setup slack, func at SS
     - +53.9 ps
     - +59.3 ps
   * - hold slack at SS, at FF
     - +23.0 ps, +8.8 ps
     - +17.6 ps, +5.9 ps
   * - clock skew at the registers
     - 28.2 ps
     - 32.8 ps
   * - port-register spread at SS
     - 11.6 ps
     - 14.6 ps
   * - worst lane loop slack at SS
     - +81.1 ps (lane 2)
     - +74.6 ps (lane 0)
   * - power at the workload, TT
     - 62.8 mW
     - 62.7 mW
   * - SLVT share
     - 1.34 %
     - 2.30 %

The hold margin at FF is thinner than before. The worst path is an SRAM data input of bank 7.
The flow's hold margin stays at 10 ps. Lowering it would save more buffers but leave only a
few picoseconds at sign-off.
