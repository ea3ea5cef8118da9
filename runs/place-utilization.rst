Utilization at LANES = 4
========================

Utilization is the area of the standard cells and the 14 macros over the
core, with fill, decap and tap cells left out, as the floorplan check
counts it. The core is 2,429.76 x 1,727.46 um (4.197 mm2) inside the
2,450 x 1,750 um die, and the macros take 1.348 mm2 of it. The figures
below are from the final floorplan with the netlist of commit 276150b
(46,248 cells and 0.779 mm2 at synthesis).

.. list-table::
   :header-rows: 1

   * - Layout
     - Cell area
     - Utilization
   * - LANES = 8, first netlist, placed
     - 1.155 mm2
     - 59.6%
   * - LANES = 4, placed, original flow
     - 0.968 mm2
     - 55.2%
   * - LANES = 4, placed, final flow
     - 0.961 mm2
     - 55.0%
   * - LANES = 4, global route, final flow
     - 1.019 mm2
     - 56.4%

Scan, ties, port buffers and placement repair add 23% to the synthesized
cell area, and the clock tree, hold padding and repair at global route add
another 6%. At 52% the placed area needs a core of 4.440 mm2, which at
1.4:1 with the present core margins is a die of about 2,520 x 1,800 um.
The area at global route needs 4.551 mm2, or about 2,550 x 1,822 um. Until
RTL freeze the outline stays at 2,450 x 1,750 um, so the floorplan check
fails only its utilization item (55.0%, at most 52%).

Not checked: routed area (antenna diodes and any repair after detailed
routing), on which the outline is to be fixed.
