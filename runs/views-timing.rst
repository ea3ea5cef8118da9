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

On the layout of commit b29352f the inputs agree to within 1 ps at every
corner. The outputs do not: the model puts every output later than flat
timing.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, model minus flat
     - Hold, model minus flat
   * - slow
     - -0.095 to 0.000 ns
     - 0.000 to +0.084 ns
   * - typ
     - -0.061 to 0.000 ns
     - 0.000 to +0.052 ns
   * - fast
     - -0.039 to 0.000 ns
     - 0.000 to +0.035 ns

The largest gap is at ``res_data[6]`` at each corner, and ``ring_so`` and
``tdo`` show it too. Flat timing puts ``res_data[6]`` 2.533 ns (minimum)
and 2.579 ns (maximum) after the clock port at the slow corner, behind
1.733 ns of insertion that includes the result register's clock gate. A
later output is pessimistic for setup at the chip's receiving registers,
but optimistic for hold by up to 0.084 ns. The item stays open in
``signoff/pending``, and the integration notes ask for that much hold
margin on the outputs. The cause inside the model writer was not found.

Not checked: the models' hold and setup arcs of the scan ports and the
resets, which the comparison leaves out, and the models at other loads and
input slews than 20 fF and an ideal edge.
