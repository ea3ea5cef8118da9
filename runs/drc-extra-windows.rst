Extra DRC rules in windows
==========================

The sign-off command runs the kit's extra DRC rules in six decks, flat and
on one thread each. On the frozen layout (commit b29352f) decks 0, 1, 2, 3
and 5 report no marker, but deck 4, the latch-up rules LU.c and LU.c1, did
not finish: the run stopped on the 180-minute time-out, and a run with
patience 3 was still in that deck after 260 minutes.

The cause was found in a copy of deck 4 with a time stamp after each derived
layer, run on the command's own input file. The kit's standard cells carry
their substrate and well ties as Activ strips along both rails, and fill
cells join them, so each row's tie merges into one polygon as long as the
core is wide (2.5 mm), with a tooth at every fill cell. A derived layer that
selects the N+ Activ touching those ties (``NAct.ext_interacting``) had not
finished after 17 minutes on the whole die, while its NWell twin took 21
seconds. The same step took 2.6 minutes on a window 357 um wide, and the
whole of deck 4 took 5.4 minutes there, with no marker. A run of deck 4 in
KLayout's deep mode on 4 threads was stopped after 85 minutes without a
result.

.. code-block:: text

   2026-12-25 11:20:44 +0000 Abut_PWell_Tie done 2431144K
   2026-12-25 11:21:05 +0000 Abut_NWell_Tie_PAct done 2431272K
   (no further line after 17 minutes: Abut_PWell_Tie_NAct on the whole die)

``make drc-extra-windows`` (``scripts/drc_extra_windows.py``) therefore
stands in for deck 4. It cuts the final GDS into ten vertical strips of
256.6 um, writes each with a margin of 50 um on both sides, and runs the
kit's extra rule deck (``sg13g2_maximal.drc``, all its rules, recommended
ones included) on each window, flat and on one thread, eight at a time. A
window keeps only the markers whose centre lies in its own strip, so the
cut edges, which break many rules, are never judged, and every point of the
die is judged once with at least 50 um of its surroundings. The rules'
longest reach on this block is 30 um (LU.a 20 um, metal slits 30 um).
Markers that lie wholly inside a memory macro are listed apart and not
judged, as the sign-off command treats the kit's macros as black boxes.

On the layout of commit b29352f the ten windows took 20 to 27 minutes each,
51 minutes in all at eight at a time, and no marker lies in any window's
own strip, inside the memory macros or outside them. The 2,675 to 6,107
markers of each window all lie in its margins, where the cut breaks rules
such as NW.c, Gat.e and M1.d.

.. code-block:: text

   window 0: 1290 s
   window 4: 1607 s
   window 9: 1176 s
   drc extra windows: 0 markers outside the memory macros in 10 windows

The stand-in was seen to fail on the same GDS with an abutted substrate tie
drawn in the west macro channel (Activ 11 um long, pSD over its first 10 um,
one contact in the N+ end), which breaks LU.c1 and a few other rules:

.. code-block:: text

   FAIL Cnt.h: 1 markers, first at (32.50, 1300.25) um
   FAIL LU.c1: 1 markers, first at (24.16, 1300.25) um
   FAIL M1.c: 1 markers, first at (32.50, 1300.25) um
   FAIL M1.c1: 1 markers, first at (32.50, 1300.25) um
   drc extra windows: 4 markers outside the memory macros in 10 windows

The four markers are exactly those of the drawn tie, LU.c1 on its P+ part
and three contact rules on its one contact (no Metal1 over it). The first
run of the script also failed, because the deck wrote its report relative
to the window's folder, and every window was reported as having written
none. Paths are now absolute.

Since commit e5480cf a window also fails when the deck's output holds an
error or lacks its closing line, because klayout can stop on a deck error
and still exit 0. ``make drc-extra-windows`` with that script gave the same
result, 0 markers, with windows of 19 to 28 minutes.

The item stays open in ``signoff/pending`` with a reason that starts with
'tool:', since the command's own deck 4 never finished on this die. A
second run of ``make drc-extra`` with patience 3 had spent 280 minutes in
deck 4, after decks 0 to 3 and 5 and the main deck had again reported no
marker, when this record was written.

Not checked: the windows' result against the command's own deck 4 on the
whole die, which never finished. Decks 0 to 3 and 5 of the command and the
windows overlap, so those rules are judged twice.

Later the cause was found in the layout's fill cells, and with the widest
fill first the command's own extra rules finish with no marker. The
windowed script was then removed (run record Fill cells and the latch-up
rules).
