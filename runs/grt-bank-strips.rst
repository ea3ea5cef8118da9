Global route of the bank strips
===============================

The twelve banks stand in four rows of three, each pair of facing rows
around a 160 um channel (Design review, R3). The macros block Metal1 to
Metal3 and leave no whole Metal4 track across them, so wires cross a bank
row only in the gaps between columns or beside the rows, and Metal5 alone
runs over them. The bank strip is the band from the bottom of the south v
row to the north edge, gaps and passages included. Overflow is counted in
tracks by the router's final congestion report.

On the original floorplan the LANES = 4 netlist of commit 276150b routed
with 3 tracks over once placement repair was in: 2 in the u channel and 1
at the corner of the west gap and the v channel. The re-pipelined trial
netlist (52,316 cells, since withdrawn) showed the causes far more
clearly, with 1,638 tracks: 736 in the gaps, 648 beside the rows and 242
in the rows and channels::

   Vertical capacity:22 usage:28 congestion:6 (2440.8, 835.2) ... (2440.8, 972.0)
   Vertical capacity:15 usage:16 congestion:1 (0.0, 842.4) ... (0.0, 972.0)
   Horizontal capacity:17 usage:17 congestion:1 (864.0, 979.2)

Five causes were found in the reports, the guides and the placement, and
each was fixed in the floorplan scripts:

- Pin edges and gcells. The router's gcells are 7.2 um from the die's
  origin. The pin edges of the north u row, the north v row and the south v
  row lay 6.66, 2.88 and 4.49 um inside their gcells, so the gcell holding
  the pins kept 0.5 to 4.3 um of free height. Each pin edge now lies
  0.3 um inside a gcell on the channel side.
- Closed channel ends. With the outer columns flush to the core, the only
  way south from a channel's end was the 10 um die margin, which took 16
  to 28 nets beside the south v row. A 30 um passage now opens at each
  side, kept free of cells. Its rows are removed, because rows there made
  the grid add short straps whose vias failed and left 538 rails with no
  via up to their straps.
- Rail stacks. The Metal1 to TopMetal1 stacks, four vias wide, take
  tracks on Metal2 to Metal5 under every strap, also where a channel's
  traffic gathers at its mouth. Two-wide stacks give the router 18,000
  more tracks, and on the final floorplan the stress route at +0.10 falls
  from 13 to 6 tracks.
- Bank logic in the wrong channel. The placer does not see the rows as
  walls, and it put v bank registers in the u channel (``wr_data_q`` of v
  region 0 at y = 1455 um, its macro's pins facing the v channel at
  1144 um). Of 653 nets crossing the north v row, 267 ran between cells of
  one bank. Each bank's cells are now fenced 40 um deep in front of its
  pin edge, and the middle of each channel stays open to other logic. One
  fence over each whole channel shut all other logic out of the channels
  and overflowed by 41,443 tracks.
- Uneven gaps. With two 130 um gaps, 278 nets crossed the south v row in
  the west gap and 179 in the east one. The west gap is now 150 um and
  the east one 111 um.

The stress columns route the final database again with every layer
adjustment raised by 0.05 or 0.10, as a measure of margin.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Floorplan
     - Overflow
     - In the bank strip
     - Stress +0.05
     - Stress +0.10
   * - trial
     - original
     - 1,638
     - 1,626
     - 4,153
     - 6,765
   * - trial
     - gcells, west passage, two-wide stacks
     - 134
     - 126
     -
     -
   * - trial
     - and east passage
     - 16
     - 16
     -
     -
   * - trial
     - and bank fences
     - 7
     - 3
     - 4
     - 134
   * - trial
     - and a 150 um west gap
     - 0
     - 0
     - 2
     - 35
   * - 276150b
     - original, with placement repair
     - 3
     - 3
     - 2
     - 68
   * - 276150b
     - final
     - 1
     - 1
     - 1
     - 6
   * - 276150b
     - final, with the planned clock tree
     - 0
     - 0
     - 1
     - 10

On the current netlist the final floorplan leaves one track, on Metal3 in
one gcell of the v channel at (964.8, 986.4) um, under the TopMetal1 strap
nearest the middle column's west mouth. The same gcell is the only one
left at a stress of +0.05, so it is a local hole in that gcell's capacity
(19 tracks), not a shortage in the channel, and the router reports free
tracks there. R3 is therefore not closed by this run. The layout's
placement is in ``build/flow/place.png``.

With the trial netlist the last change (keeping logic cones at placement)
moved one track into the south region below the west gap, which shows
that results within a few tracks are noise.

The last track
--------------

The gcell at (964.8, 986.4) um lies in the v channel of the middle column,
72 um east of its west mouth, one row above the pin edge of v region 3. No
cell stands in it. The VDD strap on TopMetal1 above it (967.5 to 977.5 um)
takes every VDD rail up through a stack, one every 7.56 um, whose metal5
pad (1.46 x 0.62 um) takes three Metal5 tracks and whose metal3 pads take
two Metal3 tracks. The router counts a horizontal edge from one gcell
centre to the next, and the stacks at x = 972.5 um fall in the edge from
968.4 to 975.6 um. Raising every adjustment until most gcells of the
channel overflow shows the capacity of each edge: 9.6 tracks on that edge
against 10.7 to 11.0 on its neighbours, and the same dip under each VDD and
VSS strap of the channel (gcells from 979.2, 1087.2, 1101.6, 1209.6 and
1224.0 um). The 20 nets on the
edge are six of v region 3's own nets, five gather nets from cells in the
channel to the gather below the v row, and seven buffered nets that cross
all v channels. The guides show 296 horizontal nets across the channel at
its mouth and 322 to 348 further east, so the demand has no peak there.

These changes were tried on the database after the tree, or through the
whole flow, with the stress columns above as the measure:

.. list-table::
   :header-rows: 1

   * - Change
     - Overflow
     - Stress +0.05
     - Stress +0.10
   * - none (stock tree)
     - 1
     - 4
     - 13
   * - rail topvia1 removed under the two straps of the channel
     - 0
     -
     -
   * - metal5 tracks half a pitch off the rails (two tracks a pad)
     - 1
     - 5
     - 17
   * - straps moved by -1.0 or +1.8 um
     - 0
     - 2 or 3
     - 18 or 17
   * - straps moved by -0.5, +0.5, +1.0 or +1.3 um
     - 1 or 2
     -
     -
   * - strap pairs 23.2 um apart, centred on the taps
     - 1
     - 2
     - 22
   * - bank fences 32, 44 or 48 um deep
     - 131, 2 or 0
     - 538, 27 or 5
     - 1214, 215 or 58
   * - none (planned tree)
     - 0
     - 1
     - 10
   * - west gap 140, 155, 160 or 170 um (planned tree)
     - 0, 1, 0 or 1
     - 2, 2, 1 or 2
     - 12, 12, 2 or 7
   * - no other logic in the first 60 um of each channel
     - 8
     - 263
     - 1642

Removing the rail vias under the strap clears the edge, but the rails there
then hang on the straps 122.5 um away, and the grid's drop was not
analysed for it. Every other change moves the track from gcell to gcell or
trades it for more tracks under stress, and none changes the capacity of
the edge: wherever a strap stands, its stacks take one edge per gcell row.
The track is therefore the router's last choice in a channel that runs at
85 to 88% of its capacity near the pin edge, and no floorplan or grid
change was kept. With the planned clock tree the same floorplan routes
with no overflow (tightest area 88%), and detailed routing closes the
strips without violations (run record Detailed routing).

Not checked: other placement draws, and the grid's drop with fewer rail
vias.

Final overflow of the frozen outline
------------------------------------

The router writes a congestion snapshot every five iterations of its
congestion loop, and a final report only when overflow is left at the end.
The frozen layout's figure of one track (run freeze-2566-gap225) came from
the snapshot at the fifth iteration, one Metal3 edge of the v channel at
(1,029.6, 1,101.6) um with a capacity of 20 and a usage of 21. The sixth
iteration clears it, and the final congestion table reads no overflow on any
layer::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal3          519486        158575           30.53%             0 /  0 /  0
   Total          2662044        535107           20.10%             0 /  0 /  0

The incremental routes after repair and antenna repair wrote no congestion
report either. Every kept run that ends with overflow (the experiments of the
last-track table, and the 150 um west gap of the frozen outline with 12
tracks) shows it in its final table and in those reports. The frozen layout
therefore meets R3 at 6 and at 8 threads.

Runs before the freeze were read the same way, and their folders were not
kept, so their overflow of one track may also have been a snapshot. The
capacity measurements of the last-track section do not depend on it.

