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

Ports. The flow put a buffer on every port before global placement and then
let the placer move it with the logic behind it. Nothing held it to its pin,
so the block's own wire behind many pins ran for hundreds of microns, and most
outputs were driven by an sg13g2_buf_1 whose transition at the hand-off
model's largest load was far over the data paths' 1.0 ns limit. ``spc8``'s
``res_data[135]`` was the worst case found at release 1.2.

Setup margin. At release 1.2, ``spc`` gave all setup slack beyond 0.3 ns at
global routing back to area and power. Detailed routing and extraction took
another 0.11 ns, so the worst path, from a v bank's read capture register to
the gather's ``beat_distance``, kept +0.188 ns.

Plan
----

The change's targets were set from this plan before the first run of either
configuration, and stand as goals in both:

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
