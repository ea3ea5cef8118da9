Dacite-SPC physical plan
========================

The block is a rectangle 1.4 times as wide as it is tall, with the twelve
cluster banks in the northern half, the candidate queue in the south-west
and the logic in the southern half. The clock enters at the south-west
corner. The outline is 2,566.2 x 1,833 um, derived at RTL freeze from the
routed cell area of the first full pass at 52% utilization and 1.4:1.

.. figure:: layout_spc.png
   :width: 640

   Routed layout of ``spc`` (four lanes), run release-1.5-spc on the
   layout of engineering change 1, commit 5f2109d: the banks in four rows at
   the north, the queue in the south-west, TopMetal1 straps upright.

Sizes
-----

.. list-table::
   :header-rows: 1
   :widths: 46 20 30

   * - Item
     - Figure
     - Source
   * - One SRAM macro
     - 702.83 x 136.97 um
     - Macro LEF
   * - 14 macros
     - 1.348 mm2
     - 14 x 96,267 um2
   * - Cells at synthesis, ``LANES`` = 4
     - 0.779 mm2
     - Synthesis, commit 276150b
   * - Cells placed, with scan and placement repair
     - 0.961 mm2
     - Run grt-lanes4-final
   * - Cells routed, first full pass (2,450 x 1,750 um)
     - 1.030 mm2
     - Run route-lanes4
   * - Core at 52%, from the routed area
     - 4.573 mm2
     - (1.030 + 1.348) / 0.52
   * - Die and core at RTL freeze
     - 2,566.2 x 1,833 um, core 2,545.92 x 1,810.62 um (4.610 mm2)
     - Run record Outline at RTL freeze
   * - Cells routed in the frozen outline
     - 1.032 mm2, 51.6%
     - Run freeze-2566-gap225
   * - Cells routed, release 1.0
     - 1.040 mm2, 51.8%
     - Run release-1.0
   * - Cells routed, release 1.0.1, with the reset trees
     - 1.049 mm2, 52.0%
     - Run release-1.0.1
   * - Cells routed with the gather's read limit and the data slew target
     - 1.045 mm2, 51.9%
     - Run spc-gather
   * - Cells routed with the conversion fence and area recovery
     - 1.040 mm2, 51.8%
     - Run release-1.2-spc
   * - Cells after engineering change 1 (port buffers, setup repair)
     - 1.043 mm2, 51.9%
     - Run release-1.3-spc
   * - Cells after engineering change 1, repaired RTL, port buffers placed
       at their pins by the flow
     - 1.045 mm2, 51.9%
     - Run release-1.4-spc
   * - Cells after engineering change 1, stale-tag repair, ``scan_en``
       bound into chain 7, shared memory ties
     - 1.039 mm2, 51.8%
     - Run release-1.5-spc

Scan, tie cells, port buffers and placement repair add about 23% to the
synthesized cell area, and the clock tree, hold padding and repair add
another 6% by global route, and routing adds about 1% more. The repair's
share moves by up to 0.3% of the core from one placement to the next, and
``spc`` routed at 52.06% once the conversion lanes were fenced. After
global routing ``spc`` therefore gives the setup slack beyond 0.3 ns back to
area and power (``RECOVER_SETUP_MARGIN`` in ``flow/spc.mk``), which took
0.26% of the core off. ``spc8`` routes nearer the 51% floor and recovers
nothing. The repair also gives every constant pin of the memories a tie
cell of its own, 2,296 pins and 0.36% of the core, so at ``spc`` up to
eight neighbouring pins of one value share one tie (``MACRO_TIE_PINS`` and
``MACRO_TIE_SPAN`` in ``flow/spc.mk``), which took 0.26% off at release
1.5. ``spc8`` keeps one tie per pin, since sharing would take it under its
floor.

Macros
------

The banks stand in four rows of three, unrotated so that their Metal4
supply pins stay upright under the Metal5 straps. The u banks take the two
northern rows and the v banks the two below. In each layer the northern row
is placed R0 with its pins facing south, and the row below is mirrored (MX)
with its pins facing north, so the two pin edges face one shared channel of
160 um. Even regions stand in the northern row and odd regions face them,
so regions a and a + 1 share a channel, as the gather reads them. Each pin
edge lies 0.3 um inside a global-routing cell on the channel side, so the
cell that holds the pins keeps its tracks.

Each bank's write registers, read capture registers, hold padding and BIST
comparators are fenced 40 um deep in front of its pin edge, and the middle
of each channel stays open to other logic. The macros block Metal1 to
Metal3 and leave no whole Metal4 track across them, so wires cross a bank
row only in the two column gaps or in the 30 um passages at the sides. The
west gap is 225 um and the east gap 152 um, in proportion to the nets that
cross them: the west gap carries the u cluster bus and most read buses to
the gather. The placer is kept out of the gaps and passages.

The conversion lanes are fenced in one region under the middle column's
south v row, 420 um wide from the column's west edge and as deep as their
synthesized cells need at 40% (465 um at both levels). That is where the
gather's southern part hands them the clusters, west of the pair lanes. The
placer does not see a bank row as a wall, and without the fence it put u
conversion lanes in the v channel, whose heights then ran round the south v
row through the channel's mouths (run record Bank strip overflow after the
gather change).

The two queue macros stand side by side in the south-west, mirrored with
their pins facing north into the logic, east of a 24 um corridor kept for
the clock root.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 20 60

   * - Edge
     - Ports
   * - West
     - ``cand_*``, between the queue and the banks
   * - North
     - ``clus_u_*`` over the west gap, ``clus_v_*`` over the east gap
   * - East
     - ``res_*``, below the banks
   * - South
     - ``clk`` at the west end, then the ring, TAP, reset and test ports
       east of the queue

Global placement puts a buffer on every port, and the placer pulls it
toward the logic behind it. Before the resize step, ``flow/port_places.tcl``
moves every buffer that stands alone on a signal port's net back to its pin,
and detailed placement finds it the nearest free site. Engineering change 1
then keeps these buffers and adds one only where a port has none within
50 um.

Power grid
----------

Metal1 rails run along the rows. Metal5 straps (1.2 um, pitch 30.24 um)
run across, between the rails, and a macro grid of Metal5 straps crosses
each SRAM's upright Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``).
A VDD and VSS pair of core straps takes about half of the Metal5 tracks of
a gcell row, so the pairs keep out of every gcell row that holds a bank's
pin edge, where a channel's wires turn into the column gaps. Their offset
is the one nearest to 16.41 um that does so: 16.41 um at ``spc`` and
10.2 um at ``spc8``.
TopMetal1 straps run upright in VDD and VSS pairs (10 um wide, 5 um apart,
at a pitch of a twentieth of the width, 128.31 um), which keeps the 5 um spacing that the kit's TopMetal2 rule
asks of wide lines side by side. Via stacks from the rails to TopMetal1 are
two vias wide, to leave Metal2 to Metal4 tracks free under the straps.
Nothing is drawn on TopMetal2. Each rail has five TopMetal1 taps on the
horizontal centre line at 0.1, 0.3, 0.5, 0.7 and 0.9 of the width, VSS
beside VDD; they are the supply pins through which the chip feeds the grid.

Scan
----

Every flip-flop outside the TAP is swapped for its scan twin after the
floorplan. After a first global placement the chains are stitched by
location: the ``clk`` registers in seven vertical slices, snaked north to
south, and the ``ring_clk`` registers in chain 7. No chain ends on a
synchronizer's first stage, and ``scan_en`` gets a buffer tree. The
layout, which times every mode at once, bounds ``scan_en`` into the
``ring_clk`` registers of chain 7 to 24 ns, the 40 ns shift clock less the
ring ports' 16 ns. Under the core's 7.5 ns crossing bound, with the port's
delay counted from the mean arrival of ``clk``, that tree had under 2 ns,
and the repair sized thousands of cells for it. The sign-off modes hold
``scan_en`` constant and do not time it.

Reset distribution
------------------

Each reset port passes a two-stage synchronizer and a test-mode mux, which
stand at the south edge near the middle, about 350 um west of the reset
pins. The core reset ``rst_n`` reaches every register of the core (8,225
reset pins in release 1.0.1), and ``trst_n`` the 134 of the TAP. ``ring_rst_n`` reaches only the
ring's request and acknowledge registers (four pins beside its synchronizer),
because the ring's shift register keeps its contents through reset, so it
needs no tree.

The library limits every net to 8 loads, so a tree of 8,225 loads has at
least five buffer levels (8 to the fourth power is 4,096) and the TAP's tree
three. After global placement, ``flow/reset_tree.tcl`` removes the buffers
that the placer's timing-driven passes put behind each mux and builds the
tree by location. The reset pins are cut into groups of at most 8, each cut
across the longer side of the group's box, and a group that reaches over a
macro or spans more than 200 um is halved again. Each group's buffer stands
at the group's centre, or on the nearest member where the centre lies on a
macro. The buffers are then grouped the same way, level by level, and the
last buffer stands beside the mux. In release 1.0.1 the core tree had
1,122 leaves and 141, 18, 3 and 1 buffers on the levels above them, and the
TAP's tree 17, 3 and 1. The reset tables of the integration notes give each
level's trees as built.

A buffer is the weakest that covers the half perimeter of its group: an
sg13g2_buf_4 up to 150 um, an sg13g2_buf_8 up to 400 um, and an
sg13g2_buf_16 beyond. Eight reset pins take 38 fF and the lower layers about
0.18 fF per um, so a group of 150 um loads an sg13g2_buf_4 with about 65 fF
and one of 400 um an sg13g2_buf_8 with about 110 fF. The nets between
buffers are kept to Metal4 and Metal5. From the second level up, where
they run for hundreds of um, they also have twice the least width there and
twice the least spacing on Metal2 to Metal5 (rule ``reset_tree``), against
what switching neighbours couple onto them. Metal5 has 0.68 ohm and
0.086 fF per um, so the 1,000 um branches of the upper levels add about
0.1 ns of wire delay each. The buffers and their nets are dont_touch from
then on, so the repairs keep the tree as built.

The farthest reset pin lies 2,822 um from the mux (Manhattan). With five
buffers at 0.25 to 0.5 ns each at the slow corner, the tree takes 1.5 to
2 ns from the mux to a pin. Recovery from the synchronizer is then due
within 7.5 ns less the clock-to-output and the mux, and the shift mode's path
from the ``rst_n`` pin has 7.5 ns in all, so either keeps more than 4 ns.
The run record Reset distribution gives the measured figures.

Timing margins
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 56

   * - Path
     - Budget at the slow corner
   * - SRAM read to capture register
     - 7.5 ns less 5.32 ns clock-to-output, 5% derate on it, 0.2 ns
       uncertainty and setup: about 1.6 ns for skew and wire, so the
       capture registers sit at the pins
   * - Candidate inputs
     - 7.5 - 2.9 ns: 4.6 ns to the first register
   * - Cluster inputs
     - 7.5 - 3.6 ns: 3.9 ns to the first register
   * - Result and ``cand_ready`` outputs
     - 7.5 - 3.9 ns: 3.6 ns from the register
   * - ``tdo``
     - launched on the falling edge of ``tck``, due 50 ns before the
       following falling edge

The placed design met these with a worst setup slack of +0.39 ns (run
grt-lanes4-final), the reset recovery paths from ``rst_n`` being the worst,
then the SRAM read captures at +0.89 ns. That was before the reset trees
were planned.

Clock
-----

``clk`` enters on Metal2 at the south-west corner, 14.88 um from the west
edge. Its root net climbs the clock corridor on Metal4 to the first buffer,
151 um up. The first two buffer levels hold one buffer each. The second
stands in the logic region below the bank rows, at (1,299, 798) um, and
drives two buffers, from which the tree fans out to the banks, the queue
and the logic. The root net and the nets of the first two levels are the
trunk. They carry the rule ``clock_trunk`` of twice the least width and
spacing on Metal4 and Metal5 (0.40 um wide against the layers' 0.20 um, and
0.42 um apart) and are kept to those two layers. On the layout of release
1.0.1, ``make clock-trunk`` found 156.2, 1,001.8 and 938.3 um of wire on the
three nets, every piece longer than 2 um on Metal4 or Metal5 and 0.40 um
wide, the shorter ones being pin access. The tree builder places these
buffers itself, so their places and the lengths follow the placement, which
the reset trees of release 1.0.1 changed.

Once the tree is built, every sg13g2_buf_8 or sg13g2_buf_16 tree buffer
that has another one within 30 um on its VDD rail is padded by 8 sites
before the cells are legalized, which spreads such a group over more rows.
Two facing rows of strong buffers at the v channel otherwise fed one VDD
rail, which then carried half as much again as any VSS rail (run record
Supply EM on the VDD rail at the v channel). At ``spc8`` sg13g2_buf_4 tree
buffers are padded as well, since three buf_4 leaves of the conversion
lanes' gated clocks stood side by side in their fence and loaded one VSS
rail to 35.6% of the EM limit (run record Release 1.2).

.. include:: integration_tables_spc.rst
   :start-after: .. begin clock trees
   :end-before: .. end clock trees

The figures in these tables are counted in the routed DEF by
``scripts/integration_tables.py``, which walks each tree from its port
through buffers, inverters and clock gates. A leaf buffer drives a register,
a macro clock pin or a clock gate. The tree builder named exactly those
buffers ``clkbuf_leaf_*``, except in the tree of ``tck``, where the inverter
that clocks the falling-edge ``tdo`` register is the leaf and the buffer
before it carries the leaf name. ``ring_clk`` and ``tck`` have trees of
their own.

Insertion delay and skew of ``clk`` are taken from the pin to every register
and to the macros' clock pins, with the early and late derates of the
constraints, by ``make clock-tree`` on the whole sign-off run's extraction.
The func, shift and bist modes give the same figures. The insertion delay
is limited to 3.0 ns and the skew to 0.6 ns. The tables are generated for
both levels, and each names its run.

.. include:: integration_tables_spc.rst
   :start-after: .. begin clock insertion
   :end-before: .. end clock insertion

.. include:: integration_tables_spc8.rst
   :start-after: .. begin clock insertion
   :end-before: .. end clock insertion

Engineering change 1
--------------------

Each level's released layout is engineering change 1 on the routed database
that the flow builds (``eco/eco1.tcl``, settings in ``eco/eco1.mk``). The
flow places the port buffers at their pins (section Pins), but the repairs
after placement move or replace some of them, and every output buffer is
sized for the flow's own port load. The
change gives every signal port a buffer of its own within 50 um of its pin,
keeping those that the flow placed, sizes each output buffer for the
hand-off model's largest load, and restores setup margin by sizing and
buffering. Cells that keep their size keep their places, the clock tree is
untouched, and only the nets that the change touches are routed again. Its
sign-off configurations hold ports, pins, pin order, outline, clock tree and
logic to the flow's layout. Run record ECO 1 gives the steps, run record
Release 1.5 the figures of the current layouts, and the integration notes
list every port's buffer.

Eight lanes
-----------

The level ``spc8`` is the same design at ``LANES`` = 8, with the floor of
``spc`` on an outline of its own. Its flow settings are ``flow/spc8.mk``
over the shared ``flow/config.mk``, and every script that builds the
floorplan, the grid, the scan chains and the clock and reset trees is the
one ``spc`` uses, finding its objects by query.

.. figure:: layout_spc8.png
   :width: 640

   Routed layout of ``spc8`` (eight lanes), run release-1.5-spc8 on the
   layout of engineering change 1, commit 5f2109d, with the east strip of
   rows beside the east column.

The outline was derived from the first full pass at eight lanes, with scan,
the clock tree and the reset trees in, routed on a provisional outline of
2,695.2 x 1,925.28 um (core 5.086 mm2). That pass routed 1.223 mm2 of cells
(1.209 mm2 before the layout's data slew target of 1.0 ns). The allowance
for closure is 2%, a little above the 1.8% that release 1.0 grew after its
outline was fixed. The core at 52% is then (1.223 x 1.02 + 1.348) / 0.52 =
4.991 mm2 at 1.4:1, rounded up to whole rows of 3.78 um, whole sites of
0.48 um and a die on the routing tracks (0.48 um across, 0.42 um up). The
row count is also chosen so that the u banks' pin edges fall 0.3 um inside a
routing cell with the banks within a row of the north edge: 499 rows would
leave them 4.09 um below it, so the core takes 500 rows.

.. list-table:: Sizes of ``spc8``
   :header-rows: 1
   :widths: 46 24 30

   * - Item
     - Figure
     - Source
   * - Cells at synthesis
     - 56,025, 0.914 mm2
     - Synthesis, RTL of commit 0926c4b
   * - Cells routed, first full pass
     - 1.223 mm2, 50.6%
     - Run spc8-first-pass
   * - Core wanted at 52% with 2% allowance
     - 4.991 mm2
     - (1.223 x 1.02 + 1.348) / 0.52
   * - Core
     - 2,655.84 x 1,890.00 um, 5.020 mm2
     - 5,533 sites, 500 rows, from (10.08, 11.34) um
   * - Die
     - 2,676.00 x 1,911.42 um, 5.115 mm2, 1.400:1
     - ``flow/spc8.mk``
   * - Utilization of the first pass's cells on this core
     - 51.2%
     - (1.223 + 1.348) / 5.020
   * - Cells that keep it between 51% and 52%
     - 1.212 to 1.262 mm2
     - -0.9% to +3.2% of the first pass
   * - Cells routed on this outline, closed
     - 1.229 mm2, 51.3%
     - Run spc8-closure
   * - Cells routed with the conversion fence
     - 1.231 mm2, 51.4%
     - Run release-1.2-spc8
   * - Cells after engineering change 1
     - 1.234 mm2, 51.4%
     - Run release-1.3-spc8
   * - Cells after engineering change 1, repaired RTL, port buffers placed
       at their pins by the flow
     - 1.228 mm2, 51.3%
     - Run release-1.4-spc8
   * - Cells after engineering change 1, stale-tag repair, ``scan_en``
       bound into chain 7
     - 1.216 mm2, 51.1%
     - Run release-1.5-spc8

The bank rows keep the rows and channels of ``spc``: the west passage of
30 um and the channels of 160 um. The middle and east columns start on the
router's 7.2 um grid, which is also on the sites, so that no routing cell
beside a gap is cut by a column's west edge and every cell beside a macro
abuts it. That makes the west gap 222.1 um and the east gap 146.8 um. The
east column no longer closes on the east edge: the width left east of its
30 um passage, 118.6 um, is a strip of rows along the east edge, joined to
the southern logic where the lanes and the rank network stand. The added
height of 79 um goes to the southern logic as well.

On the first pass the busiest cut through the bank rows (the south v row)
crossed the west gap with 350 nets and the east gap with 160, 37% and 26% of
their Metal2 and Metal4 tracks. An east gap of 105 um, which would carry its
nets at the west gap's density, left one track of global-route overflow at
the west gap's corner with the v channel, so the east gap stays near the
152 um of ``spc`` (run record Outline of spc8).

On this outline the row below each northern row's pin edge has its n-well
toward the bank, and a cell beside a bank's corner came 1.6 um from the
bank's own well, under the kit's 1.8 um between wells of different nets. The
clear row along each pin edge therefore reaches 2 um past the banks' corners
(``BANK_CORNER_CLEARANCE``, run record Closure of spc8). On ``spc`` those
rows are flipped.

Pins keep their edges and order. The TopMetal1 pairs stand at a twentieth
of the width (133.8 um), so the five taps per rail fall at 0.1 to 0.9 of the
new width.
