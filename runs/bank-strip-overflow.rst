Bank strip overflow after the gather change
===========================================

Review case R3 asks for a global route with no overflow in the bank strips.
The last global route of run spc-gather, on the layout of commit b937932,
leaves two gcell edges one track over. Both are horizontal edges in the row
of gcells along the pin edge of the south v row, where the v channel opens
on the west gap, one at each side of the gap. The overflow check that now
runs in CI and in ``make signoff`` (``make grt-overflow``, which reads the
router's message after its last incremental reroute and the edges of that
call's congestion report) prints::

   FAIL spc/grt-overflow: the last global route (line 214) leaves 2 gcell edges over capacity by 2 tracks
     Horizontal (957.6000, 1065.6000) - (964.8000, 1072.8000) on Layer -, capacity:21 usage:22
     Horizontal (734.4000, 1072.8000) - (741.6000, 1080.0000) on Layer -, capacity:22 usage:23

The same check on the layout of run spc8-closure found an overflow that the
record Closure of spc8 had missed, since it read the first route's report
and not that of the reroutes after timing repair and power recovery::

   FAIL spc8/grt-overflow: the last global route (line 200) leaves 1 gcell edges over capacity by 1 tracks
     Vertical (1663.2000, 1137.6000) - (1670.4000, 1144.8000) on Layer -, capacity:5 usage:5

The detailed router is clean at all three places, and both layouts passed
DRC with the kit's extra rules.

Cause
-----

The route guides of the two ``spc`` edges hold 22 and 23 wires. Seven of
the 22 at the east edge belong to the u conversion lanes. The placer put
1,244 of their cells in the middle of the v channel, between the bank
fences, above the middle column, and their nets run from there to repair
buffers and lane cells south of the v rows. Inside the channel they run
along the pin edge to the gap and turn south. The rest are bank read and
write nets, the gated clock of the gather and the ring's and shadow
registers' nets. The ring (91 cells) and the shadow registers (78) stand in
the v channel's middle above the west column.

Release 1.0.1 was laid out again from its commit (3fe644e, 8 threads, to
global route) for comparison. Its last route has no overflow, and the v
channel's middle holds much the same logic: 2,047 cells of the u
conversion lanes above the middle column, and above the west column the u
window's 267 cells with 69 ring and 55 shadow cells. The routing cell at
(734.4, 1065.6) carried 20 horizontal guides there against 22 now. The
gather's read limit added about 370 cells to the gather, the placement
moved, the u window left the west column's channel and the ring and the
shadow registers took its place. The mouth's pin-edge routing cells were
within one or two tracks of their capacity in both layouts, so the change
of placement was enough.

At ``spc8`` the congested cell lies beside the east edge of the middle
column. The columns start on the router's 7.2 um grid, but the macro is
702.83 um wide, so its east edge cuts a routing cell and leaves it 2.77 um
of the gap, 5 tracks. Four of its five wires are nets of the u conversion
lanes between repair buffers in the v channel and lane cells south of the
v row.

Attempts
--------

Each attempt was judged on its full layout, since ``spc`` routes at 51.9%
against the 52% bar and its routed cell area is part of the judgement.

.. list-table:: Layouts of the attempts, slow-corner clock figures on the router's extraction
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Layout
     - Last-route overflow
     - Routed cells, utilization
     - Worst setup slack (router)
     - Note
   * - ``spc``, run spc-gather
     - 2 edges, 1 track each
     - 1.045 mm2, 51.9%
     - +0.93 ns
     - skew 0.379 ns
   * - ``spc``, soft keep-out over the middles of both channels (trial t1)
     - 1,383 edges, 3,185 tracks
     - not routed
     - -0.13 ns at global route
     - the logic left the channels and its wires crowded the gaps between
       the v banks
   * - ``spc``, middle and east columns on the router's grid (trial t4)
     - none
     - 1.058 mm2, 52.2%
     - +0.62 ns
     - skew 0.426 ns; 668 more cells rebuilt by timing repair
   * - ``spc``, clock tree of the three strongest buffers (trial t5)
     - none
     - 1.060 mm2, 52.2%
     - +0.83 ns
     - skew 0.365 ns
   * - ``spc8``, run spc8-closure
     - 1 edge, 1 track
     - 1.228 mm2, 51.3%
     - +0.56 ns
     - skew 0.514 ns
   * - ``spc8``, clock tree of the three strongest buffers (trial e1)
     - none
     - 1.222 mm2, 51.2%
     - +0.50 ns
     - skew 0.489 ns; sign-off setup +0.344 ns and hold +0.039 ns

The keep-out over the channels' middles (a soft blockage between the bank
fences) moved the logic out, but the nets that had joined it to the bank
fences then crossed the v rows in the gaps, and the gaps overflowed by
3,185 tracks at ``spc`` and 4 edges at ``spc8``. Putting the middle and
east columns of ``spc`` on the router's grid, as ``spc8`` has them, moved
the middle column 2.4 um west and removed the overflow, and so did a clock
tree built only of the strongest buffers, but each of these layouts routed
at 52.2%, over the bar. Every change tried to ``spc``'s layout moved the
clock tree and the timing repair after it, and the repair rebuilt more
logic than in run spc-gather.

Cause in the placement
----------------------

A count of the placed cells of each module by part of the floor showed what
the guides had only hinted at. One of the two u conversion lanes of
``spc`` (``u_front.u_convert.g_layer[0].g_lane[0]``, 1,244 of its 1,268
cells) stood in the v channel above the middle column, and at ``spc8`` both
u conversion lanes did (2,051 of 2,541 cells). The v lanes and the other u
lane stood south of the banks. The placer does not see the south v row as
a wall: between a lane in the channel and the lanes and pair lanes south of
the row it counts about 240 um, while their wires run round the row
through a gap, 700 um or more, with repair buffers strung along them.
Those are the conversion nets and repair buffers that the guides showed at
the mouths. The last route of run spc-gather held 325 nets between cells
in the v channel and cells south of the v rows, and release 1.0.1's held
365, 108 of them the conversion lane's, so the lane stood there before the
gather change too and the mouths were as near their capacity.

At ``spc8`` the gcell row along the south v row's pin edge also held a pair
of core Metal5 straps, VDD at 1,146.6 um and VSS at 1,150.4 um. The router
gave that row's edges at the mouths a capacity of 18 tracks, against 21 and
22 in the same row at ``spc``, whose strap pairs miss every pin-edge row.

Fix
---

- Every cell under ``u_front.u_convert`` is fenced in one region under the
  middle column's south v row, 420 um wide from the column's west edge and
  465 um deep at both levels, which holds the lanes' synthesized cells at
  40%. The v lanes and one u lane stood there already, beside the gather's
  southern part and west of the pair lanes.
- The core Metal5 strap pairs take the offset nearest to the set 16.41 um
  that keeps both straps out of every gcell row that holds a bank's pin
  edge: 16.41 um at ``spc`` as before, 10.2 um at ``spc8``.
- With the fence, ``spc`` routed globally without overflow but at 52.06%:
  the repair's area moves by up to 0.3% of the core from one placement to
  the next. After global routing ``spc`` now gives the setup slack beyond
  0.3 ns back to area and power (``RECOVER_SETUP_MARGIN``), which took
  12,069 um2 (0.26% of the core) off and left the worst setup slack at
  +0.40 ns on the router's estimate. ``spc8`` routes at 51.4%, near the
  51% floor, and recovers nothing.

The floorplan check holds the fence and the strap rows, at placement in CI
and on the routed layout in ``make signoff``, and each has a broken input
in ``make bad-inputs``: a conversion cell moved into the v channel, and a
strap through the south v row's pin-edge row.

Trials
------

Each trial ran from the same netlists to global route, at 7 threads for
``spc`` and 8 for ``spc8``, and the last was routed.

.. list-table:: Last global route of the trials
   :header-rows: 1
   :widths: 34 22 22 22

   * - Change
     - ``spc``
     - ``spc8``
     - Kept
   * - Middle and east columns centred on whole gcells, so that the cells
       that their edges cut keep 4.8 um on the gap side (run
       overflow-centred-columns)
     - 1 edge, 1 track, at the middle column's mouth
     - 2 edges in the pin-edge row, at both mouths
     - no
   * - Conversion fence (run overflow-convert-fence)
     - none, 52.06%
     - 1 edge, 1 track, in the pin-edge row at the west gap
     - yes
   * - Fence and strap pairs clear of the pin-edge rows (run
       overflow-fence-straps)
     - none, 52.06% (straps unchanged)
     - none, 51.37%
     - yes
   * - Fence, straps and area recovery at ``spc``, routed (run
       overflow-fence-recovery)
     - none, 51.8% routed, router clean
     - none, 51.4% routed, router clean
     - yes

The mouths' routing cells, counted from the route guides of the last
route (wires on Metal1, Metal3 and Metal5 across the edge, and the router's
capacity where it reported one), and the nets that join cells in the v
channel to cells south of the v rows. Release 1.1 is run spc-gather for
``spc`` and run spc8-closure for ``spc8``. At ``spc8`` 61 of the 328 nets
are now the u window's, 165 of whose cells stand in the v channel.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Edge, row along the south v row's pin edge
     - Capacity
     - Release 1.1
     - Run overflow-fence-recovery
   * - ``spc``, x = 964.8 um, y = 1,065.6 um
     - 21
     - 22
     - 16
   * - ``spc``, x = 741.6 um, y = 1,072.8 um
     - 22
     - 23
     - 19
   * - ``spc8``, x = 741.6 um, y = 1,144.8 um
     - 18 with the straps
     - 15
     - 19, without the straps
   * - Nets between the v channel and the south, ``spc``
     -
     - 325
     - 265
   * - Nets between the v channel and the south, ``spc8``
     -
     - 345
     - 328

Result
------

The release 1.2 runs, on the layouts of commit cd8f19e, confirm it at
both levels::

   PASS spc/grt-overflow: the last global route (line 228) leaves no gcell edge over its capacity
   PASS spc8/grt-overflow: the last global route (line 205) leaves no gcell edge over its capacity

``spc`` routed at 51.8% and ``spc8`` at 51.4%, both gave SIGNOFF PASS with
the kit's extra DRC rules, and both rows left ``signoff/pending`` (run
record Release 1.2). The routed layout of ``spc`` is the one of run
overflow-fence-recovery. That of ``spc8`` also spreads its sg13g2_buf_4
clock buffers, which the fence had crowded onto one VSS rail (run record
Release 1.2), and it too routes without overflow.

The check's broken input, a copy of the level's global-route log with an
overflow message after its last route, fails as it must in ``make
bad-inputs``, as do the two new floorplan checks' broken inputs.

Not run: the trials before the last were not taken through sign-off, and
none of them had the kit's DRC.
