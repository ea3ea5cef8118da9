Release 1.0
===========

Release 1.0 is commit f40ba2b: the RTL frozen at commit 276150b, the layout
flow of commit b95dfcd (the tree buffers spread along the VDD rails) and
the bench of commit f40ba2b. Both runs below started from a clean checkout
of that commit with an empty build folder, at eight threads.

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` rebuilt synthesis, the
layout and the GDS, ran the whole sign-off with the kit's extra DRC rules
and the project's own checks, and wrote the hand-off views. It took
63 minutes, most of it the extra DRC decks, and it renewed
``runs/signoff.csv``. Its DEF is the same, byte for byte, as the one of the
EM runs (run record Supply EM on the VDD rail at the v channel)::

   PASS  slack        60 of 60 items passed, 466 s
   PASS  lvs          10 of 10 items passed, 984 s
   PASS  ir           2 of 2 items passed, 1008 s
   PASS  mutants      2 of 2 items passed, 1375 s
   PASS  drc          3 of 3 items passed, 2601 s
           note: density was not checked
   SIGNOFF PASS spc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``signoff run signoff/spc.toml --release -j 6 --out build/signoff_release``
ran on the same checkout once the layout stood, beside the first run, and
took 23 minutes. At this size the release run leaves the kit's extra DRC
rules out, which the first run had judged::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1023 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS spc: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff/pending`` was empty in both.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack, func and bist, slow corner
     - +0.604 ns (``beat_distance[16]`` of the gather to a conversion
       lane's product)
   * - Worst setup slack, shift, slow corner
     - +5.441 ns; recovery from ``rst_n`` +0.735 ns (was +1.975 ns on the
       layout of commit 7ef7580)
   * - Worst hold slack, fast and slow corner
     - +0.057 ns and +0.077 ns, both into SRAM data pins
   * - ``tdo`` against the next rising edge of ``tck``, slow corner
     - 48.92 ns
   * - Peak workload power, typical corner
     - 61.49 mW
   * - Static IR drop at peak power, VDD and VSS
     - 0.529% and 0.520% (0.661% and 0.650% at 1.25 times)
   * - Worst supply EM, wire and via, VDD and VSS
     - 21.1% and 10.3%, 20.0% and 10.8% of the DC limit
   * - Clock insertion and skew of ``clk``, slow and fast
     - 1.719 to 2.208 ns, 0.489 ns; 0.739 to 0.953 ns, 0.214 ns
   * - Clock trunk nets
     - 535.7, 503.6 and 1,069.4 um, all 0.40 um wide
   * - BIST power against the peak workload
     - 53.62 mW against 61.49 mW
   * - Utilization, outline
     - 51.8% (cells 1.040 mm2), 2,566.2 x 1,833 um
   * - Coverage, mutants
     - 99.44% of lines and 94.47% of branches; 28 of 30 and 18 of 20
   * - Routed netlist against the RTL
     - equivalent, 4,574 of 4,574 compare points
   * - Netlist simulations
     - 8 of 8 chains intact, 0 unknown control outputs in 14, every macro
       passes the SVF replay, which fails on a stuck cell as it must
   * - Liberty models against flat timing
     - within 0.005 ns at every corner and operating point
   * - Own checks on broken inputs
     - each of the 9 failed on its broken input, as it must, in 5.4 minutes

Known limits
------------

None of these is a miss of a target. They are listed so that the chip
team and later work see them.

- The sign-off's own mutant check still counts four survivors (2 of 30 and
  2 of 20, inside the bars). ``make mutant-proofs`` proves each harmless in
  a miter from an arbitrary start, two of them with assumed facts of the
  core controller (run record Mutant proofs). It runs outside CI. On the
  release checkout all 10 proofs passed, at four threads.
- The sign-off's RTL-to-netlist comparison rests 382 of its 31,007 compare
  points, the pair lanes' scores, on 20,000 random cycles, as its report
  notes. ``make equiv-final`` proves every compare point.
- The kit's density rules are not run on the block, which has no metal or
  Activ fill of its own. They are left to the chip's fill (integration
  notes, section Fill).
- The bench times the ring's busy time with a gather of eight clusters per
  layer, 11 to 14 ``ring_clk`` cycles against the bound of 40. A gather
  through two full regions of clusters mostly out of window is longer and
  is not timed.
- The BIST sequence addresses one TAP. Its form for the chip's chain of
  three TAPs is given in the integration notes and has not been simulated.
- The Liberty models are compared with flat timing in the functional mode
  at three operating points. Other loads and transitions between the index
  points, output slews, and the shift and BIST modes are not compared.
