Integration notes
=================

The block ``spc`` is delivered as a hard macro with its GDS, LEF abstract,
Liberty models at the slow, typical and fast corners, netlist, SPEF and one
SDC per mode. The chip places it three times, once per tracking station, and
daisy-chains the three register rings and TAPs.

Timing models
-------------

The Liberty models agree with flat timing of the routed block on every port
to within 6 ps at each corner, measured with 20 fF on every output and an
ideal edge on every input (run record Hand-off Liberty against flat
timing). The models carry no boundary load or driver of their own, so the
chip's own loads and drivers apply.

Abstract
--------

Each signal pin of the LEF abstract carries the gate area (``ANTENNAGATEAREA``)
and diffusion area (``ANTENNADIFFAREA``) of the cell pins on its net inside
the block, taken from the cell and memory LEFs. Diodes that the block's own
antenna repair placed on an input count as diffusion. The abstract gives no
partial metal area, so the chip's antenna check must also run on the merged
GDS.

Clocks and resets
-----------------

``clk`` enters at the south-west corner from the chip's clock pad and must
reach the block there. ``ring_clk`` and ``tck`` are asynchronous to ``clk``
and to each other. Each reset is asserted asynchronously, and each must be
held for at least the minimum length in the specification's reset table.
Releasing ``rst_n`` leaves the block unconfigured: the ring must then be
updated (``ring_update``) before candidates are taken.

Port budgets
------------

Port budgets count from the mean clock arrival at the block's registers,
because the neighbours share the chip's balanced clocks. The chip's clock
tree must therefore deliver ``clk`` to the block's pin so that the block's
own insertion delay is matched by the neighbours' arrival.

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
settles before the next TAP samples it. The routed block leaves 48.9 ns of
the half period to the chip (Dacite-SPC interface reference, section TAP).

Supply
------

The block's grid uses Metal1 rails, Metal5 and TopMetal1. It draws nothing on
TopMetal2, which belongs to the chip. Each rail is fed from the chip's
TopMetal2 mesh through five TopMetal1 taps on the block's horizontal centre
line at 0.1, 0.3, 0.5, 0.7 and 0.9 of its width, VSS beside VDD. Signals use
Metal1 to Metal5.

The peak workload draws 61.36 mW at the typical corner. With the taps held
at their nominal voltage, the block's own static drop and its worst supply
current density are as follows (whole sign-off run of the layout filled
widest first, and ``make supply-em`` on it).
The limit of 1.6% at the peak power is the specification's 2% at 1.25 times
that power. The drop is the block's own, and the chip's mesh adds its drop
on top.

.. list-table::
   :header-rows: 1
   :widths: 12 30 29 29

   * - Rail
     - Static IR drop (limit 1.6%)
     - Worst wire, share of the DC limit (limit 35%)
     - Worst via, share of the DC limit (limit 35%)
   * - VDD
     - 0.54% (6.5 mV)
     - 33.6%, Metal1 rail
     - 12.6%, Via1
   * - VSS
     - 0.52% (6.3 mV)
     - 21.8%, Metal1 rail
     - 10.8%, Via1

The IR reports are the sign-off run's ``ir/`` folder and the EM report is
``build/owncheck/supply_em.tsv``, both written by ``make signoff``.

Fill
----

The rows are filled with the kit's plain fill cells, widest first, and hold
no decap cells. The block has no metal or Activ density fill of its own, so
the chip's fill must cover it, and the kit's density rules are judged at the
chip.

Test
----

The chip's tester drives the TAP with the BIST start-and-check sequence in
Serial Vector Format (``tests/cases/mbist.svf``), which selects every macro,
waits for the run and checks that every macro passed. In scan mode
(``test_mode`` and ``scan_en`` high) ``clk`` runs at 40 ns and the eight
chains shift through ``scan_in`` and ``scan_out``; chain 7 is clocked by
``ring_clk``. The TAP's flip-flops are not on a chain.
