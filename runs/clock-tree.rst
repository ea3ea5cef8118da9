Clock tree
==========

The core clock ``clk`` enters at the south-west corner and drives 8,283
sinks: the registers and the clock pins ``A_CLK``, ``B_CLK``,
``A_BIST_CLK`` and ``B_BIST_CLK`` of the 14 macros. ``ring_clk`` drives 470
sinks and ``tck`` 152. The tree is built after placement with clusters of
at most 8 sinks, because the Liberty fanout limit of 8 also binds clock
nets. Figures are from the flow's own timing at placement estimates, with
the 5% derates, so a latency range includes the early and late derates.

The first tree was the stock one. It met the insertion limit but not the
skew limit, since the tree builder spends skew on data slack unless its
skew is bounded::

   [INFO CTS-0901]  Latency 1200.3 - 2078.8 ps, skew 878.5 ps, largest slew at a register 103.0 ps
   [INFO RSZ-0046] Found 8250 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1292 hold buffers.

It also repaired timing inside the tree step, before the port budgets had
been moved to the tree's mean arrival, so ports were timed against an ideal
clock.

The tree is now built with a skew bound of 0.15 ns, which the builder holds
to within its own reserve for routing. Trials at placement gave 0.44 ns of
register spread (derates included) with a bound of 0.35 ns and 0.35 ns with
a bound of 0.1 ns, at about the same cell count. After the tree, the flow's
hook (``flow/clock_tree.tcl``) reads the constraints again with the tree
marked as built, so every port budget counts from the mean arrival at the
registers, and only then repairs setup and hold at the slow and fast
corners, with 0.1 ns of hold margin for the macro inputs. The root net of
``clk`` and the nets of the two buffer levels below it get a rule of twice
the least width and spacing on Metal4 and Metal5, and are kept to those
layers. They run from the corner pin up the clock corridor to the first
inverter at (14, 232) um, then to (549, 334) um and (1070, 697) um, below
the middle of the bank rows. ``ring_clk`` and ``tck`` got trees of their
own, so no root buffer had to be added by hand. ``scan_en`` has a buffer
tree from its port buffer.

.. list-table:: Tree after repair, latency range over all sinks with macros
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion (ns)
     - Skew (ns)
     - Limit
   * - ``clk``
     - slow
     - 1.65 to 2.01
     - 0.36
     - 3.0 and 0.6
   * - ``clk``
     - fast
     - 0.74 to 0.97
     - 0.21
     - 3.0 and 0.6
   * - ``ring_clk``
     - slow
     - 1.53 to 1.84
     - 0.23
     -
   * - ``ring_clk``
     - fast
     - 0.74 to 0.96
     - 0.19
     -
   * - ``tck``
     - slow
     - 0.65 to 0.75
     - 0.08
     -
   * - ``tck``
     - fast
     - 0.33 to 0.38
     - 0.04
     -

Without derates the tree of ``clk`` reads 1.78 to 1.93 ns (0.14 ns of
skew), with at most 100 ps of slew at a register pin at the slow corner.
The setup skew that the timer reports between a register and a clock gate
(1.30 ns for ``clk``) is the gates' earlier tap on the tree and is no skew
between sinks.

.. list-table:: Timing after the tree, worst slack in ns
   :header-rows: 1

   * - Check
     - Slow
     - Fast
   * - Setup, ``clk``
     - +0.78
     - +2.49
   * - Setup, port paths to ``clk``
     - +0.62
     - +2.66
   * - Recovery
     - +0.82
     - +4.58
   * - Hold, ``clk``
     - +0.13
     - +0.10
   * - Hold, ``ring_clk``
     - +0.35
     - +0.11
   * - Hold, ``tck``
     - +0.33
     - +0.11
   * - Removal
     - +0.75
     - +0.27

Hold repair added 1,866 buffers in the tree step and 167 at global route
(1,953 in all with the stock tree). At global route the setup slack is
+0.88 ns, against +0.04 ns with the stock tree, and the cell area is
1.030 mm2 (57% with the macros). Repair at global route found 12 nets that
it buffers against coupling, which does not inflate the design, so that
repair stays on.

Not checked here: skew after routing and extraction, which the sign-off
clocks check reads, and the scan and BIST modes, which the flow times
together with the functional mode.

Skew of spc8
------------

At eight lanes the tree of ``clk`` reads 2.153 to 2.706 ns at the slow
corner on the sign-off extraction of run spc8-closure, a skew of 0.553 ns
against 0.6 ns. The skew counts the early derate on the earliest arrival
and the late derate on the latest. The late arrivals alone span 2.379 to
2.706 ns, so 0.227 ns of the skew is the 5% derates on the insertion
itself, and 0.326 ns is the spread between sinks. The builder's own
estimate after the tree was 2.360 to 2.494 ns, a spread of 0.134 ns.

The latest sinks, 2.69 to 2.71 ns, are the gather's beat registers
(``beat_distance``, ``beat_keep`` and ``beat_size``), which the placer put
in the middle of the v channel among the u conversion lanes, about 300 um
north of the gather. They hang below the gather's own clock gates. Their
branch runs through eight levels of the main tree, the gate (0.18 to 0.23
ns) and five levels behind it, and the last two of these are
``sg13g2_buf_2``, at 0.19 to 0.25 ns a stage against 0.13 to 0.17 ns for
the ``sg13g2_buf_16`` stages above. The earliest sinks, 2.38 ns, are
registers without a gate on short branches: the write registers at the
east end of the u rows and the queue's write registers. Of the 9,283 sinks,
248 hang on ``sg13g2_buf_1`` or ``sg13g2_buf_2`` leaves, and 33 of the
latest 200 do, against none of the earliest 200.

A tree of the three strongest buffers alone (``-buf_list`` with
``sg13g2_buf_4``, ``sg13g2_buf_8`` and ``sg13g2_buf_16``) was tried at both
levels on the unchanged floorplan (trials e1 and t5, router's
extraction, slow corner):

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Run spc8-closure / spc-gather
     - Strongest buffers only
   * - ``spc8`` insertion, skew, late spread
     - 2.043 to 2.557 ns, 0.514 ns, 0.299 ns
     - 1.659 to 2.147 ns, 0.489 ns, 0.314 ns
   * - ``spc8`` sign-off setup and hold, slow and fast
     - +0.482 ns, +0.054 ns
     - +0.344 ns, +0.039 ns
   * - ``spc`` insertion, skew
     - 1.512 to 1.891 ns, 0.379 ns
     - 1.649 to 2.014 ns, 0.365 ns
   * - ``spc`` routed utilization
     - 51.9%
     - 52.2%

The stronger tree lowered the insertion of ``spc8`` by 0.41 ns, and with it
the derates' share, but the spread between sinks did not narrow, since it
comes from where the gated registers stand and not from the tree's branch
points, sizes or trunk taps. It cost ``spc8`` 0.14 ns of setup slack, and
``spc`` routed over its 52% bar. The shared tree settings therefore stay as
they are, and the skew of ``spc8`` stays at 0.553 ns, 0.047 ns inside the
limit. Keeping the gather's registers out of the channel would shorten
their branches, but the keep-out tried for review case R3 moved the
channel's logic into the gaps (run record Bank strip overflow after the
gather change).

Release 1.2 fenced the conversion lanes below the south v row and spread
``spc8``'s sg13g2_buf_4 tree buffers along their rails (run records Bank
strip overflow after the gather change and Release 1.2). On the sign-off
extraction of run release-1.2-spc8 the tree of ``clk`` reads 2.112 to
2.595 ns at the slow corner, a skew of 0.482 ns with a late spread of
0.260 ns, and 0.881 to 1.119 ns (0.237 ns) at the fast corner. ``spc``
reads 1.787 to 2.232 ns, 0.446 ns, in run release-1.2-spc. The latest
sinks of the new layout were not read again. The shared tree settings are
unchanged.
