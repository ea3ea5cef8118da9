Closure of spc8
===============

The level ``spc8`` was laid out on its fixed outline (run record Outline of
spc8) and signed off whole with ``make signoff-level LEVEL=spc8
SIGNOFF_ARGS=--record``, at its pinned eight threads. Three runs decided the
closure. Every check but DRC passed in each.

Well spacing beside an off-site column
--------------------------------------

Run spc8-fixed failed DRC on the kit's well rule, with 82 markers along the
west edge of the east column in the northern u row:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 3150 s
           fail rule/NW.b1: 82 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (1818.89, 1897.56) in spc, ...

The east column stood at 1,819.79 um, the middle column's edge plus the
macro's width and the gap. The macro is 702.83 um wide, not a whole number
of 0.48 um sites, so the column was 0.11 um off the sites, and the cells in
the gap's rows ended 0.11 um short of its west edge. That sliver of p-well
between the cells' n-well and the macro's is under 1.8 um. Every other macro
stands on the sites and has cells abutting it, which the rule allows. The
same run kept one track of global-route overflow where the middle column's
west edge cut a routing cell to five tracks. The middle and east columns now
start on the router's 7.2 um grid, which lies on the sites.

Well spacing at the banks' corners
----------------------------------

Run spc8-grid had no overflow in its first global route and failed DRC on the same rule
at eight corners: the bottom corners of the northern u and v rows, on both
sides of each gap.

.. code-block:: text

   NW.b1  polygon: (963.985,1761.87;964.8,1763.475;965.855,1763.475;965.04,1761.87)

These rows face south, and one row below each pin edge is kept clear. On
this outline the row below that clear row is an upright one, whose n-well
reaches 0.39 um above it to 1,761.87 um, while the bank's well reaches
0.225 um below its edge to 1,763.475 um. A cell in that row just beside the
bank's corner is 1.6 um from it. Under the bank the clear row keeps cells
away, and at the corners nothing did. On ``spc`` the same rows are flipped,
with their n-wells away from the banks, and its layouts have had no such
marker. The clear row now reaches 2 um past each bank's corners where a
level sets ``BANK_CORNER_CLEARANCE``, which ``spc8`` does. The fill cells
keep out of it as well.

Sign-off
--------

Run spc8-closure gave SIGNOFF PASS, 29 checks passed, the kit's extra DRC
rules included.

.. list-table::
   :header-rows: 1

   * - Figure
     - spc8-fixed
     - spc8-grid
     - spc8-closure
   * - DRC markers
     - 82
     - 8
     - 0
   * - Global-route overflow
     - 1 track
     - none in the first route
     - none in the first route, 1 track in the last (run record Bank strip
       overflow after the gather change)
   * - Setup, func and bist, slow
     - +0.756 ns
     - +0.484 ns
     - +0.482 ns
   * - Setup, shift, slow
     -
     - +4.459 ns
     - +4.675 ns
   * - Hold, fast
     -
     - +0.044 ns
     - +0.054 ns
   * - Peak workload power
     - 85.89 mW
     - 86.72 mW
     - 85.95 mW
   * - Routed cells, utilization
     - 1.227 mm2, 51.3%
     - 1.226 mm2, 51.3%
     - 1.229 mm2, 51.3%

The worst setup path at the slow corner is a conversion lane's product of
the gathered distance and the gain, at +0.48 ns, then the window's low bound
into the gather's region count (+0.50 ns) and a pair lane's score (+0.52
ns). The shadow gain into the conversion product, which failed an early
eight-lane placement of the plan by 1.96 ns, is not among them, and no path
is below +0.48 ns. No path called for an RTL change.
