Outline at RTL freeze
=====================

The first full pass (run route-lanes4) routed the four-lane netlist of
commit 276150b in the plan's outline of 2,450 x 1,750 um: 1.030 mm2 of
standard cells without fill and 1.348 mm2 of macros over a core of
4.197 mm2, 56.7%. The outline is derived from that routed area at 52% and
1.4:1, keeping the core margins of 10.08 um west, 11.34 um south and about
10 um north and east::

   core  = (1.030 + 1.348) / 0.52 = 4.573 mm2
   die   = 2,556 x 1,826 um at 1.4:1

The north bank row is aligned so that its pin edge lies 0.3 um inside a
global-routing cell; at a core height of 1,806.84 um that left 3.9 um above
the row, a sliver with no tap that the floorplan check rejects. One more
row (core height 1,810.62 um) leaves 0.5 um, so the die is 2,566.2 x
1,833 um and the core 2,545.92 x 1,810.62 um (4.610 mm2).

Two settings followed the width. The TopMetal1 pairs were spaced 122.5 um
for the old width, and the grid stopped because no strap lay within 20 um
of the tap at 0.3 of the new width::

   [ERROR FLW-0010] no VDD strap on TopMetal1 near 768.6 um

The pitch is now a twentieth of the die width. The extra 116 um of width
went first to the east gap (227 um against a west gap of 150 um), and
global route then overflowed by 12 tracks, with the tightest area in the
east logic. The gaps were set in proportion to the nets that cross them
(278 west, 179 east on the first floorplan): west 225 um, east 152 um.

.. list-table::
   :header-rows: 1

   * - Outline, west gap
     - Threads
     - Global-route overflow
     - Router violations
     - Flow's worst setup slack
     - Routed utilization
   * - 2,450 x 1,750, 150 um
     - 8
     - 0
     - 0
     - +0.78 ns
     - 56.7%
   * - 2,562 x 1,830, 150 um
     - 6
     - 3
     - 0
     - +0.71 ns
     - 51.9% (north row not flush)
   * - 2,566.2 x 1,833, 150 um
     - 6
     - 12
     - 0
     - +0.73 ns
     - 51.8%
   * - 2,566.2 x 1,833, 225 um
     - 6
     - 0
     - 0
     - +0.62 ns
     - 51.6%
   * - 2,566.2 x 1,833, 225 um
     - 8
     - 0
     - 0
     - +0.62 ns
     - 51.6%

With the 225 um west gap the final global route has no overflow at either
thread count. One Metal3 edge in the v channel near (1,030, 1,105) um is
still over at the fifth congestion iteration and is cleared by the sixth.
That snapshot was first taken for the final figure (run record Global route
of the bank strips, section Final overflow of the frozen outline). Detailed
routing closes with no violation in every run above.

Not checked here: sign-off timing, IR and DRC of the frozen outline, which
the whole sign-off run of commit b29352f gives.
