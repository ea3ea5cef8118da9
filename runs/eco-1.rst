ECO 1: port buffers and setup margin
====================================

Engineering change 1 works on the routed databases of release 1.2 (commit
fde8cc0) of both levels and makes release 1.3. The RTL, the constraints and
the layout scripts and settings through detailed routing are those of release
1.2, so ``make`` rebuilds each level's release database first. The change is
the script ``eco/eco1.tcl`` with its settings in ``eco/eco1.mk``, and each
level has its own sign-off configuration for it, ``signoff/spc-eco1.toml``
and ``signoff/spc8-eco1.toml``.

Causes
------

Ports. The flow puts an sg13g2_buf_1 on every port during global placement,
and the placer and the later repairs then place, size and rebuild those cells
with the logic behind them. Nothing held them to their pins, so the block's
own wire behind many pins ran for hundreds of microns, some ports met an
inverter, and most outputs were driven by cells whose transition at the
hand-off model's largest load was far over the data paths' 1.0 ns limit. ``spc8``'s
``res_data[135]`` was the worst case found at release 1.2.

Setup margin. At release 1.2, ``spc`` gave all setup slack beyond 0.3 ns at
global routing back to area and power. Detailed routing and extraction took
another 0.11 ns, so the worst path, from a v bank's read capture register to
the gather's ``beat_distance``, kept +0.188 ns.

Plan
----

The change's targets were set from this plan before the first sign-off run
of either configuration, after the script's trials at ``spc`` in a scratch
results folder (runs eco1-trial-manhattan-spc and eco1-trial-spc), and stand
as goals in both:

=====================  ==========  =========================================
Figure                 Bound       Reason
=====================  ==========  =========================================
cells_added            400         one buffer per signal port (291 at spc),
                                   and about 100 for setup and hold
cells_removed          0           nothing is taken out
cells_resized          320         output buffers kept beside their pins and
                                   the cells of the few paths under the margin
cells_moved            200         only port buffers that grow move
nets_rerouted          3,000       the nets of the changed cells and the
                                   neighbours that the router moves for them
setup_slack_ns         0.375       spc (5% of the period); 0.443 at spc8,
                                   release 1.2's figure
hold_slack_ns          0.0397      spc; 0.0313 at spc8, release 1.2's figures
=====================  ==========  =========================================

Placement is not kept in the ``[frozen]`` table: an output buffer that
already stands beside its pin but is sized up has to move where its neighbours
leave room. Ports, pins, pin order, outline, clock tree and logic are kept.

The script
----------

``eco/eco1.tcl`` runs in the router on the level's ``6_final.odb`` of release
1.2, with the sign-off command's slow and fast extraction of that layout read
for each corner (``make signoff-start`` runs the command's slack check on the
level's own configuration for it). The router estimates the nets that the
change touches and keeps the extraction on all others. Its steps:

#. Remove the fill cells and open an incremental global route.
#. For each signal port, keep the buffer that stands alone on the port's net
   within 50 um of the pin. Otherwise insert one at the pin, between the pin
   and the cells that were there: sg13g2_buf_2 for an input, sg13g2_buf_4 for
   an output.
#. Size each output buffer, the kept ones too, to the smallest buffer whose
   transition at the slow corner stays within 0.9 ns at the hand-off model's
   largest load (300 fF, 600 fF on ``tdo`` and ``scan_out[0]``).
#. Put every new or resized port buffer at its pin and legalize with every
   other cell locked. The legalizer then takes the nearest free sites, largest
   cells first.
#. Repair slew and capacitance behind the port buffers, then setup to a margin
   of 0.42 ns at ``spc`` and 0.46 ns at ``spc8`` by sizing, buffering and pin
   swaps only, without the repair's last steps, which may change the clock
   tree. Then hold, only at ends under 0.045 ns.
#. Legalize again with the unchanged cells locked, close the incremental
   global route, route in detail, fill and write ``6_1_fill.odb`` of the
   results folder ``eco1``. The flow's own final report and GDS merge then
   write ``6_final`` there.

A port measures its distance from the centre of its pin to the centre of the
buffer's pin, in a straight line. On a trial at ``spc`` with the distance
taken along x and y, three result outputs came out at 52.1, 52.6 and 57.7 um:
the 145 result pins stand 1.44 um apart along 207 um of the east edge, and
their buffers fill the free sites of the rows behind them.

Results
-------

Both change configurations gave SIGNOFF PASS with their goals and frozen
tables, and every project check passed, the port check among them (runs
release-1.3-spc and release-1.3-spc8, report lines in run record Release
1.3). Before is release 1.2 (runs release-1.2-spc and release-1.2-spc8, and
for the ports the port check on their layouts with the slack check's
extraction); after is the change.

.. list-table::
   :header-rows: 1
   :widths: 34 17 17 17 17

   * - Figure
     - ``spc`` before
     - ``spc`` after
     - ``spc8`` before
     - ``spc8`` after
   * - Worst setup, func and bist, slow corner
     - +0.188 ns
     - +0.424 ns
     - +0.443 ns
     - +0.575 ns
   * - Worst hold, fast corner; slow corner
     - +0.040; +0.126 ns
     - +0.053; +0.126 ns
     - +0.031; +0.056 ns
     - +0.052; +0.056 ns
   * - Signal ports with their cell over 50 um from the pin
     - 189 of 291
     - 0
     - 183 of 291
     - 0
   * - Farthest port cell, input and output; median of all
     - 1,473 and 706 um; 115 um
     - 45.2 and 40.3 um; 17.7 um
     - 1,221 and 1,135 um; 129 um
     - 46.9 and 42.9 um; 17.2 um
   * - Ports whose cell is not a buffer by the library
     - 10
     - 0
     - 8
     - 0
   * - Block's own net at a pin, largest input and output; median
     - 220.0 and 89.8 fF; 17.5 fF
     - 10.9 and 11.1 fF; 5.5 fF
     - 255.6 and 156.4 fF; 25.5 fF
     - 20.1 and 11.3 fF; 5.8 fF
   * - Output transition at the model's largest load, worst; median
     - 3.599 ns (``tdo``); 1.569 ns
     - 0.420 ns; 0.404 ns
     - 3.109 ns (``scan_out[0]``); 1.557 ns
     - 0.419 ns; 0.404 ns
   * - Outputs over 1.0 ns there
     - 152 of 156
     - 0
     - 146 of 156
     - 0
   * - Cells added, resized, moved, removed
     -
     - 190, 139, 99, 0
     -
     - 183, 107, 97, 0
   * - Nets rerouted
     -
     - 673
     -
     - 753
   * - Routed utilization
     - 51.80%
     - 51.87%
     - 51.38%
     - 51.43%
   * - Skew of ``clk``, slow and fast
     - 0.446, 0.199 ns
     - 0.446, 0.199 ns
     - 0.482, 0.237 ns
     - 0.482, 0.237 ns
   * - IR drop at 1.25 times peak power, VDD and VSS
     - 0.675%, 0.619%
     - 0.732%, 0.665%
     - 0.872%, 0.847%
     - 0.873%, 0.848%
   * - Supply EM, worst wire VDD and VSS; worst via
     - 17.8%, 20.1%; 10.6%
     - 21.8%, 24.4%; 11.5%
     - 20.8%, 20.2%; 11.5%
     - 20.8%, 20.7%; 11.5%
   * - Peak workload power
     - 62.74 mW
     - 62.97 mW
     - 84.86 mW
     - 85.13 mW

Every goal of the plan holds. At ``spc`` the setup repair sized 54 cells and
added one hold buffer. Five endpoints of ``spc`` had been under 0.375 ns in
func and bist: the worst, ``beat_distance[50]``, and four conversion
products fed by ``beat_distance``. On the worst path the v bank's read
capture register drove the gather through a pair of sg13g2_inv_1 that area
recovery had left on 84 and 83 fF of wire, 1.06 ns between them. The
change's own timing read +0.42 and +0.46 ns before routing, and the
sign-off command +0.424 and +0.575 ns after. At ``spc8`` the margin of
0.46 ns took in the worst paths as well, which rose from +0.443 ns.

The clock tree is unchanged, so skew and insertion are those of release
1.2. The IR drop of ``spc`` now peaks at the new input buffer of
``cand_data[16]`` at the core's west edge (11.1, 166.6 um), and the worst
Metal1 segments of both rails stand beside the new candidate input buffers
there, which raised them by 4 points; all stay under their limits.

Hold fell nowhere in a figure of the sign-off command beyond 0.1 ps: the
slow-corner hold of ``spc`` moved from +0.1261 to +0.1260 ns on the same
end, a v bank's ``A_DIN[31]``. By interface (below), the output hold of the
results (``res_data[40]`` at ``spc``, 0.155 to 0.146 ns; ``res_data[78]`` at
``spc8``, 0.136 to 0.125 ns) and of ``cand_ready`` at ``spc8`` (0.229 to
0.218 ns) fell, because buffers sized for 300 fF drive the pins faster.

Interfaces
----------

``make interface-slack`` times the worst setup at the slow corner (func and
bist, and shift for the scan ports) and the worst hold at the fast corner
over all modes, from and to each group of ports, on both layouts with the
sign-off command's extractions. Every budget keeps passing. The inputs lost
up to 0.37 ns of setup to the new buffers and the longer nets behind them.

.. list-table::
   :header-rows: 1
   :widths: 22 8 17 17 17 17

   * - Interface
     - Side
     - ``spc`` setup
     - ``spc`` hold
     - ``spc8`` setup
     - ``spc8`` hold
   * - Candidates
     - in
     - 3.108 to 2.934
     - 0.074 to 0.117
     - 3.013 to 2.858
     - 0.059 to 0.132
   * - Candidates
     - out
     - 2.020 to 1.922
     - 0.370 to 0.396
     - 2.572 to 2.583
     - 0.229 to 0.218
   * - u clusters
     - in
     - 1.910 to 1.605
     - 0.064 to 0.140
     - 1.875 to 1.556
     - 0.058 to 0.110
   * - v clusters
     - in
     - 1.193 to 0.984
     - 0.055 to 0.128
     - 1.768 to 1.510
     - 0.033 to 0.110
   * - Results
     - out
     - 2.204 to 2.005
     - 0.155 to 0.146
     - 1.703 to 1.529
     - 0.136 to 0.125
   * - Register ring
     - in
     - 21.326 to 21.148
     - 0.075 to 0.152
     - 20.958 to 20.829
     - 0.104 to 0.157
   * - Register ring
     - out
     - 21.654 to 21.486
     - 0.560 to 0.602
     - 21.860 to 21.630
     - 0.551 to 0.606
   * - TAP
     - in
     - 47.855 to 47.855
     - 0.287 to 0.287
     - 47.251 to 47.251
     - 0.326 to 0.390
   * - TAP
     - out
     - 48.659 to 48.414
     - 0.290 to 0.365
     - 48.785 to 48.536
     - 0.274 to 0.354
   * - Scan (shift)
     - in
     - 21.226 to 20.960
     - 0.070 to 0.149
     - 21.798 to 21.431
     - 0.222 to 0.318
   * - Scan (shift)
     - out
     - 21.957 to 21.895
     - 0.235 to 0.240
     - 22.592 to 22.373
     - 0.192 to 0.219

Ports
-----

The port check's table for each level stands in the integration notes,
section Port buffers. Of the 291 signal ports of either level, ``spc`` kept
102 buffers that already stood alone within reach (17 inputs, and 85 outputs
that were all sized up to sg13g2_buf_4 and moved toward their pins), and
``spc8`` kept 108 (15 and 93). The other ports got new buffers. At ``spc8`` the input
``cand_data[3]`` is met by the hold delay cell ``hold24310``
(sg13g2_dlygate4sd2_1), which the library marks as a buffer and which stood
alone on the port's net 33 um from the pin, so it was kept. No port needed a
site beyond 50 um for a macro or a keep-out. The clock pins drive the roots
of their trees: ``clk`` 152.9 um from its pin at both levels, ``ring_clk``
34.2 and 16.9 um, ``tck`` 58.2 and 35.4 um at ``spc`` and ``spc8``.

The ports of release 1.2, as ``make release-ports`` reads them with the port
check on each level's release layout and the extraction that the change
starts from:

.. include:: eco-1-ports-spc.rst

.. include:: eco-1-ports-spc8.rst

Not run
-------

- The levels' own configurations were not signed off again on the release
  layouts; only their slack check ran, for the extraction that the change
  reads.
- ``make mutant-proofs`` and ``make model``: the RTL is unchanged.
- The stricter antenna deck of the flow notes; the sign-off command's
  antenna check and the router's passed.
- The change's timing before routing rests on the sign-off extraction of
  untouched nets and the router's estimate of touched ones. Only the sign-off
  command timed the routed result.
