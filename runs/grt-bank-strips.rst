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

On the current netlist the final floorplan leaves one track, on Metal3 in
one gcell of the v channel at (964.8, 986.4) um, under the TopMetal1 strap
nearest the middle column's west mouth. The same gcell is the only one
left at a stress of +0.05, so it is a local hole in that gcell's capacity
(19 tracks), not a shortage in the channel, and the router reports free
tracks there. R3 is therefore not closed by this run. The layout's
placement is in ``build/flow/place.png``.

Not checked: detailed routing of the strips, and other placement draws.
With the trial netlist the last change (keeping logic cones at placement)
moved one track into the south region below the west gap, which shows
that results within a few tracks are noise.
