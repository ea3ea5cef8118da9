Supply EM on the VDD rail at the v channel
==========================================

On the layout of commit 7ef7580 the worst VDD wire was the Metal1 rail at
y = 1,111.32 um where it enters its stack to the TopMetal1 strap at
x = 1,019 um, at 33.6% of the DC limit against 35%. The worst VSS wire, on
the same grid, was at 21.8%. The figures are from ``make supply-em`` on the
whole sign-off run's IR solution (``ir/VDD.current.csv`` and
``ir/VSS.current.csv``).

Cause
-----

The rail current grows from 0.114 mA at x = 1,044 um to 0.148 mA at the stack,
so the load sits east of the stack and within 40 um of it. The cells there
are the tree buffers where the gather's gated branches begin and four levels
of the ``clk`` tree pass, all in the v channel:

.. list-table::
   :header-rows: 1
   :widths: 40 16 14 10

   * - Buffer
     - Cell
     - x, y (um)
     - Row
   * - ``clkbuf_leaf_14_clk``
     - sg13g2_buf_8
     - 1,031.5, 1,107.5
     - N
   * - ``clkbuf_0_u_front_u_gather__0001_``
     - sg13g2_buf_8
     - 1,038.2, 1,111.3
     - FS
   * - ``clkbuf_leaf_300_clk``
     - sg13g2_buf_4
     - 1,044.5, 1,111.3
     - FS
   * - ``clkbuf_5_1__f_clk``
     - sg13g2_buf_8
     - 1,046.4, 1,107.5
     - N
   * - ``clkbuf_2_1_0_u_front_u_gather__0002_``
     - sg13g2_buf_16
     - 1,050.2, 1,111.3
     - FS
   * - ``clkbuf_5_0_0_clk``
     - sg13g2_buf_16
     - 1,054.6, 1,107.5
     - N

The row at y = 1,107.54 um stands upright (N) and the row above it is
flipped (FS), so both rows take VDD from the one rail between them. Their
VSS current leaves by two rails, at y = 1,107.54 and 1,115.10 um, and
reaches a VSS stack at x = 1,033 um in the middle of the group. The VDD
current of the whole group runs west along one rail to the stack at
x = 1,019 um, which is why that one segment carries half as much again as
any VSS segment. The grid's pitch is the same for both rails, and no rail
stack near the group had been removed, so the cause is the group of strong
buffers, not the grid.

The global router's snapshot of the same layout also showed its one track
of transient overflow at (1,029.6, 1,101.6) um, beside the group.

Fix
---

``flow/clock_tree.tcl`` now finds, once the tree is built, every tree buffer
of the strong sizes (``CLOCK_SPREAD_CELLS``, sg13g2_buf_8 and sg13g2_buf_16)
that has another one within 30 um on its VDD rail
(``CLOCK_SPREAD_REACH``), and pads each by 8 sites on both sides
(``CLOCK_SPREAD_SITES``) before the cells are legalized. Legalizing then
spreads such a group over more rows and rails. It found 164 such buffers.

Three broader paddings were tried first, each from the same netlist at
8 threads, and judged by power, IR and slack of the sign-off command on the
routed layout (``--only power,ir,slack``) with ``scripts/supply_em.py`` on
its IR solution. Each left one track of global-route overflow at the
corner of the west gap and the v channel, (957.6, 1,065.6) um, with a
capacity of 21 and a usage of 22 after the incremental routes of repair,
which design review R3 does not allow, so none was kept. A rerun of the
unchanged flow gave a DEF equal to the frozen layout's, so the overflow
came from the padding.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Run
     - VDD wire
     - VDD via
     - VSS wire
     - VSS via
     - Setup (ns)
     - Overflow
   * - frozen layout, commit 7ef7580
     - 33.6%
     - 12.6%
     - 21.8%
     - 10.8%
     - +0.606
     - 0
   * - em-pad-all: all 689 strong tree buffers, 4 sites
     - 29.1%
     - 11.5%
     - 21.6%
     - 10.3%
     - +0.651
     - 1
   * - em-pad-upper: 283 strong buffers above the leaves, 8 sites
     - 19.2%
     - 10.3%
     - 21.2%
     - 10.9%
     - +0.342
     - 1
   * - em-pad-channels: 72 of those in the bank channels, 8 sites
     - 23.0%
     - 10.3%
     - 21.3%
     - 10.9%
     - +0.635
     - 1
   * - em-pad-shared-rail: 164 sharing a VDD rail within 30 um, 8 sites (kept)
     - 21.1%
     - 10.3%
     - 20.0%
     - 10.8%
     - +0.604
     - 0

All wires in the table are Metal1 rails and all vias Via1. With the fix the
worst VDD wire is the same rail segment at x = 1,019 um with 0.093 mA (was
0.148 mA), the worst VDD via moves to the stack at (120.8, 166.3) um with
0.082 mA, and the worst VSS wire stays at (1,942.5, 427.1) um with 0.088 mA.
The kept run's hold slack is +0.057 ns, its IR drop 0.53% and its peak
workload power 61.49 mW. Its global route had one track over in the fifth
iteration's snapshot, at (1,022.4, 1,094.4) um, which the sixth cleared, and
the final table and the incremental routes show none.

Not judged in these runs: DRC, LVS, antennas and the other checks of the
whole sign-off, which are judged on the kept layout by ``make signoff``.
