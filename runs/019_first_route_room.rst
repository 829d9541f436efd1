First global route with room in both grades
============================================

Release 1.2's 1,200 MHz grade routed clean in the first global route only with the 23 um spare
grid, and 1 to 5 tracks of overflow came back over bank 3's top edge with most other grids. On
the second base (commit ``dedd14d``) the same held for both grades: the 1.0 grade, with release
1.0's pins copied as the footprint asks, stopped before detailed routing with 2 tracks of
overflow, and run 018 found 1 or 2 tracks in layouts without spares or with a cluster fewer. The
spares are not the cause. The route stage now writes ``5_route_corridor.rpt``, which gives the
capacity and usage of each layer in the corridor over bank 3, in the channel between bank
columns 2 and 3 and in the tightest 4 x 4 gcell window, and the wires there by net class.

Where the routes run short
--------------------------

In the 1.0 grade both overflows were on M2, at (62.1, 16.0) and (83.2, 115.1) um, one track each.
The first lies in a block of some 150 ``OA331x1`` and ``OA332x1`` cells south of banks 5 and 6,
the crossbar's bank selects, which the placer had packed row against row. Seven and eight pins in
five sites each leave M2 too few tracks to reach them. The second lies in the request field north
of bank 3.

In the 1,200 MHz grade the corridor over bank 3's top edge is no longer the narrow place. On the
second base at the 23 um grid it is 64 % full, and most of its wires are the scheduler's bank
addresses (61 %) and the request field (20 %). The tightest window lies in the channel between bank
columns 2 and 3, where the vertical layers carry the banks' read buses down to the crossbar south
of bank 7: 84 % of its wires are read-bus bits and 14 % crossbar selects, with M3, M5 and M7 at 96,
94 and 100 % of what detailed routing can fill.

What was tried
--------------

Each run starts from the same power grid on 4 threads and is judged by the first global route;
"clean" means no overflow after the router's congestion passes. Setup in the table is the route
stage's worst after its repair, with global-route parasitics.

.. list-table::
   :header-rows: 1

   * - run
     - what it tests
     - 1.0 grade, spare grid 21 / 23 / 25 um
     - 1,200 MHz grade, 21 / 23 / 25 um
   * - flow of ``dedd14d``
     - the base
     - not run / 2 tracks / not run
     - 2 tracks / clean / clean (setup +23.7, +24.6, +6.6)
   * - crossbar strip
     - the crossbar in a 5.1 um strip along the lane field's west edge, lanes narrowed
     - 
     - 1 / 2 / 2 tracks; crossbar output wires 28 um against 43 um, but M6 over banks 1 and 5
       fills, the only east-west layer over the array
   * - crossbar strip and channel regions
     - bank read registers and load registers held in their channels
     - 
     - 12 to 51 tracks, the channels themselves fill
   * - routes aimed at 90 %
     - the placer swells cells where routes fill over 90 % of the tracks, not 100 %
     - not run / clean, tightest 98 % / not run
     - not run / clean, 101 % / not run
   * - crossbar cells padded
     - one free site each side of every ``OA331x1`` and ``OA332x1``
     - not run / clean, 101 % / not run
     - not run / clean, 101 % / not run
   * - both (commit ``c36f7c7``)
     - the two fixes together
     - clean / clean / clean
     - clean / clean / clean

The crossbar strip (the region that the review asked for) shortened the crossbar's wires into
the lanes by a third and cleared the channel between columns 2 and 3, but it moved the overflow
onto M6 over banks 1 and 5 and drew the load port's registers out of channel 0/1. Holding those
registers in their channels made the channels overflow. The strip is therefore not in the flow.

Padding the crossbar's select cells spreads the M2 pin access that overflowed in the 1.0 grade,
and aiming the placer's routability at 90 % moves cells out of every gcell that its own route
estimate fills, so the router starts with room. Together they give a clean first route with
every spare grid tried in both grades. With the 23 um grid of the flow, the post-route repair
ends at +55.1 ps of setup in the 1.0 grade and +29.5 ps in the 1,200 MHz grade, against +54.6 and
+25.8 ps before the change (run 018).

The router's "tightest area" stays at 99 to 102 % in every run, because the router's congestion
passes fill the narrowest gcells up to what detailed routing can take before they give up
overflow elsewhere. It is not a measure of room. The final layouts' corridor reports, at the
23 um grid:

.. list-table:: 1,200 MHz grade, second base (commit ``c36f7c7``), used share of each layer
   :header-rows: 1

   * - window
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - all
   * - corridor over bank 3's top edge
     - 83.4 %
     - 68.7 %
     - 69.7 %
     - 43.3 %
     - 62.9 %
     - 34.8 %
     - 62.8 %
   * - channel between bank columns 2 and 3
     - 76.2 %
     - 77.9 %
     - 50.0 %
     - 67.5 %
     - 51.8 %
     - 68.4 %
     - 66.9 %
   * - tightest window, (65.6, 28.5) um
     - 82.2 %
     - 96.8 %
     - 55.3 %
     - 92.6 %
     - 65.7 %
     - 94.4 %
     - 82.2 %

A gcell's usage counts the tracks that blockages, power rails and each layer's reserve take, so
M2 reads about 80 % with few wires on it. The 1.0 grade's tightest window lies in the request
field at (49.6, 123.1) um, 85.7 % full over all layers and 92 % on M2 and M4.

Not checked
-----------

The trials with 21 and 25 um grids ran to the first global route only, from copies of the spare
stage with the pitch changed; the flow keeps 23 um. The crossbar-strip and channel-region trials
were routed past the overflow stop outside the flow to read their timing. The read buses still
fill the vertical layers of the channel between columns 2 and 3 in the 1,200 MHz grade, so a
change of placement there can take the room again.
