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

Result
------

Neither level's layout changed. The overflow of each stands in
``signoff/pending`` under its check's key (``spc/grt-overflow`` and
``spc8/grt-overflow``) with its figure and cause. Three different attempts
at ``spc`` missed, so the row stays with the figure of run spc-gather. The
strongest-buffer tree would close R3 at ``spc8``, but it costs 0.14 ns of
setup slack and 0.015 ns of hold there and was not taken for the release
(run record Clock tree, section Skew of spc8).

The check's broken input, a copy of the level's global-route log with an
overflow message after its last route, fails as it must in ``make
bad-inputs``.

Not run: the keep-out and grid trials were not taken through sign-off, and
none of the trials had the kit's DRC.
