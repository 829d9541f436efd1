First synthesis at eight lanes
==============================

The first synthesis of the complete RTL (commit ``ebd1470``) ran with ``LANES = 8``
against the SS libraries at 937.5 ps, LVT first with SLVT allowed, registers kept and the
instantiated clock gates kept. It sets the size of the block and, through it, the outline.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells (nine SRAMs included)
     - 33,497
   * - flip-flops
     - 8,345
   * - clock gates
     - 151
   * - area, standard cells and SRAMs
     - 11,578.8 um2 (SRAMs 6,191.7 um2 by their Liberty area)
   * - standard-cell area after the swap to scan flops
     - 5,995.4 um2
   * - SLVT share
     - 2.8 %
   * - worst setup slack, synthesis estimate
     - -74.8 ps, ``res_ready`` to ``u_engine.u_result.res_data[78]``

The negative estimate comes from the fanout of about 130 that ``res_ready`` drives into the
result output register before any buffering. Timed on the netlist with ideal clocks, the same
path has +27.4 ps, and the worst register-to-register path, lane 5's accumulate loop, +127.9 ps.
The path was left to placement, which buffers it.

LANES stays at eight, the most the specification allows. The plan's figure of about 50,000
placed cells was an estimate: at eight lanes the block places about 35,000 standard cells
before the clock tree and hold repair (run 002). Nothing was added to reach a size.
