Integration notes
=================

The combiner is handed to chip integration as a hard macro at one of two
levels, both built from one checkout with the top module ``spc``. The chip
places one level three times, once per tracking station, and daisy-chains
the three register rings and TAPs. Each level is handed off under a cell
name of its own, because a chip library can hold only one macro of a name.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 40

   * - Level
     - Cell
     - Pair lanes
     - Design file
   * - ``spc``
     - ``spc``
     - 4
     - ``design.json``
   * - ``spc8``
     - ``spc8``
     - 8
     - ``designs/spc8.json``

The hand-off views of a level are written into ``build/LEVEL/views/``, and
every file is named after the cell (``CELL`` below).

.. list-table::
   :header-rows: 1
   :widths: 40 50

   * - File
     - Contents
   * - ``CELL.gds``
     - Layout
   * - ``CELL.lef``
     - LEF abstract
   * - ``CELL.v``
     - Netlist of the routed block
   * - ``CELL_slow.lib``, ``CELL_typ.lib``, ``CELL_fast.lib``
     - Liberty models at the slow, typical and fast corners
   * - ``CELL_slow.spef``, ``CELL_typ.spef``, ``CELL_fast.spef``
     - Parasitics of the sign-off run at each corner
   * - ``CELL_func.sdc``, ``CELL_shift.sdc``, ``CELL_bist.sdc``
     - Constraints of the functional, scan shift and BIST modes
   * - ``CELL_mbist.svf``, ``CELL_mbist_chain3.svf``
     - BIST sequence for one block and for the chain of three
   * - ``CELL_ir.rpt``, ``CELL_em.rpt``
     - Static IR drop and supply EM per rail

The SPEF files are copied from the sign-off run as they are, with each
corner's capacitance scale in the ``C_UNIT`` header (1.12 PF at slow,
0.88 PF at fast). A reader must honour that unit.

The tables of these notes are generated for each level by
``scripts/integration_tables.py`` from the level's build: the routed DEF,
the LEF abstract where it is built, the whole sign-off run, the project's
own checks on it and the netlist simulations of the routed netlist. Each
caption names the run and the commit. The script refuses to write a table
when an input is missing or a line does not parse, when a report belongs to
another layout, or when the run read sources other than the commit's. The
tables must be generated again after a change to a layout, a sign-off run
or a BIST sequence::

   make integration-tables RUN=NAME COMMIT=HASH

``RUN_spc`` and ``RUN_spc8`` name a level's run where the two differ.

Outline
-------

The outline is the die of the routed layout and the size of the abstract.

.. include:: integration_tables_spc.rst
   :start-after: .. begin outline
   :end-before: .. end outline

.. include:: integration_tables_spc8.rst
   :start-after: .. begin outline
   :end-before: .. end outline

Pins
----

Positions are pin centres in um from the block's south-west corner,
measured along the edge (y on the west and east edges, x on the north and
south edges). The pin placer chose each pin's slot within the stretch of
edge given to its group, so the bits of a bus are not in index order, and
the chip must take each bit's place from the abstract. Both levels keep the
same edges and groups, and the positions differ with the outline.

.. include:: integration_tables_spc.rst
   :start-after: .. begin pins
   :end-before: .. end pins

.. include:: integration_tables_spc8.rst
   :start-after: .. begin pins
   :end-before: .. end pins

Supply
------

The block's grid uses Metal1 rails, Metal5 straps and upright TopMetal1
straps in VDD and VSS pairs. It draws nothing on TopMetal2, which belongs to
the chip. Each rail is fed from the chip's TopMetal2 mesh through five
TopMetal1 taps on the block's horizontal centre line at 0.1, 0.3, 0.5, 0.7
and 0.9 of its width, VSS beside VDD. The taps are the VDD and VSS pin
shapes of the abstract.

.. include:: integration_tables_spc.rst
   :start-after: .. begin supply taps
   :end-before: .. end supply taps

.. include:: integration_tables_spc8.rst
   :start-after: .. begin supply taps
   :end-before: .. end supply taps

The chip's mesh must land a TopMetal2 strap on every tap. A VDD tap and its
VSS tap sit at the same height with their centres 15 um apart, so a
horizontal strap across a pair would short the rails, and the straps over
the taps run upright, one over each tap. The kit's rule TM2.bR asks for
5 um between TopMetal2 lines that run side by side for more than 50 um when
one of them is wider than 5 um, so two straps centred on a pair may be at
most 10 um wide.

The figures below hold the taps at their nominal voltage, so the drop is the
block's own, and the chip's mesh adds its drop on top. The specification
asks for 2% at 1.25 times the peak workload power, which is 1.6% at the
peak, and the drop is linear in the current. The EM limit is 35% of the
technology LEF's DC limit, which is half of the derated limit of 70%. The
hand-off reports ``CELL_ir.rpt`` and ``CELL_em.rpt`` give the same figures
with the corner and power that they rest on.

.. include:: integration_tables_spc.rst
   :start-after: .. begin supply figures
   :end-before: .. end supply figures

.. include:: integration_tables_spc8.rst
   :start-after: .. begin supply figures
   :end-before: .. end supply figures

Layers and abstract
-------------------

The abstract obstructs every layer that the block uses over the whole
outline. The chip draws nothing of its own inside the outline on those
layers and may route over the block only on the layers left free. Its
TopMetal2 over the block must leave room for the straps over the taps (see
Supply).

.. include:: integration_tables_spc.rst
   :start-after: .. begin layers
   :end-before: .. end layers

.. include:: integration_tables_spc8.rst
   :start-after: .. begin layers
   :end-before: .. end layers

Each signal pin of the abstract carries the gate area (``ANTENNAGATEAREA``)
and diffusion area (``ANTENNADIFFAREA``) of the cell pins on its net inside
the block, taken from the cell and memory LEFs. Diodes that the block's own
antenna repair placed on an input count as diffusion. The abstract gives no
partial metal area, so the chip's antenna check must also run on the merged
GDS.

Clocks
------

``clk`` enters on Metal2 at the south-west corner from the chip's clock pad
and must reach the block there. ``ring_clk`` and ``tck`` are asynchronous
to ``clk`` and to each other, and each has a tree of its own. The root net
of ``clk`` and the nets of the two buffer levels below it form the trunk,
which carries the rule ``clock_trunk`` of twice the least width and spacing
on Metal4 and Metal5 and is kept to those layers.

.. include:: integration_tables_spc.rst
   :start-after: .. begin clock trees
   :end-before: .. end clock trees

.. include:: integration_tables_spc8.rst
   :start-after: .. begin clock trees
   :end-before: .. end clock trees

Insertion delay and skew are taken from each clock pin to every register
and, for ``clk``, to the macros' clock pins, with the early and late
derates of the constraints, by ``make clock-tree`` on the sign-off run's
extraction. The specification limits the insertion delay of ``clk`` to
3.0 ns and its skew to 0.6 ns. Port budgets count from the mean clock
arrival at the block's registers, because the neighbours share the chip's
balanced clocks. The chip's clock tree must therefore deliver ``clk`` to the
block's pin so that the block's own insertion delay is matched by the
neighbours' arrival.

.. include:: integration_tables_spc.rst
   :start-after: .. begin clock insertion
   :end-before: .. end clock insertion

.. include:: integration_tables_spc8.rst
   :start-after: .. begin clock insertion
   :end-before: .. end clock insertion

Resets and start-up
-------------------

Each reset is asserted asynchronously and released through a two-stage
synchronizer, so its domain leaves reset on the second rising edge of its
clock after the pin rises. Each reset must be held for at least its minimum
length, counted in cycles of its own clock with the clock running. A reset
of one domain alone never starts a shadow load or a BIST run (Dacite-SPC
specification, section Clocks, resets and crossings).

.. list-table::
   :header-rows: 1
   :widths: 12 14 30 40

   * - Reset
     - Minimum
     - Own domain
     - Other domains, with this reset alone
   * - ``rst_n``
     - 4 ``clk`` cycles
     - Clears the core, its configuration and the error counters, and stops
       a BIST run
     - A pending shadow load is acknowledged without a load, so the ring
       must send ``ring_update`` again. A pending BIST start is acknowledged
       without a run. The TAP's status copy reads zero after the next
       transfer.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - Clears the ring's request side and keeps the shift register's
       contents
     - A shadow load that the core has already seen completes with the held
       contents, and one that it has not seen is cancelled.
   * - ``trst_n``
     - 4 ``tck`` cycles
     - TAP in Test-Logic-Reset with BYPASS selected and the status copy
       cleared. MBIST_CTRL keeps its value.
     - A BIST run in progress completes, and a start that the core has not
       seen is cancelled. The status copy is refreshed within two transfers.

Behind each synchronizer a test-mode mux passes either the synchronized
reset or, with ``test_mode`` high, the pin itself. From the mux a buffer
tree built by location reaches the reset pins. ``ring_rst_n`` reaches only
the ring's request and acknowledge registers, because the ring's shift
register keeps its contents through reset.

.. include:: integration_tables_spc.rst
   :start-after: .. begin reset
   :end-before: .. end reset

.. include:: integration_tables_spc8.rst
   :start-after: .. begin reset
   :end-before: .. end reset

After ``rst_n`` the block is not configured. It holds ``cand_ready`` low and
drops (and counts) every cluster until a shadow load has copied the register
ring. The chip brings the three blocks up in this order:

1. With ``clk``, ``ring_clk`` and ``tck`` running, hold ``rst_n``,
   ``ring_rst_n`` and ``trst_n`` low for at least their minimum lengths.
2. Release the three resets.
3. From the fifth rising edge of ``ring_clk`` after ``ring_rst_n`` rises,
   shift the three blocks' constants in (see Register ring).
4. Raise ``ring_update``, no earlier than three ``clk`` cycles after
   ``rst_n`` rises, because the core answers an earlier request without
   loading.
5. Wait 40 ``ring_clk`` cycles. Each block is then configured and raises
   ``cand_ready`` once its pipeline can take a candidate.
6. Offer candidates and start the cluster streams. Each loader drops
   clusters until the first end of event that it sees after the load, and
   the candidates of the events up to that one get results without pairs.

Steps 3 and 4 follow the Dacite-SPC specification, section Clocks, resets
and crossings.

Register ring
-------------

Each block's ring is a 464-bit shift register, and the three rings form one
chain of 1,392 bits from the first block's ``ring_si`` to the last block's
``ring_so``. With ``ring_clk``, ``ring_shift_en`` and ``ring_update`` common
to the three blocks, every idle ring shifts by one bit on each rising edge
of ``ring_clk`` with ``ring_shift_en`` high, bit 463 taking ``ring_si``. The
host therefore shifts the constants of the block at the far end of the chain
first, each block's 464 bits with bit 0 first. ``ring_so`` reads undefined
bits after power-up until the whole chain has been shifted once. The ring
map is the same at both levels.

A rising edge of ``ring_update`` requests a shadow load. The ring is then
busy until the core has copied it, at most 40 ``ring_clk`` cycles after the
edge, and ignores shifts and updates while busy (Dacite-SPC interface
reference, section Register ring). The host must wait those 40 cycles after
every ``ring_update`` edge before it shifts or updates again, because a
block that ignores a shift puts the chain out of step. The bound holds only
while no BIST run is in progress. A load requested during a run waits until
the run has ended.

The bench of each level's sign-off run (``test=ring_wait``) times the wait
over a sweep of candidate offsets against the ``ring_update`` edge, with
eight clusters in window and with two full regions, whose gather is the
longest (run record Ring wait at the longest gather).

.. include:: integration_tables_spc.rst
   :start-after: .. begin ring wait
   :end-before: .. end ring wait

.. include:: integration_tables_spc8.rst
   :start-after: .. begin ring wait
   :end-before: .. end ring wait

Port budgets
------------

Both levels have the same ports and the same constraints. Budgets count
from the mean clock arrival at the registers (see Clocks).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Ports
     - Input delay
     - Output delay
   * - ``cand_valid``, ``cand_data``
     - 2.9 ns
     -
   * - ``cand_ready``, ``res_valid``, ``res_data``
     -
     - 3.9 ns
   * - ``clus_*``
     - 3.6 ns
     -
   * - ``ring_si``, ``ring_shift_en``, ``ring_update``, ``ring_so``
     - 16 ns
     - 16 ns
   * - ``tms``, ``tdi``
     - 50 ns
     -
   * - ``tdo``
     -
     - 50 ns, from the falling edge of ``tck``
   * - ``scan_en``, ``scan_in``, ``scan_out`` (shift mode)
     - 16 ns
     - 16 ns

``tdo`` changes on the falling edge of ``tck``. Its budget is counted back
from the falling edge that follows the next rising edge, so the output
settles before the next TAP samples it. What the routed block leaves of the
half period is the outside's margin for the wiring to the next TAP and its
setup time (Dacite-SPC interface reference, section TAP).

.. include:: integration_tables_spc.rst
   :start-after: .. begin tdo
   :end-before: .. end tdo

.. include:: integration_tables_spc8.rst
   :start-after: .. begin tdo
   :end-before: .. end tdo

Port buffers
------------

Every signal port meets a buffer of its own within 50 um of its pin: an input
drives only that buffer, and an output is driven by it alone. The chip's wire
at a pin therefore loads a known cell, and the block adds only a short net of
its own, whose capacitance is given below as the pin capacitance. Each output
buffer is sized so that its transition at the slow corner stays within the
data paths' limit of 1.0 ns at the largest load of the hand-off model
(300 fF, and 600 fF at ``tdo`` and ``scan_out[0]``). Distances run from the
pin's centre to the centre of the buffer's pin, and transitions include the
block's own net. The clock pins drive the roots of their trees, which are
listed with their distances. These tables come from ``make port-buffers`` on
the routed layout of engineering change 1 of release 1.5 (run records ECO 1
and Release 1.5).

.. include:: integration_tables_spc.rst
   :start-after: .. begin port buffers
   :end-before: .. end port buffers

.. include:: integration_tables_spc8.rst
   :start-after: .. begin port buffers
   :end-before: .. end port buffers

Timing models
-------------

Each corner has a Liberty model (``CELL_slow.lib``, ``CELL_typ.lib``,
``CELL_fast.lib``), written in the functional mode on the sign-off
parasitics of its corner. The models carry no boundary load or driver of
their own, so the chip's own loads and drivers apply.

.. list-table::
   :header-rows: 1
   :widths: 45 45

   * - Arcs
     - Indexed by
   * - Setup, hold and recovery of every input
     - Transition at the input pin and at its clock pin
   * - Clock to every output
     - Transition at the clock pin and total load on the output
   * - Insertion delay of ``clk``, ``ring_clk`` and ``tck`` (minimum and
       maximum clock tree path)
     - Transition at the clock pin

The transitions are 0.01, 0.1, 0.25, 0.5, 1 and 2 ns, and the timer
extrapolates beyond them. The load index runs from 1 fF to 300 fF, and to
600 fF on ``tdo`` and ``scan_out[0]``. The capacitance of an output pin is
the block's own net behind it, which the timer adds to the chip's load,
and the output delays include the block's wire to the pin at every load.

The clock edge at a clock pin moves the block's insertion delay, so the
chip's timer must be given the transition at each clock pin (run record
Hand-off Liberty against flat timing, section Clock pins). The resets keep
no hold check, and the models hold no removal arcs. Scan shift and BIST are
not modelled.

``make views-timing`` times every port at each corner flat on the routed
block and through the model, at three operating points: 20 fF on the
outputs with ideal edges (light), 100 fF with a 1 ns edge at the inputs
(heavy), and the same with a 150 ps edge at the clock pins (edge). A model
may read a port up to 0.25 ns worse than flat timing, since it carries one
insertion delay for all registers, and no more than 0.02 ns better.

.. include:: integration_tables_spc.rst
   :start-after: .. begin liberty
   :end-before: .. end liberty

.. include:: integration_tables_spc8.rst
   :start-after: .. begin liberty
   :end-before: .. end liberty

Fill
----

The rows are filled with the kit's plain fill cells, widest first, and hold
no decap cells. The block has no metal or Activ density fill of its own, so
the chip's fill must cover it, and the kit's density rules are judged at the
chip.

Test
----

Scan
~~~~

In scan mode (``test_mode`` and ``scan_en`` high) ``clk`` and ``ring_clk``
run at 40 ns and the eight chains shift from ``scan_in`` to ``scan_out``.
Chain 7 holds the ``ring_clk`` registers, so the tester clocks both.
``test_mode`` is static, and with it high each reset synchronizer passes its
reset pin straight through.

The chains are counted in the routed DEF, following each one from
``scan_out`` back through the scan flip-flops' ``SCD`` inputs and any
buffers to ``scan_in``, and each flip-flop's clock back through the tree to
its port. The scan shift simulation of the routed netlist
(``make final-netsim``) must see every chain return its pattern after
exactly that many shifts, and the tables are refused where it did not. A
full load takes as many shift cycles as the longest chain.

.. include:: integration_tables_spc.rst
   :start-after: .. begin scan chains
   :end-before: .. end scan chains

.. include:: integration_tables_spc8.rst
   :start-after: .. begin scan chains
   :end-before: .. end scan chains

Memory BIST
~~~~~~~~~~~

The chip's tester drives the TAP with the BIST start-and-check sequence in
Serial Vector Format, with ``rst_n`` released and ``clk`` running at
7.5 ns. The sequence resets the TAP with ``trst_n`` and writes BFFF into
MBIST_CTRL, which selects all 14 macros and starts a run. It waits in
Run-Test/Idle, reads MBIST_STATUS and expects 8000 (done, no fail bit),
reads ERROR_STATUS without a check and leaves BYPASS selected. The TAP and
the sequences are the same at both levels.

A run keeps ``cand_ready`` low from the start until the last group of
macros is done. The specification puts a run of all 14 macros at 4 groups x
2 ports x 10 March operations x 256 words, which is 20,480 accesses, plus a
few cycles per element (Dacite-SPC specification, section Memory BIST). The
sequence's wait must cover the run with room for the start, the drain and
two status transfers.

.. include:: integration_tables_spc.rst
   :start-after: .. begin bist runs
   :end-before: .. end bist runs

.. include:: integration_tables_spc8.rst
   :start-after: .. begin bist runs
   :end-before: .. end bist runs

A BIST start discards every queued candidate that has not passed the event
check, counting each in ERROR_STATUS, and the loaders drop clusters until
their first end of event after the run, so a run during data taking loses
those candidates and events.

The cycles of a sequence are counted by following every statement through
the TAP controller's states on the default paths that the simulator's
replay takes. A 4-bit instruction scan from Run-Test/Idle back to
Run-Test/Idle takes 10 cycles, a 16-bit data scan 21, and a TRST statement
none. Each scan is split into the registers that the blocks' instructions
select, which gives the block that each step addresses and the register it
reads or writes. The tables below are the same for both levels.

.. include:: integration_tables_spc.rst
   :start-after: .. begin bist sequence
   :end-before: .. end bist sequence

.. include:: integration_tables_spc.rst
   :start-after: .. begin bist sequence copy
   :end-before: .. end bist sequence copy

.. include:: integration_tables_spc8.rst
   :start-after: .. begin bist sequence copy
   :end-before: .. end bist sequence copy

BIST through the chain of three
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip chains the three TAPs, each block's ``tdo`` driving the next
block's ``tdi``, with ``tck``, ``tms`` and ``trst_n`` common to the three.
Here the blocks are numbered from the tester's ``tdi``, block 0 first. The
chained sequence addresses one block at a time and holds the others in
BYPASS with the header and trailer statements of Serial Vector Format
(``HIR``, ``TIR``, ``HDR``, ``TDR``). A header is shifted in first, so it
covers the blocks between the addressed block and the tester's ``tdo``. A
trailer covers those between the tester's ``tdi`` and the addressed block.
Both stay in force until the next statement of their kind (Serial Vector
Format lecture slides, section Offset Commands). Each block in BYPASS adds
its 4-bit instruction register, written 1111 and captured as 0001, and its
1-bit bypass register, captured as 0 (Dacite-SPC interface reference,
section TAP). Every mask of an offset is all ones unless the table gives
one.

.. include:: integration_tables_spc.rst
   :start-after: .. begin bist chain
   :end-before: .. end bist chain

.. include:: integration_tables_spc.rst
   :start-after: .. begin bist chain copy
   :end-before: .. end bist chain copy

.. include:: integration_tables_spc8.rst
   :start-after: .. begin bist chain copy
   :end-before: .. end bist chain copy

Before any start the sequence writes a signature into each block's
MBIST_CTRL through the whole chain with no offsets (5A00, 5A01 and 5A02 in
blocks 0, 1 and 2, start bit clear) and reads the three back. Each start
reads its own block's signature under its offsets before it writes BFFF,
and each check reads BFFF back from the block that it addresses and writes
the signature again. A last scan through the whole chain expects the three
signatures in their blocks and leaves 3FFF in every MBIST_CTRL (all macros
selected, no start). A header or trailer one register short or long then
reads or writes another block's register and fails at that scan or a later
one. The one exception is an instruction header one register short while
the blocks that it covers hold BYPASS: the instruction register nearest
``tdo`` keeps its captured 0001, which also selects BYPASS, so the chain
behaves as with the right header. The TAPs have no identification
register, so a consistent renumbering of the blocks is not seen either.

The three runs overlap, and the wait counts from the last start. A block's BIST run draws less power than its peak workload
(``make bist-power``), so three overlapping runs draw less than three
blocks at peak.

``make svf-replay`` replays the sequence of one block on the routed
netlist. ``make svf-chain`` replays the chained sequence through three
copies of the routed netlist in one chain, each copy with its own ``clk`` at
its own phase and its own ``rst_n``, and with the rings chained too, and
``make svf-chain-rtl`` replays the same chain on the RTL. Each replay runs a
second time with read data bit 5 of macro 3
(``u_front.u_banks.g_layer[0].g_region[3]``) stuck at 1, in block 1 alone
for the chain. It must then fail at that block's MBIST_STATUS compare and
at no other statement, with fail bit 3 the only fail bit set in any block. Each replay then runs
on two copies of the sequence written by ``tests/netlist/svf_offsets.py``,
with every offset one register short and one register long, and must see
both fail. The player changes ``trst_n`` on a falling edge of ``tck`` and starts the next statement on the falling edge after it,
so it plays one cycle more than the count above for each TRST statement.
The replays run without timing, so the ``tdo`` to ``tdi`` path between
blocks rests on each block's output budget.

.. include:: integration_tables_spc.rst
   :start-after: .. begin bist replays
   :end-before: .. end bist replays

.. include:: integration_tables_spc8.rst
   :start-after: .. begin bist replays
   :end-before: .. end bist replays
