Hand-off views of spc8
======================

The eight-lane level is handed to chip integration as a cell of its own,
``spc8``. A chip library holds one macro for each name, so the two levels
must never share one, while the RTL top of both stays ``spc``, which the
testbench instantiates. The Makefile gives each level its cell name once
(``VIEW_CELL_spc := spc``, ``VIEW_CELL_spc8 := spc8``), and every file in
``build/LEVEL/views/`` and every name inside it follow that setting.
``make views``, ``make views-timing`` and ``make views-bad`` now run at both
levels, and ``make signoff`` builds the views of both.

Names in the views
------------------

With the previous scripts every view of ``spc8`` would have carried the RTL
top's name, ``spc``, since each name came from the routed DEF, the routed GDS
or a fixed string.

.. list-table::
   :header-rows: 1
   :widths: 16 26 14 14 30

   * - View
     - File
     - Before
     - Now
     - Written by
   * - Layout
     - ``spc8.gds``
     - top cell ``spc``
     - top cell ``spc8``
     - KLayout's Python module, from the routed GDS with its top cell
       renamed, written without dates
   * - Abstract
     - ``spc8.lef``
     - ``MACRO spc``, ``FOREIGN spc``
     - ``MACRO spc8``, ``FOREIGN spc8``
     - ``write_abstract_lef``
   * - Netlist
     - ``spc8.v``
     - ``module spc``
     - ``module spc8``
     - ``write_verilog``
   * - Liberty, by corner
     - ``spc8_slow.lib``, ``spc8_typ.lib``, ``spc8_fast.lib``
     - library ``spc_slow``, cell ``spc``
     - library ``spc8_slow``, cell ``spc8``
     - ``write_timing_model`` and ``scripts/model_tables.py --cell``
   * - Parasitics, by corner
     - ``spc8_slow.spef`` and so on
     - ``*DESIGN "spc"``
     - ``*DESIGN "spc8"``
     - the sign-off run's SPEF, with only its ``*DESIGN`` line rewritten
   * - Constraints, by mode
     - ``spc8_func.sdc``, ``spc8_shift.sdc``, ``spc8_bist.sdc``
     - ``current_design spc``
     - ``current_design spc8``
     - ``write_sdc``
   * - IR and EM reports
     - ``spc8_ir.rpt``, ``spc8_em.rpt``
     - of ``spc``
     - of ``spc8``
     - ``scripts/handoff_reports.py --cell``
   * - BIST vectors
     - ``spc8_mbist.svf``, ``spc8_mbist_chain3.svf``
     - no name
     - no name
     - copied from ``tests/cases``

The OpenROAD sessions of ``make views`` read a copy of the routed DEF whose
``DESIGN`` line names the cell, so the netlist, the abstract and the mode
constraints are written with that name and need no edit afterwards, since
OpenROAD cannot rename a block once it is read. The renamed GDS is read back
and compared with the routed GDS by KLayout's layout comparison, and the
step fails unless the two are equal but for the top cell's name. The merge
of the Liberty tables fails on a written model whose library or cell has
another name. At level ``spc`` the GDS is copied as it is.

After the check session, ``scripts/view_names.py check`` reads every view
back and fails unless each name is the level's cell and no view holds a
cell, module or file named after the other level's cell::

   gds: top cell spc8 in spc8.gds
   lef: macro spc8 in spc8.lef
   lef: foreign cell spc8 in spc8.lef
   netlist: top module spc8 in spc8.v
   liberty slow: cell spc8 in spc8_slow.lib
   liberty slow: library spc8_slow in spc8_slow.lib
   spef slow: design spc8 in spc8_slow.spef
   sdc func: current design spc8 in spc8_func.sdc
   ir report: cell spc8 in spc8_ir.rpt
   em report: cell spc8 in spc8_em.rpt
   names: 18 names read back from 14 views, each spc8, none spc

The typical and fast models and parasitics and the shift and bist
constraints read back alike. The vector files' comments speak of "one spc
block in the chain", the RTL's name, and were left as they are.

Broken copies
-------------

``make views-bad`` writes copies of the views whose GDS top cell, LEF macro
and ``FOREIGN``, netlist module, slow Liberty cell and slow SPEF design carry
the other level's name, adds a stray ``spc.lef``, and runs the read-back on
them. The stage passes only when the read-back fails with each of the nine
messages. At ``spc8``::

   FAIL names gds: top cell spc in spc8.gds, spc8 due
   FAIL names gds: spc8.gds holds a cell spc
   FAIL names lef: macro spc in spc8.lef, spc8 due
   FAIL names lef: foreign cell spc in spc8.lef, spc8 due
   FAIL names netlist: top module spc in spc8.v, spc8 due
   FAIL names netlist: spc8.v holds a module spc
   FAIL names liberty slow: cell spc in spc8_slow.lib, spc8 due
   FAIL names spef slow: design spc in spc8_slow.spef, spc8 due
   FAIL names files: spc.lef is named after spc
   names: 9 faults in the views of spc8
   failed as it must  names check on broken views: 9 of 9 faults found

At ``spc`` the copies carry ``spc8`` and the same nine faults are found.

Liberty against flat timing
---------------------------

``make views-timing`` compares each port's worst setup and hold slack in
the model with flat timing of the routed block, as the run record Hand-off
Liberty against flat timing describes, with the same operating points and
bounds (0.02 ns better, 0.25 ns worse). Every corner passes at every point
with 0 of 575 slacks outside, and no port differs by more than 3 ps.

.. list-table:: Model minus flat timing of spc8, in ns
   :header-rows: 1

   * - Corner
     - Point
     - Setup
     - Hold
     - Outside
   * - slow
     - light
     - -0.001 to +0.001
     - -0.001 to +0.001
     - 0 of 575
   * - slow
     - heavy
     - -0.000 to +0.001
     - -0.000 to +0.000
     - 0 of 575
   * - slow
     - edge
     - -0.003 to +0.003
     - -0.003 to +0.003
     - 0 of 575
   * - typ
     - light
     - -0.001 to +0.001
     - -0.001 to +0.001
     - 0 of 575
   * - typ
     - heavy
     - -0.000 to +0.000
     - -0.000 to +0.000
     - 0 of 575
   * - typ
     - edge
     - -0.003 to +0.003
     - -0.003 to +0.003
     - 0 of 575
   * - fast
     - light
     - -0.001 to +0.000
     - -0.000 to +0.001
     - 0 of 575
   * - fast
     - heavy
     - -0.002 to +0.001
     - -0.001 to +0.002
     - 0 of 575
   * - fast
     - edge
     - -0.003 to +0.003
     - -0.003 to +0.003
     - 0 of 575

::

   PASS slow edge: 289 ports, 0 of 575 slacks outside, at most 0.020 ns better and 0.250 ns worse in the model
   PASS typ edge: 289 ports, 0 of 575 slacks outside, at most 0.020 ns better and 0.250 ns worse in the model
   PASS fast edge: 289 ports, 0 of 575 slacks outside, at most 0.020 ns better and 0.250 ns worse in the model

The load figures of the output tables moved the written delays by up to
+0.052 ns (``tdo``) at slow, +0.061 ns (``res_data[139]``) at typical and
+0.113 ns (``res_data[138]``) at fast, against +0.063 ns on ``spc``. The
open items of the comparison are now keyed by level
(``spc8/liberty-model-heavy`` and so on), and none is listed.

Runs
----

The figures come from ``make LEVEL=spc8 -o final-layout -o
build/spc8/stamps/signoff-full -o build/spc8/stamps/supply-em -o
build/spc8/stamps/layout views views-timing views-bad`` on commit 6493509,
on the layout of commit b937932 and its whole sign-off run (run
spc8-closure, SIGNOFF PASS). The three stages took 564 s together on four
cores, and a second call found their inputs unchanged.

The routed DEF has sha256 822da80b68522525, the one the sign-off run read.
The flow merged the GDS again after that run, which gives the file new
dates, so its bytes (sha256 29b67b5a8a2ebdca) differ from those the sign-off
read (467ebab648f843f5). KLayout's layout comparison finds the new GDS equal
to a copy written from the earlier one before the second merge.

The sign-off stage of ``spc8`` is out of date, because the die-area goal
joined its limits after the run, and it was not run again. Nor was the
layout: ``final-layout`` was held back with ``-o`` as well, because the flow
judges its stages by file dates, and in a fresh checkout the flow scripts
are newer than the routed results. A first run without it started the flow
again at macro placement and was stopped in clock tree synthesis. The
placement it wrote was the one before, byte for byte (``3_place.def``
sha256 b7e97af609e0ad05, as the early sign-off run had read it).

The views of ``spc`` were built with the same scripts from copies of its
routed layout and its sign-off run (run spc-gather), in a build folder of
their own with ``make BUILD=...``. They match the views of the previous
scripts byte for byte, but for the folder that the reports name, read back
as ``spc`` (18 names from 14 views), pass ``make views-timing`` at every
corner and point within 4 ps, and fail ``make views-bad`` on all nine
faults.

Not checked
-----------

``make signoff`` was not run with the views of both levels, and neither
level's views were used in a chip: no library was built with both cells and
no GDS merge, LVS or timing ran above the block. The read-back judges names
only; the views' contents are checked by the check session and by
``make views-timing`` as before.
