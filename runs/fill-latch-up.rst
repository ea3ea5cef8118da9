Fill cells and the latch-up rules
=================================

The sign-off command's deck of the kit's latch-up rules LU.c and LU.c1 had
never finished on this die: it stopped on the 180-minute time-out, and with
patience 3 it was still running after 260 and 280 minutes. The item was
listed as a fault of the command, and a windowed run of the kit's extra
rule deck stood in (run record Extra DRC rules in windows).

The cause lay in the layout. The flow filled the rows with
``sg13g2_fill_2`` and ``sg13g2_fill_1`` only, 563,290 and 14,451 of them.
Each of the kit's fill cells carries an N+ Activ block (0.56 x 0.88 um)
against the P+ substrate tie under its VSS rail. The deck merges each
row's abutted ties into one polygon as long as the row, and with a fill
cell every 0.96 um that polygon had a notch there too. The deck's step that
selects the N+ Activ touching those ties (``Abut_PWell_Tie_NAct``) compares
every such block with the whole row's polygon, so its time grows with both
counts.

The flow now fills with ``sg13g2_fill_8`` first, then the narrower cells.
The layout is otherwise unchanged: the flow's DEF equals the earlier one
line for line but for the fill cells, so timing, routing, the grid and the
netlists are those of commit b29352f.

.. list-table::
   :header-rows: 1

   * - Figure
     - Narrow fill only
     - Widest fill first
   * - Fill cells
     - 577,741
     - 171,068 (131,545 ``sg13g2_fill_8``)
   * - Instances in the DEF
     - 636,039
     - 229,366
   * - GDS
     - 112 MB
     - 85 MB
   * - ``Abut_PWell_Tie_NAct`` alone, flat, one thread
     - not done after 17 minutes
     - 15.6 minutes
   * - The command's latch-up deck (deck 4)
     - not done after 280 minutes
     - 26 minutes (trial), 23 minutes (whole run)
   * - The command's extra rules, all decks
     - not done
     - 38 minutes, no marker (trial)

The trial was a run of the command's DRC alone on the new layout, built in
a second checkout of the same commits:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2286 s
           note: nothing fails under the pending row spc_drc_extra:drc in signoff 1.6d: remove the row if its fault is mended

The pending row was removed, the extra rules were put back into the whole
sign-off run, and the windowed stand-in was taken out of ``make signoff``.
The row had been wrong to blame the command, since the time came from the
layout's fill.

The whole sign-off run on the layout of commit 7ef7580, with the
configuration of commit 9887351, then gave SIGNOFF PASS with the extra
rules in, 29 checks in 37 minutes at eight threads, which the DRC check
set (2,211 s, its decks four at a time). Its
recorded figures in ``runs/signoff.csv`` are unchanged:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2211 s
   SIGNOFF PASS spc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks gave the same figures as before, but for supply
EM, whose worst VSS wire moved from 21.7% to 21.8% of the DC limit and
worst VDD via from 12.7% to 12.6%, because the fill cells' rails split the
Metal1 rails into other segments.

``make signoff`` was then repeated from a clean checkout of commit b032c0c
at eight threads, from synthesis to the hand-off views, in 46 minutes. It
gave SIGNOFF PASS with all 123 figures of the earlier run unchanged but a
simulation time, and every project check passed. The lock comparison was
not applicable there, since the checkout did not stand beside the locked
limits, and it passed in the project's own folder.
