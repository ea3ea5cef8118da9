Ring wait at the longest gather
===============================

The interface reference promises a free register ring by the 40th rising
edge of ``ring_clk`` after the ``ring_update`` edge, with no BIST run in
progress. The bench had timed the wait only with eight clusters per layer
in window, at 11 to 14 cycles. A candidate whose windows span two regions
that each hold 32 clusters of its event takes longer, because the gather
reads every stored cluster of both regions, 32 list indices, whether any of
them is in window or not.

The specification (section Shadow load wait) now derives the longest wait.
The controller holds the window unit from the fourth ``clk`` edge after the
``ring_update`` edge. The worst phase puts one such candidate into the
gather on that edge and the next into the region select stage. The core
then loads its shadow registers and drops the acknowledge on edge 84, 622.5
to 630 ns after the ``ring_update`` edge, and the ring shifts again on the
18th ``ring_clk`` edge, or the 19th with late synchronizers. Eight clusters
per layer in window add 64 / ``LANES`` - 1 lane cycles, which gives 21 at
four lanes and 19 or 20 at eight. The bound of 40 holds while a candidate's
reads take up to 80 cycles.

Bench
-----

``test=ring_wait`` keeps its sweep of one offset per candidate interval
(16 at four lanes) with eight clusters in window and adds the two-region case with the queue full, 8 candidates of
the event at the head and 248 of the next behind them. The event's windows
lie across the third boundary of both layers (x 31,500 and slope -1,500
with the bench's base constants), and its 64 clusters per layer hold one or
eight pairs in window. The event starts 90 to 121 ``clk`` edges before the
``ring_update`` edge, which moves the candidates' 32-cycle rhythm across
the request. Each of the 64 timed updates fails the run above 40 cycles.
The per-update code of the old sweep moved into a task shared by both.

At the worst offset (start 96 edges ahead) the core followed the table of
the specification edge for edge: the second candidate entered the gather
on edge 36, the gather emptied on edge 72, the back end on edge 82, the
shadow load came on edge 83 and the acknowledge fell on edge 84. The probe
for this ran on a copy of the bench in the build folder.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        17 of 17 items passed, 121 s
   [1858951300] ring busy for at most 14 ring_clk cycles over 16 offsets, eight clusters in window
   [1858951300] ring busy for at most 18 ring_clk cycles over 32 offsets, two full regions, 1 in window
   [1858951300] ring busy for at most 21 ring_clk cycles over 32 offsets, two full regions, 8 in window

These come from ``make sram-model`` and ``signoff run signoff/spc.toml
--only lock,design,bench -j 4 --out build/signoff_rw`` on commit 90f9ad4
with this change. The simulator ran ``test=ring_wait`` alone in 5.7 s with
its compile and the macro model's timing checks off, and printed the same
three figures. ``make bench-lanes``,
the same bench on the package at ``LANES`` = 8, gave 9 (over 8 offsets), 18
and 19.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before, commit 90f9ad4
     - After
   * - Wait, eight clusters in window
     - 11 to 14 ``ring_clk`` cycles
     - 11 to 14
   * - Wait, two full regions, one cluster per layer in window
     - not timed
     - 12 to 18 (derived 18)
   * - Wait, two full regions, eight per layer in window
     - not timed
     - 15 to 21 (derived 21)
   * - ``test=ring_wait``, Verilator wall time
     - 0.6 s
     - 2.9 s
   * - Bench, all 12 runs, simulation time
     - 3.4 s
     - 5.6 s
   * - Coverage, lines and branches
     - 99.44%, 94.47%
     - 99.44%, 94.47%
   * - Mutants, all modules and control logic
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20

Coverage and mutants come from ``signoff run signoff/spc.toml --only
lock,design,bench,coverage,mutants -j 4 --out build/signoff_rw2`` (12
minutes). The four survivors are those of the run record Mutant proofs.

Slower copies
-------------

Each copy below is the RTL with one change, in the build folder, with the
bench reduced to ``test=ring_wait``.

.. list-table::
   :header-rows: 1

   * - Copy
     - Result
   * - The gather reads one bank per layer and cycle, so a two-region
       window takes 64 cycles
     - passes, at most 25 and 28 cycles against 30 and 33 derived
   * - The gather reads one bank every other cycle, 128 cycles for a
       two-region window
     - fails at the first two-region offset, after the eight-cluster sweep
       passed at 21 at most
   * - The window unit takes candidates while the controller holds it
     - fails at the first offset of the eight-cluster sweep
   * - The controller holds the window unit 128 cycles late
     - fails the same way

.. code-block:: text

   [383760000] ring_wait: ring busy for 49 ring_clk cycles after the update edge, 40 at most
   BENCH FAIL

   ring_wait: cycle 3544: wrong result for candidate 20 (event 12013, id 20, tag 237, x 40000, slope 0, accepted at cycle 3055)
     seen     id 20 | y -9 u 3.0 v 3.0 | - | - | -
     expected id 20 | - | - | - | - (all invalid)

The third row confirms review case R15: a window unit that keeps taking
gathers a candidate whose event arrived after the request, and the model
allows only an all-invalid result for it. The first row shows the margin
in the bound, and also that the sweep covers one 32-cycle rhythm only: for
a gather slower than that, the offsets reach part of its rhythm, and the
measured figure falls short of the derived one. This closes the untimed
wait listed under Known limits in the run record Release 1.0.

Not checked
-----------

- Synchronizers that resolve late, which the derivation counts and the
  simulation cannot show.
- Phases of ``clk`` against ``ring_clk`` other than the three that the
  bench's periods give (edge 1 at 0.05, 2.55 or 5.05 ns after the
  ``ring_update`` edge). The derived figure holds for any phase.
- The two-region case on gate-level netlists, and at 16 lanes.
- A shadow load that waits for a BIST run, which the bound leaves out.
