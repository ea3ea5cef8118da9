Detailed routing
================

The layout is routed from the global route of the clock tree run (run
record Clock tree), with Metal1 to Metal5 for signals. Antennas are
repaired twice on the global routes, once by the flow and once more with
30% kept below the limit, because detailed routes come out longer than
their guides. The router repairs what is left after its own passes. Fill
cells are ``sg13g2_fill_1`` and ``sg13g2_fill_2`` only, since decap cells
break rule M1.b. The final stage extracts the layout, writes
``6_final.def`` and merges the GDS.

The first detailed route ended with 132 violations, all on TopVia1 and all
on the supply nets::

   Violations left: 84 Cut Spacing on TopVia1, 40 Cut Short on TopVia1, 8 Minimum Cut on TopVia1.
   [WARNING DRT-9910] 132 violations are left after 4 rounds; this layout does not close.

They lay at x = 746, 1601 and 1703 um, where a TopMetal1 strap stands over
the edge of a macro column. The macro grid's 3 um Metal5 straps run under
that strap and join it through via arrays. In the row beside the macro a
rail stack of the core grid reaches the same strap, and its own TopVia1
falls on or next to those arrays. A hook after the grid
(``flow/grid_vias.tcl``) now removes the rail's TopVia1 wherever it meets
such an array, 30 in all. Its stack then ends on the macro grid's Metal5
strap. In 6 places the stack's Metal5 pad stopped 0.17 um short of the
strap, which left a pad under the minimum area and too close to the strap::

   Violations left: 4 Metal Spacing on Metal5, 4 Min Area on Metal5.

A removal of the whole stack there cleared the rules but cut two VDD rail
segments in the east gap off the grid (436 cells, found by the final
report's grid check). A Metal5 patch from the pad to the strap now joins
them, and both supply nets pass ``check_power_grid``.

.. list-table::
   :header-rows: 1

   * - Run
     - Router violations
     - Antennas
     - Grid check
   * - grid as before
     - 132 (TopVia1)
     - 0
     - not reached
   * - rail TopVia1 removed, stack removed at the edge
     - 0
     - 0
     - VDD fails
   * - rail TopVia1 removed, patch at the edge
     - 0
     - 0
     - passes

The detailed route closes in four passes and 9 s at 8 threads, and the
whole flow from floorplan to GDS takes about two minutes. The sign-off
command, run on ``6_final.def`` and ``6_final.gds`` with the checks slack,
electrical, clocks, placement, routing and antenna, passes all six::

   PASS  placement    3 of 3 items passed, 32 s
   PASS  antenna      1 of 1 items passed, 58 s
   PASS  electrical   28 of 28 items passed, 154 s
   PASS  slack        60 of 60 items passed, 154 s
   PASS  routing      6 of 6 items passed, 209 s
   PASS  clocks       33 of 33 items passed, 250 s

.. list-table:: Sign-off figures of the routed layout
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, slow corner
     - +0.777 ns (``u_gather.delay_third`` to ``beat_distance``)
   * - Hold slack, fast corner
     - +0.042 ns (queue macro 1, ``B_BIST_MEN``)
   * - Hold slack, slow corner
     - +0.116 ns (bank write data into ``A_DIN``)
   * - Clock latency, ``clk``, slow corner
     - 1.82 ns (mean arrival)
   * - Clock skew
     - 0.215 ns
   * - Port skew
     - 0.070 ns
   * - Clock slew at the typical corner
     - 65 ps
   * - Cell area
     - 1.030 mm2 (56.7% with the macros)
   * - Wire length
     - 3.83 m, no wire on TopMetal1 or TopMetal2
   * - Router violations
     - 0

The hold margin of 0.1 ns in the flow leaves 0.04 ns at sign-off. The
root and the two buffer levels below it are routed on Metal4 and Metal5
under the trunk rule. The sign-off router check held them to the LEF's
spacing, not to the rule's.

Not checked: DRC and LVS by the kit's decks, the grid's IR drop and EM
(30 rail stacks now reach TopMetal1 through the macro straps), the stricter antenna deck for the macro pins, and the scan and
BIST replays on the routed netlist.
