First whole sign-off
====================

The first whole sign-off ran on the routed layout of run 004 (commit ``a462428``). Of the
checks that applied, 26 passed and three failed. None of the failures was in the layout or the
timing.

::

   FAIL  structure    5 of 6 items passed
         fail unread_input: 11 unread inputs not listed under [[allow]] what = "unread_input":
         req_data[117], req_data[118], req_data[119], req_data[120], req_data[121] and 6 more
   FAIL  crossings    1 of 2 items passed
         fail unlisted/func: 150 crossings with no [[crossing]] entry
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for dgr: run once with --record, and commit it
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed

The reserved request bits [127:117] are not registered, by design, so they are listed as unread
inputs with that reason. The crossings were all of the planned kinds: the two reset pins into
their synchronisers, the kernel request and acknowledge and four status bits through
synchronisers, and the kernel access words and read data held stable across the handshake.
Each kind now has its entry and reason in ``signoff/dgr.toml``, and a rerun of the two checks
passed (structure 7 of 7, crossings 6 of 6). The record row is written by the next whole run.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func at SS
     - +53.9 ps (``res_ready`` to the result output register)
   * - hold slack, worst (func and shift at FF)
     - +8.8 ps
   * - clock skew, clock latency
     - 28.2 ps, 270 ps
   * - port-register skew
     - 11.0 ps
   * - static IR drop
     - 1.10 % (7.7 mV)
   * - power at the workload, TT
     - 62.8 mW, of which the SRAMs 54.0 mW
   * - placed cells, utilization
     - 43,037, 60.5 %
   * - DRC, router violations
     - 0, 0
   * - mutants caught
     - 96.7 % of all, 90 % in control logic
