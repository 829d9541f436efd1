Run records
===========

Each row is a run that decided something, with its record beside this file. Slacks are in
picoseconds at the slow corner for setup and the worse corner for hold. Area is the
standard-cell area with taps and fill left out.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
   * - `001 <001_first_synthesis.rst>`_
     - ``ebd1470``
     - synthesis
     - -74.8 (estimate)
     - 
     - 
     - 
     - 
     - 5,387
   * - `002 <002_first_placement.rst>`_
     - ``34e83c0``
     - placement
     - +58.7
     - 0
     - 
     - 8 (trial)
     - 
     - 6,271
   * - `003 <003_first_route.rst>`_
     - ``0ef392f``
     - detailed route
     - +61.5
     - 0
     - +6.6
     - 0
     - 7
     - 
   * - `004 <004_bank_row_gap.rst>`_
     - ``a462428``
     - GDS
     - +54.5
     - 0
     - +9.6
     - 0
     - 0
     - 6,906
   * - `005 <005_first_signoff.rst>`_
     - ``a462428``
     - whole sign-off, 3 checks failed
     - +53.9
     - 0
     - +8.8
     - 0
     - 0
     - 6,906
   * - `006 <006_signoff_pass.rst>`_
     - ``4e55db3``
     - whole sign-off, PASS
     - +53.9
     - 0
     - +8.8
     - 0
     - 0
     - 6,906

   * - `007 <007_frozen_signoff.rst>`_
     - ``11889b3``
     - whole sign-off, PASS
     - +53.9
     - 0
     - +8.8
     - 0
     - 0
     - 6,906

   * - `008 <008_scan_order.rst>`_
     - ``cd0da68``
     - whole sign-off, PASS
     - +59.3
     - 0
     - +5.9
     - 0
     - 0
     - 6,615

   * - `009 <009_hold_at_cause.rst>`_
     - ``6a8a45c``
     - whole sign-off, PASS
     - +80.5
     - 0
     - +10.0
     - 0
     - 0
     - 6,398

   * - `010 <010_release.rst>`_
     - ``c8721e5``
     - release 1.0, whole sign-off from a clean checkout, PASS
     - +80.5
     - 0
     - +10.0
     - 0
     - 0
     - 6,398

   * - `011 <011_1200_closure.rst>`_
     - ``253f2ce``
     - 1,200 MHz grade (833.3 ps), whole sign-off, PASS but for the record not yet written
     - +32.9
     - 0
     - +9.7
     - 1 (first route)
     - 0
     - 6,457

   * - `012 <012_release_1_1.rst>`_
     - ``9b51fa4``
     - first release run of 1.1 from a clean checkout, PASS, replaced by run 014; release 1.0
       again, PASS; DRC windows of release 1.0
     - +32.9
     - 0
     - +9.7
     - 1 (first route)
     - 0
     - 6,457

   * - `013 <013_1200_route_overflow.rst>`_
     - ``2c031fb``
     - 1,200 MHz grade with the crossbar out of the lane regions, first global route clean
     - +32.8 (flow)
     - 0
     - +10.0 (flow)
     - 0
     - 0
     - 6,440

   * - `014 <014_release_1_1.rst>`_
     - ``2c031fb``
     - release 1.1: the 1,200 MHz grade from a clean checkout, PASS; release 1.0 again
     - +33.1
     - 0
     - +10.0
     - 0
     - 0
     - 6,440

   * - `015 <015_spare_cells.rst>`_
     - ``4495379``
     - spare cells in both bases: 1.0 PASS; 1,200 MHz PASS
     - +47.8; +36.0
     - 0
     - +9.8; +10.1
     - 0
     - 0
     - 6,523; 6,577

   * - `016 <016_change_1.rst>`_
     - ``5da7203``
     - change 1 as a metal-only ECO on both bases: 1.0 PASS; 1,200 MHz PASS
     - +48.0; +35.5
     - 0
     - +10.1; +10.0
     - 0
     - 0
     - 6,523; 6,577

   * - `017 <017_release_1_2_clean.rst>`_
     - ``cad9534``
     - release 1.2 from a clean checkout, bases and changes: all four PASS
     - +47.8, +48.0; +36.0, +35.5
     - 0
     - +9.8, +10.1; +10.1, +10.0
     - 0
     - 0
     - 6,523; 6,577

   * - `018 <018_spares_and_lane_loops.rst>`_
     - ``ff5c4c3``
     - post-route repair with and without spares, both grades (no sign-off)
     - +54.6; +25.8
     - 0
     - +10.1; +10.0
     - 0
     - 0
     - 6,528; 6,565

   * - `019 <019_first_route_room.rst>`_
     - ``c36f7c7``
     - first global route with 21, 23 and 25 um spare grids, both grades, and detailed route at 23 um
     - +55.1; +29.5
     - 0
     - +10.1; +10.1
     - 0
     - 0
     - 6,529; 6,577

   * - `020 <020_second_base_1066.rst>`_
     - ``6e198dc``
     - whole sign-off from a clean checkout, SIGNOFF PASS (1.0 grade, release 1.3)
     - +57.6
     - 0
     - +9.6
     - 0
     - 0
     - 6,529

   * - `021 <021_second_base_1200.rst>`_
     - ``6e198dc``
     - whole sign-off from a clean checkout, SIGNOFF PASS (1,200 MHz grade, release 1.3)
     - +29.1
     - 0
     - +10.1
     - 0
     - 0
     - 6,577

   * - `022 <022_compact_floorplan.rst>`_
     - ``c0f23d4``
     - compact derivative's floorplan, 17 trials to the first global route, three routed
     - +41.2 to +65.1 (placement)
     - 0
     - 
     - 0 to 224; 0 chosen
     - 0
     - 6,342 (placed)

   * - `023 <023_compact_release.rst>`_
     - ``d82a1b3``
     - whole sign-off from a clean checkout, SIGNOFF PASS (compact derivative, release 1.4); both bases rebuilt equal to release 1.3
     - +54.3
     - 0
     - +10.1
     - 0
     - 0
     - 6,502

   * - `024 <024_rtl_proof.rst>`_
     - ``28ecee7``
     - the sign-off's ``rtl`` check alone on each configuration's final netlist from a clean build (the 1,200 MHz grade three times), and on releases 1.0 and 1.1; no layout changed
     - 
     - 
     - 
     - 
     - 
     - 
   * - `025 <025_rank_tree.rst>`_
     - ``8195494``
     - three forms of the scheduler's rank taken through layout in all three configurations; the adder tree taken, the SRAM clock lead rule of the tree stage mended, and whole sign-offs from clean checkouts, SIGNOFF PASS in all three (release 1.5); row: the 1.0 grade, the others in the record
     - +79.2
     - 0
     - +10.1
     - 0
     - 0
     - 6,567

   * - `026 <026_clock_structure.rst>`_
     - ``9c32fd0``
     - the clock structure designed: four clock regions, a matched trunk, gated and region trees in two builds, ordered gate clocks, scan chains by region; three structures judged, whole sign-offs from clean clones, SIGNOFF PASS in all three (release 1.6, the compact derivative's lean tree at ``e95bb4c``); row: the 1.0 grade, the others in the record
     - +52.1
     - 0
     - +10.1
     - 0
     - 0
     - 6,671
   * - `027 <027_scan_order.rst>`_
     - ``d3d3c23``
     - the scan chains ordered again once the clock tree stands, by a predicted hold slack at every join between clock groups; whole sign-offs from clean clones, SIGNOFF PASS in all three (release 1.6); the scan jump bar met everywhere; the robustness trial again; row: the 1.0 grade, the others in the record
     - +49.1
     - 0
     - +10.1
     - 0
     - 0
     - 6,681
   * - `028 <028_kernel_write_refresh.rst>`_
     - ``ad8374a``
     - the shadow kernel kept valid across a kernel write, with a refresh of a cached word, so that the gap run's 48 write trials meet the gap; write-through judged and left; the compact derivative's routability target 0.85; whole sign-offs from clean clones, SIGNOFF PASS in all three (release 1.7); every lane's accumulate loop with its Vt mix; row: the 1.0 grade, the others in the record
     - +56.1
     - 0
     - +10.0
     - 0
     - 0
     - 6,668
   * - `029 <029_kernel_fetch_refresh.rst>`_
     - ``5288007``
     - a kernel fetch that takes the refresh's cycle after a kernel write, so that an access delays a fetch by one cycle at most; the kernel write bench's sweep across a fetch and its fault; new layouts of all three configurations rather than an ECO; the compact derivative's spare flops gated to keep its power goal; whole sign-offs from clean clones, SIGNOFF PASS in all three (release 1.8); hold cell bars missed in all three and held open; every lane's accumulate loop with its Vt mix; row: the 1.0 grade, the others in the record
     - +51.5
     - 0
     - +10.1
     - 0
     - 0
     - 6,643

``views_check.rst`` records the first check of the hand-off views, on run 008's database.
``signoff.csv`` holds the recorded figures of runs 009 and 010, which are equal, under ``dgr``,
and those of run 014 under ``dgr_1200``; runs 015 and 016 renewed the ``dgr`` and ``dgr_1200`` rows
and added ``dgr_eco1`` and ``dgr_1200_eco1``, and run 017 wrote all four again with the same
figures. Runs 020 and 021 renewed the ``dgr`` and ``dgr_1200`` rows for release 1.3, whose head
has no metal-only change, so the ``dgr_eco1`` and ``dgr_1200_eco1`` rows stand in release 1.2's
commit only. Run 023 added the ``dgr_compact`` row for the compact derivative of release 1.4.
Run 024 ran single checks only and wrote no row. Run 025 renewed the ``dgr``, ``dgr_1200`` and
``dgr_compact`` rows for release 1.5, run 026 for release 1.6 as first built, and run 027 for
release 1.6 with its scan order, run 028 for release 1.7 and run 029 for release 1.8. The
sign-off command compares each
configuration's whole runs with its own rows.
