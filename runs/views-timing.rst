Hand-off Liberty against flat timing
====================================

``make views-timing`` times every port of the block twice at each corner:
flat, on the routed layout with the hand-off SPEF of that corner, and
through the hand-off Liberty model in a wrapper with the same ports. Both
sessions take the same boundary constraints (the three clocks at their
ports, propagated, zero input and output delays, 20 fF loads, scan held
off) and report each port's worst setup and hold slack. The model may read
a port worse than flat timing by up to 0.25 ns, since it carries one
insertion delay for all registers, but better by no more than 0.02 ns.

The first model session left its clocks ideal, and every port differed by
the clock's insertion delay (inputs 1.59 ns worse, outputs 1.80 ns better
at the slow corner). The model carries that delay as clock tree arcs on
``clk`` (1.59 ns minimum and 1.89 ns maximum at the slow corner), which
count only when the clock is propagated, so both sessions now propagate it.
A fast model compared with the slow flat timing failed on 527 of the 540
slacks, and a missing flat table stops the comparison with an error.

On the layout of commit b29352f the first models agreed with flat timing
on every input to within 1 ps, but put every output later than flat timing,
by up to 0.095 ns for setup and 0.084 ns for hold at the slow corner, worst
at ``res_data[6]``. The model's SDC still held the boundary's output load
(``set_load 0.020 [all_outputs]``), and ``write_timing_model`` adds that load
to every index of an output arc's table. At the slow corner the result
drivers take about 4.7 ns per pF, so 20 fF moved each output by 0.095 ns.
The model's SDC now leaves out the output loads as well as the input
drivers, which the writer would add to every input arc in the same way.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, model minus flat, before
     - Hold, before
     - Setup, after
     - Hold, after
   * - slow
     - -0.095 to 0.000 ns
     - 0.000 to +0.084 ns
     - 0.000 to +0.006 ns
     - -0.005 to 0.000 ns
   * - typ
     - -0.061 to 0.000 ns
     - 0.000 to +0.052 ns
     - 0.000 to +0.005 ns
     - -0.004 to 0.000 ns
   * - fast
     - -0.039 to 0.000 ns
     - 0.000 to +0.035 ns
     - 0.000 to +0.005 ns
     - -0.005 to 0.000 ns

A positive difference is a model slack larger than flat timing's. The
largest is now 6 ps for setup at ``tdo``, inside the 0.02 ns that the
comparison allows, and every corner passes. A trial that also left out the
timing derates changed nothing, so the derates stay in the model's SDC.

Not checked: the models' hold and setup arcs of the scan ports and the
resets, which the comparison leaves out, and the models at other loads and
input slews than 20 fF and an ideal edge.
