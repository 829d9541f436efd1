First placement on the designed floorplan
=========================================

At commit ``34e83c0``, the floorplan sized the core from the synthesized cell area after scan (5,995.4 um2) and the
nine SRAMs (6,320.2 um2) at 56 % and 1.3:1. This gave a core of 169.074 x 130.140 um and a die
of 171.234 x 132.300 um. The eight cube banks stand as a 2 x 4 array at the west edge with a
12 um channel between the banks of each pair, and the kernel SRAM at the east edge with its
pins facing west.

::

   core 169.074 x 130.140 um, die 171.234 x 132.300 um, utilization 55.97 %
   replaced 8345 flops by scan flops, 0 of them with an output inverter
   scan enable tree: 8495 loads, 354 leaves, 30 branches
   worst slack max 58.73
   tns max 0.00

A trial global route first showed 31 tracks of overflow on M6 above bank 0, where the
``ld_`` pins were bunched at the west edge. The load pins were then spread over the height
of the bank array, four tracks apart, which left 8 tracks over on 8 gcell edges.

.. list-table::
   :header-rows: 1

   * - figure
     - bunched load pins
     - spread load pins
   * - global-route overflow (trial)
     - 31 tracks
     - 8 tracks
   * - worst setup slack at SS, ideal clocks
     - not recorded
     - +58.7 ps
   * - placed standard cells, taps aside
     - 
     - 35,182 (3,140 taps)

The setup figure is the placer's estimate with ideal clocks and wire estimates. Hold and the
fast corner were not judged at this stage.
