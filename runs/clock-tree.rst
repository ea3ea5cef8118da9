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
