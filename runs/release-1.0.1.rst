Release 1.0.1
=============

Release 1.0.1 is commit 3fe644e: the RTL of release 1.0 with the lane count
moved into the package, the planned reset trees of the layout flow, the
bench that follows the design's lane count and times the longest ring wait,
and the three-TAP BIST sequence. The runs below started from a clean
checkout of commit 0736c15 with an empty build folder, at eight threads.
Commit 3fe644e changes only the broken input of one own check against it
(see below).

Changes from release 1.0:

- Reset trees planned and built by ``flow/reset_tree.tcl`` (run record Reset
  distribution, review row R17). The layout changed with them.
- The longest shadow-load wait derived in the specification and timed by
  ``test=ring_wait`` (run record Ring wait at the longest gather, R18).
- ``tests/cases/mbist_chain3.svf`` replayed on three chained copies of the RTL
  and of the final netlist, and carried in the hand-off views (run record BIST
  sequence through three TAPs, R19).
- ``spc_pkg::LANES`` as the one lane count of design and bench, and
  ``make bench-lanes`` running the same bench at eight lanes.

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` rebuilt synthesis, the
layout and the GDS, ran the bench at eight lanes, the whole sign-off with the
kit's extra DRC rules and the project's own checks, and wrote the hand-off
views. It took 62 minutes and renewed ``runs/signoff.csv``. Its DEF
is the same, byte for byte, as the one of trial rt9::

   PASS  slack        60 of 60 items passed, 810 s
   PASS  ir           2 of 2 items passed, 1118 s
   PASS  mutants      2 of 2 items passed, 1481 s
   PASS  drc          3 of 3 items passed, 2429 s
   SIGNOFF PASS spc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

In that run, 8 of the 9 own checks failed on their broken inputs as they
must. The clock-tree check passed on its broken input, in which the trunk's
last buffer was made an sg13g2_buf_1: in the new tree that buffer drives
the whole tree below it, so insertion rose by less than the limit's margin
and skew did not move. Commit 3fe644e weakens the strongest buffer below it
instead, and ``make signoff THREADS=8`` on the checkout moved to that
commit reran only that step, since no other step's inputs changed::

   failed as it must  clock-tree  26 s  FAIL slow func clk: 8283 sinks (56 macro pins), insertion 1.791 to 2.829 ns, skew 1.038 ns, ...
   bad inputs: 9 of 9 checks failed as they must

``signoff run signoff/spc.toml --release -j 6 --out build/signoff_release``
ran on the same checkout once the first run had renewed
``runs/signoff.csv``, and took 20 minutes. At this size the release run
leaves the kit's extra DRC rules out, which the first run had judged::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1038 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS spc: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff/pending`` was empty in both.

Before these runs, the layout of trial rt8 (commit 34e6e7a) also had a whole
sign-off that passed from a clean checkout, but its last global route kept 1
track of overflow in a bank strip, which review case R3 excludes. Commit
eaad851 took the spacing rule off the reset trees' level-1 nets, and the
release was built again. A release run on the rt8 layout, started before its
record was renewed, failed only the record check, since setup slack and
power had moved from release 1.0's figures by more than the record allows
(0.400 against 0.604 ns within 0.15, 62.80 against 61.49 mW within 1.23).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack, func and bist, slow corner
     - +0.370 ns (a bank's read register into the gather's keep logic)
   * - Worst setup and recovery slack, shift, slow corner
     - +5.464 ns; recovery from ``rst_n`` +4.456 ns (+0.735 ns in release
       1.0)
   * - Worst recovery slack, func and bist, slow corner
     - +4.556 ns (+0.765 ns in release 1.0)
   * - Worst hold slack, fast and slow corner
     - +0.058 ns and +0.135 ns
   * - ``tdo`` against the next rising edge of ``tck``, slow corner
     - 48.92 ns
   * - Peak workload power, typical corner
     - 62.83 mW
   * - Static IR drop at peak power, VDD and VSS
     - 0.620% and 0.622% (0.776% and 0.778% at 1.25 times)
   * - Worst supply EM, wire and via, VDD and VSS
     - 19.6% and 10.6%, 19.4% and 12.3% of the DC limit
   * - Clock insertion and skew of ``clk``, slow and fast
     - 1.839 to 2.289 ns, 0.450 ns; 0.793 to 1.007 ns, 0.214 ns
   * - Clock trunk nets
     - 156.2, 1,001.8 and 938.3 um, all 0.40 um wide
   * - Reset trees
     - core: 1,285 buffers in five levels, every reset pin 7 cells below the
       synchronizer; TAP: 21 buffers in three levels
   * - BIST power against the peak workload
     - 54.82 mW against 62.83 mW
   * - Utilization, outline
     - 52.0% (51.98%, cells 1.049 mm2), 2,566.2 x 1,833 um
   * - Last global route
     - no overflow
   * - Bench at four and eight lanes
     - 12 of 12 runs each; interval 16 and 8, latency 44 and 36 cycles
   * - Ring wait, two full regions
     - 18 (one cluster per layer in window) and 21 (eight) ``ring_clk``
       cycles at four lanes, 18 and 19 at eight, against 40
   * - Coverage, mutants
     - 99.44% of lines and 94.47% of branches; 28 of 30 and 18 of 20
   * - Routed netlist against the RTL
     - equivalent, 4,574 of 4,574 compare points
   * - Netlist simulations
     - 8 of 8 chains intact, 0 unknown control outputs in 14, every macro
       passes the SVF replay of one block and of three chained blocks, and
       each replay fails on a stuck cell as it must
   * - Liberty models against flat timing
     - within 0.004 ns at every corner and operating point
   * - Own checks on broken inputs
     - each of the 9 failed on its broken input, as it must

Known limits
------------

None of these is a miss of a target. They are listed so that the chip
team and later work see them.

- The sign-off's own mutant check still counts four survivors (2 of 30 and
  2 of 20, inside the bars). ``make mutant-proofs`` proves each harmless in
  a miter (run record Mutant proofs). It runs outside CI and was not run
  again for this release, whose RTL changed only in where the lane count is
  set.
- The sign-off's RTL-to-netlist comparison rests 376 of its 31,007 compare
  points, the pair lanes' scores, on 20,000 random cycles, as its report
  notes. ``make equiv-final`` proves every compare point.
- The kit's density rules are not run on the block, which has no metal or
  Activ fill of its own. They are left to the chip's fill (integration
  notes, section Fill).
- The router's crosstalk estimate names the core reset tree's root net at
  placement (0.65 of the supply) and no tree net once routes exist. The
  sign-off command has no noise check.
- Utilization is 51.98% against the 52% bar, with 0.02 points left.
- The ring wait is simulated at the three phases of ``clk`` against
  ``ring_clk`` that the bench's periods give, and late-resolving
  synchronizers are counted in the derivation only.
- The chained BIST replay runs without timing, so the ``tdo`` to ``tdi``
  timing between blocks is not simulated, and a header or trailer a whole
  instruction register short would pass the bypass compares.
- The bench at eight lanes checks the bench and the RTL in simulation only.
  Coverage, mutants and gate-level runs at eight lanes were not run.
- The Liberty models are compared with flat timing in the functional mode
  at three operating points. Other loads and transitions between the index
  points, output slews, and the shift and BIST modes are not compared.
