Outline of spc8
===============

The level ``spc8`` is the design at ``LANES`` = 8. Its outline is derived
from the routed cell area of its first full pass, as ``spc``'s was at RTL
freeze (physical plan, section Eight lanes).

Trial synthesis and placement
-----------------------------

Synthesis of the RTL with the gather's read limit (commit 0926c4b) gave
56,025 cells and 0.914 mm2 without the macros, against 46,371 cells and
0.781 mm2 at four lanes. Its worst paths by ideal clocks, before any
repair, ran from the shadow gain ``u_shadow.consts`` into the conversion
product of a v lane (-1.09 ns), which the plan names among the paths that
grow, and from a pair lane's square into its score (-1.02 ns).

Placed with scan, the clock gates, the reset trees, 5% OCV and the 0.2 ns
uncertainty, the flow repaired these paths within the cycle, and by global
route the worst setup path by the flow's estimate was the window multiply
from the queue output (+0.59 ns at the slow corner). The u height fan-out
and the rank network's sort did not come near it. No path called for an RTL
change, so the RTL of both levels stays as at commit 0926c4b.

First full pass
---------------

The first full pass ran on a provisional outline of 2,695.2 x 1,925.28 um
(core 2,675.04 x 1,901.34 um, 5.086 mm2), sized from the plan's estimate,
with the bank columns and gaps of ``spc`` and the width left over east of
the east column. It routed with no router violation and no antenna. It was
run twice, since the layout's data slew target (run record Weak buffer on
the worst setup path) came between:

.. list-table::
   :header-rows: 1

   * - Run
     - Routed cells
     - Utilization
     - Flow's worst setup slack
   * - spc8-first-pass-noslew, without the slew target
     - 1.209 mm2
     - 50.3%
     - +0.59 ns at global route
   * - spc8-first-pass, with it
     - 1.223 mm2
     - 50.6%
     - +0.14 ns after routing

The outline takes the second, which is the flow as it stands.

Derivation
----------

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - Routed cells of the first pass
     - 1.223 mm2
   * - With 2% for closure (release 1.0 grew 1.8%)
     - 1.247 mm2
   * - Core at 52%, with 1.348 mm2 of macros
     - 4.991 mm2
   * - Rows of 3.78 um, sites of 0.48 um, 1.4:1
     - 499 rows would do, but leave the u banks 4.09 um below the north
       edge, over a row; 500 rows leave them 0.67 um below it
   * - Core
     - 2,655.84 x 1,890.00 um (5,533 sites, 500 rows), 5.020 mm2
   * - Die
     - 2,676.00 x 1,911.42 um, 1.400:1, 5.115 mm2 (5,114,960 um2)
   * - Utilization at the first pass's cells
     - 51.2%; 51% to 52% holds 1.212 to 1.262 mm2 of cells

East gap
--------

The nets that cross the bank rows were counted in the first pass's routed
DEF, as vertical Metal2 and Metal4 wires that cross the middle of each row
inside a gap. The busiest row, the south v row, had 350 nets in the west gap
(225 um, 935 tracks on the two layers, 37%) and 160 in the east gap (150
um, 624 tracks, 26%). An east gap of 105 um, which would carry its nets at
the west gap's density, was tried on the new outline (run
spc8-east-gap-105): global route kept one track of overflow on Metal1 at the
west gap's corner with the v channel, at (957.6, 1137.6) um. The east gap
stays at 150 um.

Fixed outline
-------------

On the fixed outline (run spc8-fixed), the routed layout had 1.227 mm2 of
cells, 51.3%, with the flow's worst setup slack at +0.52 ns and no router
violation. Its last global route kept one track of overflow on Metal1 at
the corner of the west gap and the south v row of region 3, at (964.8,
1137.6) um, where the routing cell is cut by the bank's west edge (at 967.2
um) to five tracks, and its sign-off failed the kit's well rule at the east
column (run record Closure of spc8). Both were mended in the macro placement,
which now starts the middle and east columns on the router's grid. The
layout of that change (run spc8-closure) routes 1.226 mm2 of cells, 51.3%,
with no global-route overflow, the flow's worst setup slack at +0.58 ns and
no router violation.
