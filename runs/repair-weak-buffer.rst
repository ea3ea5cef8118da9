Weak buffer on the worst setup path
===================================

The worst setup path of release 1.0.1 (whole sign-off run, func, slow
corner) ran from a v bank's read capture register to the gather's
``beat_keep``, through a sg13g2_buf_1 that drove 213 fF at a 1.1 ns slew:

.. code-block:: text

     3   38.0099    0.2102    0.4857    2.6201 v u_front.u_banks.g_layer[0].g_region[1].u_bank.rd_data[3]$_DFFE_PP0P_/Q
     2  213.2865    1.0974    0.9467    3.5668 v rebuffer2316/X (sg13g2_buf_1)
     ...
     1  131.7405    0.8339    0.7287    7.1521 ^ rebuffer10503/X (sg13g2_buf_1)
                                        0.3696   slack (MET)

Reading
-------

The release's databases were read stage by stage. ``rebuffer2316`` was
inserted by the setup repair after placement as a sg13g2_buf_2. The repair
after the clock tree made it a sg13g2_buf_1, and ``rebuffer10503`` went the
same way in the repair after global route. The router's repair sizes every
cell together for slack and area before detailed routing, and on paths that
still meet it gives slack away for area. Its log of the repair after the
clock tree counts 3,107 cells resized, 2,323 of them down.

Nothing bounds the slew of a data net below the library's 2.5 ns, so the
sizing can leave a weak buffer on a long net wherever the path still meets
by the repair's estimate. On the release's extracted layout, 1,300 data
drivers had a slew over 0.5 ns at the slow corner, 520 over 0.75 ns and 168
over 1.0 ns, the worst 1.77 ns, most of them on the bank read nets into the
gather.

Fix
---

The layout's constraints (``constraints/spc.sdc``, used by the flow only)
set a data slew target on ``clk`` paths. The repair then fixes the nets over
it and sizes no cell below it. Three global routes of ``spc`` at seven
threads compared the target:

.. list-table::
   :header-rows: 1

   * - Data slew target
     - Flow's worst setup slack at global route
     - Cell area, utilization
   * - none (library, 2.5 ns)
     - +0.72 ns
     - 1.049 mm2, 52.0%
   * - 1.0 ns
     - +0.94 ns
     - 1.045 mm2, 51.9%
   * - 0.75 ns
     - +0.44 ns
     - 1.067 mm2, 52.4% (routed)

At 0.75 ns the repair sized up 237 scan flip-flops (sg13g2_sdfrbpq_1 to
_2) that drive the long read nets, and the four-lane level, whose outline
is fixed, went over its 52%. The target is 1.0 ns, which covers the release's
1.1 ns net. Both levels take it, since the constraints are shared.
