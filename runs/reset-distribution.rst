Reset distribution
==================

The core reset of release 1.0 reached its 8,225 reset pins through the
placer's slew repair, not through a planned tree. In the whole sign-off run
of release 1.0 (slow corner), the worst recovery path ran from
``u_rst_core.stage2`` through the test-mode mux ``_1582_`` to
``u_front.u_banks.g_layer[1].g_region[3].u_bank.wr_data_q[23]``, through 37
buffers, most of them sg13g2_buf_2 and the first dozen each driving one pin:

.. code-block:: text

     1   3.0507    0.0452    0.1560    2.6544 ^ _1582_/X (sg13g2_mux2_1)
     2  23.4770    0.0890    0.1593    2.8137 ^ load_slew18833/X (sg13g2_buf_2)
     1   3.1092    0.0373    0.1298    2.9436 ^ load_slew14982/X (sg13g2_buf_1)
     ...
     5  34.7888    0.1237    0.2098    8.2173 ^ fanout21420/X (sg13g2_buf_2)
                                        0.7648   slack (MET)

Reading
-------

``scripts/reset_tree.py`` walks a reset from its synchronizer through
buffers and the mux in a routed DEF and counts the tree's cells, depth and
wire by layer. On the layout of 7ef7580 the core tree had 1,609 cells and
the deepest pin sat 26 cells below ``u_rst_core.stage2``. On the release
layout it had 1,931 cells, 35 deep, with 149 mm of wire of which 128 mm on
Metal2 and Metal3. The synthesized netlist has one net from the mux to all
8,225 pins. The timing-driven global placement buffers it as a slew repair,
and the repair after placement adds to that. Neither builds a tree for
distance or depth, and what they build follows the placement. The release
layout differs from that of 7ef7580 by the padding of the strong clock
buffers (run record Supply EM on the VDD rail at the v channel), which moved
cells, and the repair then built a tree nine levels deeper. That is why the
recovery slack fell from +1.86 ns (func) and +1.98 ns (shift, from ``rst_n``)
to +0.76 ns and +0.74 ns.

The TAP's reset reaches 134 pins. The placer's tree there was 7 cells deep,
and its recovery slack is 48 ns against the 100 ns period of ``tck``, so it
needs no plan for timing. It is planned with the core's all the same, by the
same script, since it crosses 650 um from the synchronizer to the TAP. The
ring's reset reaches four pins beside its synchronizer through the mux
alone, because the ring's shift register keeps its contents through reset.
It needs no tree. Its removal slack at the fast corner, +0.25 ns at
``u_ring.update_history``, is the block's smallest, and it does not depend
on the tree.

Fix
---

The physical plan, section Reset distribution, derives the tree. After
global placement, ``flow/reset_tree.tcl`` finds each reset port's test-mode
mux by query, removes the placer's buffers behind it and builds a tree by
location. The tree has groups of at most 8 loads (the library's fanout
limit), and a group of reset pins that reaches over a macro or spans more
than 200 um is halved. Each buffer is sized by the span of its group. The
nets above the leaves are kept to Metal4 and Metal5 with twice the least
width and spacing. The tree is then dont_touch.

Trials rt1 to rt10, from the release's global placement and at eight
threads but for rt1, led to that form:

- Leaf groups cut only by count reached 630 um. A leaf net into pins on both
  sides of a bank row was routed round the row, and when the leaf nets were
  left open to the repairs, up to ten buffers were strung along such a
  detour. The limit of 200 um and the split at macros removed both.
- The router's crosstalk estimate flagged tree nets whose neighbours could
  flip a reset pin, up to 0.72 of the supply at placement. Sizing by span
  and the wider spacing left none at global route. Its placement-stage
  estimate still names the root net (0.65 of the supply), which it no longer
  names once routes exist.
- With the spacing rule on the level-1 nets but no layer range, global
  route overflowed by 3 tracks at the east gap's corners. Keeping those nets
  to Metal4 and Metal5 (rt8) brought it down to 1 track, in the v strip of
  region 3 at (1,022, 1,066) um, where release 1.0 had none. A first whole
  sign-off of that layout passed, but review case R3 asks for no overflow
  in the bank strips.
- With the rule kept to the nets from level 2 up (rt9), the last global
  route has no overflow, as without a planned tree (rt0). The level-1 nets
  stay on Metal4 and Metal5 at the least width. Setup fell by 0.03 ns
  against rt8, and the crosstalk estimate flags no tree net at global
  route.

Results
-------

Slow corner, the whole sign-off runs of release 1.0 and of release 1.0.1,
whose layout is that of trial rt9, and of the layout of 7ef7580.

.. list-table::
   :header-rows: 1
   :widths: 34 18 18 18

   * - Figure
     - 7ef7580
     - Release 1.0
     - Release 1.0.1
   * - Core tree cells below the synchronizer
     - 1,609
     - 1,931
     - 1,287
   * - Deepest pin, cells below the synchronizer
     - 26
     - 35
     - 7
   * - Mux to worst pin (ns)
     - 4.48
     - 5.57
     - 1.75
   * - Recovery slack, func (ns)
     - +1.860
     - +0.765
     - +4.556
   * - ``rst_n`` pin to worst pin, shift (ns)
     - 5.21
     - 6.53
     - 2.80
   * - Recovery slack, shift (ns)
     - +1.975
     - +0.735
     - +4.456
   * - Worst setup slack (ns)
     - +0.606
     - +0.604
     - +0.370
   * - Worst hold slack (ns)
     - +0.057
     - +0.057
     - +0.058
   * - Worst supply EM, wire, VDD and VSS
     - 
     - 21.1%, 20.0%
     - 19.6%, 19.4%
   * - Last global route overflow
     - 
     - none
     - none

The seven cells of the new tree are the repair's buffer after the
synchronizer, the mux and five tree levels, and every one of the 8,225
reset pins sits at that depth. The TAP's tree has 21 buffers in three
levels. The worst setup path moved from the gather's distance to the
conversion lane (+0.604 ns in release 1.0) to a bank's read register into
the gather's keep logic (+0.370 ns), where an sg13g2_buf_1 from the repair
drives about 210 fF. That path does not pass the reset tree. Setup is still
met with margin, and it was not pursued further.

Not checked: the router's crosstalk estimate is its own, and the sign-off
command has no noise check. The run record Release 1.0.1 gives the
release's other figures.
