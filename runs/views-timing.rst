Hand-off Liberty against flat timing
====================================

``make views-timing`` times every port of the block at each corner three
times, flat on the routed layout with the hand-off SPEF of that corner,
and through the hand-off Liberty model of that corner in a wrapper with
the same ports. Both sessions take the same boundary: the three clocks at
their ports, propagated, zero input and output delays, scan held off, and
one of the operating points below. Each port's worst setup and hold slack
is compared. The model may read a port worse than flat timing by up to
0.25 ns, since it carries one insertion delay for all registers, but
better by no more than 0.02 ns.

.. list-table:: Operating points
   :header-rows: 1

   * - Point
     - Load on every output
     - Transition at every data input, scan input and reset
     - Transition at ``clk``, ``ring_clk`` and ``tck``
   * - light
     - 20 fF
     - ideal edge
     - ideal edge
   * - heavy
     - 100 fF
     - 1 ns
     - ideal edge
   * - edge
     - 100 fF
     - 1 ns
     - 150 ps

The flat slacks are taken against zero port delays, not against the port
budgets, so the hold slacks at the inputs are negative. Only the
difference between model and flat timing is judged.

The figures below come from ``make -o final-layout -o
build/stamps/signoff-full -o build/stamps/supply-em views views-timing``
with the scripts of this change on commit e86cc4b, on the routed layout
whose DEF has sha256 feaec63a645eaf32 and on its whole sign-off run,
which gave SIGNOFF PASS. ``make -n`` showed beforehand that only the two
stages would run. The run took 354 s, 262 s for ``make views`` and 92 s
for ``make views-timing``, while other jobs kept the machine's load
average near 13 on its 15 cores. An earlier run of the same tables on a
lighter load took 296 s.

Results
-------

Before is the scalar models of the previous scripts, on the same layout
and SPEFs. Their light and heavy figures come from ``make views-timing``,
and their edge figures from the comparison script of this change run by
hand on those models. After is the run above.

.. list-table:: Model minus flat timing, in ns
   :header-rows: 1

   * - Corner
     - Point
     - Setup, before
     - Hold, before
     - Outside, before
     - Setup, after
     - Hold, after
     - Outside, after
   * - slow
     - light
     - -0.000 to +0.006
     - -0.005 to 0.000
     - 0 of 575
     - -0.002 to +0.001
     - -0.001 to +0.002
     - 0 of 575
   * - slow
     - heavy
     - +0.001 to +0.396
     - -0.332 to -0.000
     - 177 of 575
     - -0.000 to +0.001
     - -0.001 to 0.000
     - 0 of 575
   * - slow
     - edge
     - +0.082 to +0.311
     - -0.247 to -0.081
     - 289 of 575
     - -0.003 to +0.004
     - -0.004 to +0.003
     - 0 of 575
   * - typ
     - light
     - -0.000 to +0.005
     - -0.004 to 0.000
     - 0 of 575
     - -0.001 to +0.001
     - -0.000 to +0.001
     - 0 of 575
   * - typ
     - heavy
     - +0.001 to +0.322
     - -0.248 to -0.000
     - 133 of 575
     - -0.000 to +0.000
     - -0.001 to +0.000
     - 0 of 575
   * - typ
     - edge
     - +0.034 to +0.247
     - -0.173 to -0.034
     - 289 of 575
     - -0.003 to +0.004
     - -0.005 to +0.003
     - 0 of 575
   * - fast
     - light
     - -0.000 to +0.005
     - -0.004 to 0.000
     - 0 of 575
     - -0.001 to +0.001
     - -0.001 to +0.001
     - 0 of 575
   * - fast
     - heavy
     - +0.001 to +0.239
     - -0.175 to -0.001
     - 133 of 575
     - -0.000 to +0.001
     - -0.001 to +0.001
     - 0 of 575
   * - fast
     - edge
     - +0.025 to +0.178
     - -0.114 to -0.005
     - 289 of 575
     - -0.003 to +0.003
     - -0.003 to +0.003
     - 0 of 575

A positive difference is a model slack larger than flat timing's. Every
corner now passes at every point, with every port within 5 ps, the scan
ports and the resets included::

   slow heavy setup: model minus flat from -0.000 ns (res_data[5]) to 0.001 ns (res_data[136])
   slow heavy hold: model minus flat from -0.001 ns (tdo) to 0.000 ns (res_data[143])
   PASS slow heavy: 289 ports, 0 of 575 slacks outside, at most 0.020 ns better and 0.250 ns worse in the model
   slow edge setup: model minus flat from -0.003 ns (tms) to 0.004 ns (res_data[136])
   slow edge hold: model minus flat from -0.004 ns (tdo) to 0.003 ns (tms)
   PASS slow edge: 289 ports, 0 of 575 slacks outside, at most 0.020 ns better and 0.250 ns worse in the model

Input transitions
-----------------

The timing model writer of OpenROAD 26Q2 (``write_timing_model``) gives
every setup, hold and recovery arc a single value, taken at the edge that
the session holds at the input. The scalar models were written at an
ideal edge, and with a 1 ns edge the first cell behind each input slows
down. The worst case was ``cand_data[8]``, whose first cell is a hold
delay cell (``sg13g2_dlygate4sd3_1``). At the slow corner its setup grew
from 0.660 ns to 1.056 ns, and the scalar model read it 0.396 ns
optimistic. No single value can meet the bar at both the light and the
heavy point.

``make views`` now writes each corner's model 36 times, at every pair of
data and clock transitions on 0.01, 0.1, 0.25, 0.5, 1 and 2 ns, with
``set_input_transition`` on every input but the clocks and on the three
clock ports. ``scripts/model_tables.py`` merges the 36 files into one model
per corner:

.. list-table:: Tables of each model
   :header-rows: 1

   * - Arcs
     - Template
     - Index 1
     - Index 2
   * - 263 setup, hold and recovery arcs
     - ``transition_check``
     - ``constrained_pin_transition``
     - ``related_pin_transition``
   * - 156 clock to output arcs
     - ``clock_transition_load``
     - ``input_net_transition`` (the clock pin)
     - ``total_output_net_capacitance``, 1 fF to 300 fF (600 fF on ``tdo`` and ``scan_out[0]``)
   * - 8 minimum and maximum clock tree paths
     - ``clock_transition``
     - ``input_net_transition``
     -

The load index is the writer's, taken from each output driver's cell
table. The merge fails unless the 36 files hold the same pins and arcs,
every check arc is a single value, and the output and clock tree tables
are the same at every data transition for the same clock transition. It
also writes the semicolon that the writer leaves out after the cell's
area. The resets keep no hold check, so the models hold no removal arcs.

The check session of ``make views`` reads the three models back with
OpenSTA, and the stage fails on any warning or error in its log. None
was given. Yosys (``read_liberty -lib``) also read the slow model without
a message, by hand.

Clock pins
----------

The clock pins are indexed on the same transitions as the data inputs,
and the comparison checks them at 150 ps, the limit that the sign-off sets
on the transition at the clock pins of the block's registers at the
typical corner (68.6 ps at the worst pin on this layout). The chip's
clock tree delivers sharp edges, but a 150 ps edge at ``clk`` still adds
0.085 ns to the block's insertion delay at the slow corner (1.8175 ns to
the register of ``res_data[133]`` with an ideal edge, 1.9026 ns with
150 ps). That is four times the 0.02 ns allowed. The scalar models, written
with ideal clocks, read every setup slack too good at the edge point, by
0.082 ns to 0.311 ns at the slow corner, and failed all 289 of them at
every corner. The clock to output arcs are indexed by the clock pin's
transition for the same reason. The edge of 150 ps falls between the
grid's 0.1 and 0.25 ns, so the edge point also tests the interpolation.

Output delays at a heavy load
-----------------------------

With the scalar models, two outputs read just over the bar at the slow
corner and 100 fF: ``res_data[133]`` by 0.021 ns and ``tdo`` by 0.020 ns.
The writer takes each value of an output's table from the driver's own
cell table at a lumped load, shifted to the arrival that it timed at the
pin's own capacitance. It leaves out the wire between the driver and the
pin, whose delay grows with the load outside the block, and the wire's
resistance, which shields part of that load from the driver. Flat timing
of ``res_data[133]`` at the slow corner, on its own in fresh sessions:

.. list-table:: ``res_data[133]`` at the slow corner, rising
   :header-rows: 1

   * - 
     - No load outside
     - 100 fF outside
   * - Load on ``output1470/X`` (``sg13g2_buf_1``)
     - 0.1003 pF
     - 0.2003 pF
   * - Effective capacitance
     - 0.0970 pF
     - 0.1888 pF
   * - Driver delay
     - 0.5746 ns
     - 0.9732 ns
   * - Wire delay to the pin
     - 0.0278 ns
     - 0.0836 ns
   * - Transition at the pin
     - 0.6387 ns
     - 1.2725 ns
   * - Arrival at the pin, flat
     - 2.8532 ns
     - 3.3077 ns
   * - Scalar model's table at that load
     - 2.8530 ns
     - 3.2875 ns

From no load to 100 fF outside, the table grows by 0.4345 ns and flat
timing by 0.4545 ns. The driver alone grows by 0.3986 ns, 0.036 ns less
than the lumped table, and the wire by 0.056 ns, which the table lacks.
The 0.020 ns left over is the error, and it comes from the table's values,
not from the interpolation. ``tdo`` behaves alike (``sg13g2_buf_2``, wire
delay 0.043 ns without load and 0.105 ns with 100 fF).

This is an error of the model, not a limit of a load table: for a given
block the arrival at the pin depends only on the total load, so the table
can hold flat timing exactly at its index points. The corner's first
session now writes a model at 0.01 ns edges, then sets each output's load
outside the block to every index point less the pin's own capacitance and
times the arrival and transition at the pin flat, without derates as the
writer does. The merge puts these figures in place of the writer's and
adds the same change at every clock transition. Index points below the
pin's own capacitance keep the writer's values, since the load always
includes it. The timer keeps each net's reduced parasitics once it has
timed them, and a new ``set_load`` did not change the delay in a trial,
so the session reads the SPEF again for each of the seven load points::

   loads slow: 156 outputs timed flat at up to 7 loads each
   model slow: 263 check arcs on 6 x 6 data and clock transitions, 156 output arcs on 6 clock transitions by load, 8 clock tree arcs, 156 outputs timed flat, which moved their delays by up to +0.056 ns (tdo)
   model fast: 263 check arcs on 6 x 6 data and clock transitions, 156 output arcs on 6 clock transitions by load, 8 clock tree arcs, 156 outputs timed flat, which moved their delays by up to +0.063 ns (tdo)
   model typ: 263 check arcs on 6 x 6 data and clock transitions, 156 output arcs on 6 clock transitions by load, 8 clock tree arcs, 156 outputs timed flat, which moved their delays by up to +0.048 ns (tdo)

The largest change is at ``tdo``'s last index point, 600 fF. At the heavy
point every output now agrees with flat timing to within 1 ps.

Sessions and run time
---------------------

Each corner has three OpenROAD sessions of one thread, and the nine run
at once. Two split the corner's 36 models by data transition, 18 each at
about 4.7 s a model after about 22 s of loading. The third times the
outputs at the seven load points, about 12 s a point, and at the slow
corner also writes the netlist and the abstract. On a light load each
session took about 115 s. No session loads more than one corner, because
with several loaded the writer mixes them. ``make views-timing`` runs the
three corners at once and the three points of each corner in turn.

Corner parasitics
-----------------

The sign-off times the slow corner at maximum RC and the fast corner at
minimum RC. The sign-off run's SPEFs differ from the nominal extraction
only in their header, which gives ``*C_UNIT 1.12 PF`` at the slow corner
and ``*C_UNIT 0.88 PF`` at the fast corner, with ``*R_UNIT 1 OHM`` at
both. Its typical SPEF is the nominal extraction, byte for byte apart
from the date.

``make views`` copies the sign-off run's SPEF of each cell corner
(``parasitics/slow_1p08V_125C.spef`` and so on) into the hand-off folder,
builds each Liberty model on the copy of its own corner, and the flat
session of ``make views-timing`` reads the same copy. The views therefore
depend on the whole sign-off run and on its files. The capacitance scale
stands only in the header, so a reader of the hand-off SPEF must honour
``*C_UNIT``. OpenROAD does: the wire capacitance of ``res_data[133]`` reads
0.0896 pF from the typical file, 0.1004 pF from the slow file and
0.0788 pF from the fast file. With the scalar models, moving from the
nominal SPEF to the corner's took the slow flat setup slack at the light
point from 4.377 ns to 4.226 ns and the fast one from 6.084 ns to
6.151 ns, and each model followed its flat timing to within 6 ps.

Each corner session reads its SPEF against the routed DEF and fails unless
the timer reports no driver without parasitics and none partly annotated,
and the file holds one ``*D_NET`` for every net of the DEF::

   spef slow: 59263 nets in spc_slow.spef, 59263 in the layout, 0 drivers without parasitics, 0 partly annotated
   spef fast: 59263 nets in spc_fast.spef, 59263 in the layout, 0 drivers without parasitics, 0 partly annotated
   spef typ: 59263 nets in spc_typ.spef, 59263 in the layout, 0 drivers without parasitics, 0 partly annotated

Scan ports and resets
---------------------

The scan ports are compared with the other ports. Chains 0 to 6
(``scan_in[0]`` to ``scan_in[6]``, ``scan_out[0]`` to ``scan_out[6]``) are
timed on ``clk`` and chain 7 on ``ring_clk``, with scan held off as in the
functional model. The resets (``rst_n``, ``ring_rst_n``, ``trst_n``) are
asserted asynchronously and released through synchronizers. The block's
constraints keep no hold check on them, so the model holds only a setup
arc for each, indexed like the other inputs. Flat timing's recovery check
at the synchronizer registers is compared with that arc. Removal is not
compared, because the model has no arc for it.

The hand-off folder
-------------------

``make views`` writes into ``build/views/``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``spc.gds``, ``spc.lef``, ``spc.v``
     - layout, abstract with antenna areas, netlist without fill
   * - ``spc_slow.lib``, ``spc_typ.lib``, ``spc_fast.lib``
     - Liberty models with transition tables, each on its own corner's SPEF
   * - ``spc_slow.spef``, ``spc_typ.spef``, ``spc_fast.spef``
     - the sign-off run's SPEF of each corner
   * - ``spc_func.sdc``, ``spc_shift.sdc``, ``spc_bist.sdc``
     - constraints by mode, as the timer holds them
   * - ``spc_mbist.svf``
     - the BIST vector file, copied from ``tests/cases/mbist.svf``
   * - ``spc_ir.rpt``, ``spc_em.rpt``
     - IR and EM reports, worst figure per rail

At level ``spc8`` each file and each name in it carry ``spc8`` in place of
``spc`` (run record Hand-off views of spc8).

``build/views/work/`` holds the 36 written models of each corner, the
table of the output timing and the models' SDCs, and is not part of the
hand-off.

``scripts/handoff_reports.py`` writes both reports from the sign-off run's
report, voltage and current files and solver logs, and from the table of
``make supply-em``. Segments inside the cells' own supply pins are listed
apart and not judged, as in ``make supply-em``. The drop at 1.25 times
peak power is the drop at peak power times 1.25, since static IR drop is
linear in the load current. The reports' figures rest on 61.36 mW of the
peak workload (mode func) at the typical corner and 1.2 V::

   rail  power        drop_mV  drop_pct  limit_pct  within  worst_pin              layer   x_y_um
   VDD   peak         6.492    0.541     1.6        yes     clkbuf_4_2__f_clk/VDD  Metal1  1094.84 1110.87
   VDD   1.25 x peak  8.115    0.676     2          yes     clkbuf_4_2__f_clk/VDD  Metal1  1094.84 1110.87
   VSS   peak         6.258    0.522     1.6        yes     hold20617/VSS          Metal1  25.98 162.32
   VSS   1.25 x peak  7.822    0.652     2          yes     hold20617/VSS          Metal1  25.98 162.32

   rail  kind  layer   pct_of_dc_limit  limit_pct  within  location_um                         detail
   VDD   wire  Metal1  33.59            35         yes     1020.41 1111.32 to 1020.67 1111.32  0.1478 mA over 0.440 um
   VDD   via   Via1    12.64            35         yes     1018.63 1111.32                     0.1011 mA, 2 cuts near, shared by 1 rows
   VSS   wire  Metal1  21.75            35         yes     1942.49 427.14 to 1942.75 427.14    0.0957 mA over 0.440 um
   VSS   via   Via1    10.76            35         yes     135.65 162.22                       0.0861 mA, 2 cuts near, shared by 1 rows

The script fails on a missing file or figure, a line that it cannot
parse, a layout that the run did not read, a per-rail drop that differs
from the run's report, a current file with fewer branches than the solver
solved, and an EM table whose worst rows are not among the run's
currents. The read-back session fails when a mode's SDC reads a file
(``source``, ``read_sdc``, ``include``) or names a path, whether absolute,
into the sign-off installation or into the repository::

   sdc: 3 modes, no file read and no path named

Broken inputs
-------------

Each check was run once on a broken copy of its input, and each failed on
that fault and wrote nothing in its place:

.. list-table::
   :header-rows: 1

   * - Broken input
     - Message
   * - ``VSS.voltage.csv`` cut off inside a line
     - ``FAIL hand-off reports cannot be written: .../VSS.voltage.csv:110080: line not understood: FILLER_372_3575,VSS,Metal1,1728.00``
   * - ``report.json`` without ``ir_drop_pct``
     - ``FAIL hand-off reports cannot be written: .../report.json: no figure ir_drop_pct``
   * - ``VDD.current.csv`` cut after 200,000 lines
     - ``FAIL hand-off reports cannot be written: VDD.current.csv: 199999 branches, 391956 resistors solved``
   * - ``spc_func.sdc`` with ``source /opt/signoff/sdc.tcl`` added
     - ``.../spc_func.sdc:5 does not stand alone: source /opt/signoff/sdc.tcl``
   * - ``spc_func.sdc`` with a comment naming ``/work/main/constraints/spc_ports.sdc``
     - ``.../spc_func.sdc:5 does not stand alone: ...``
   * - the slow SPEF without its first ``*D_NET``
     - ``spef slow: 59262 nets in spc_slow.spef, 59263 in the layout, 1 drivers without parasitics, 0 partly annotated``
   * - the slow model with every table value scaled by 0.95, heavy point
     - ``FAIL slow heavy: 289 ports, 282 of 575 slacks outside, at most 0.020 ns better and 0.250 ns worse in the model``
   * - the slow model with each check table cut to its value at 0.01 ns edges, heavy point
     - ``FAIL slow heavy: 289 ports, 176 of 575 slacks outside, at most 0.020 ns better and 0.250 ns worse in the model``
   * - the slow model with one row of ``res_data[133]`` a value short
     - ``[WARNING STA-1259] .../spc_slow.lib line 4575, cell_rise row has 6 columns but axis has 7.``, and the check session's stage fails
   * - one of the 36 written models missing
     - ``FAIL model slow: .../spc_slow_1.0_0.25.lib is missing``
   * - a written model cut off after 150,000 bytes
     - ``FAIL model slow: .../spc_slow_0.5_0.1.lib: file ends early``
   * - a check arc of a written model with a load table in place of its value
     - ``FAIL model slow: .../spc_slow_0.5_0.1.lib: cand_valid setup_rising has no single rise_constraint``
   * - a check value of a written model that is not a number
     - ``FAIL model slow: .../spc_slow_1.0_2.0.lib: table rise_constraint(scalar) is not a scalar or a load table``
   * - a value of ``tdo``'s output table changed in the model at 2 ns and 0.5 ns
     - ``FAIL model slow: .../spc_slow_2.0_0.5.lib: tdo cell_rise differs from the first model``
   * - the output timing table cut inside a line
     - ``FAIL model slow: .../spc_slow_loads.tsv:500: line not understood: load res_data[49] 4 0.10800 3.012437 2.910409 0.682705``
   * - the falling edge of ``tck`` put at 0 ns in the output timing table
     - ``FAIL model slow: .../spc_slow_loads.lib: tdo cell_rise at 0.216 pF: 51.604 ns flat, 1.586 ns in the model``

These cases were run by hand, with the models timed by the comparison
script of this change, and are not part of ``make bad-inputs``. The
scalar models of the previous scripts also fail at the heavy and edge
points, as the results table shows.

Earlier runs
------------

The first model session left its clocks ideal, and every port differed by
the clock's insertion delay. The model carries that delay as clock tree
arcs on ``clk``, which count only when the clock is propagated, so both
sessions propagate it. The first models also put every output up to
0.095 ns later than flat timing at the slow corner, because the model's
SDC still held the 20 fF output load and the timing model writer adds
that load to every index of an output arc's table. The model's SDC now
leaves out the output loads and the input drivers. A fast model compared
with slow flat timing failed on 527 of the 540 slacks of that time, and a
missing flat table stops the comparison with an error.

Not checked
-----------

The models were compared at 20 fF and 100 fF only, at data transitions of
0 and 1 ns and at clock transitions of 0 and 150 ps. Other points between
the index values, transitions beyond 2 ns and loads beyond the last index
point, where the timer extrapolates, were not timed. The output
transition tables now hold flat timing's transition at the pin, but the
comparison judges slacks only, so nothing downstream of an output checks
them. The load figures of the output tables were timed at 0.01 ns clock
edges only and added alike at every clock transition, which the edge
point checks at 150 ps. The models are written in the functional mode and
were not compared in the shift or BIST mode. The removal checks of the
resets are not compared. Commit b95dfcd changes the clock tree of the
flow, and its layout was not built, so these figures hold for the layout
named above only.
