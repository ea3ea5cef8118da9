Release 1.1
===========

Release 1.1 is commit 9e2cb04 and holds both levels: ``spc`` at four pair
lanes, signed off again with the gather's read limit (design review D1), and
``spc8`` at the plan's eight lanes, released for the first time. Its
changes since release 1.0.1:

- The gather ends a layer's reads once the layer has kept eight clusters,
  and the project's dense-window bench checks the latency and interval of
  dense events at both lane counts (run record Gather read limit).
- ``spc8`` has its own outline, 2,676.00 x 1,911.42 um, whose die area now
  stands in the locked limits (run records Outline of spc8 and Closure of
  spc8).
- The layout's data slew target of 1.0 ns (run record Weak buffer on the
  worst setup path).
- The hand-off views carry the cell's name, ``spc`` or ``spc8``, and read
  back with it (run record Hand-off views of spc8).
- The chained BIST sequence tells the three blocks apart, and its replays
  fail with the offsets one register short or long (run record Header and
  trailer alignment of the chained BIST sequence).
- ``make grt-overflow`` checks the last global route for review case R3 in
  CI and in ``make signoff`` (run record Bank strip overflow after the
  gather change).

Runs
----

A clean clone of commit 9e2cb04 with an empty build folder ran ``make
signoff SIGNOFF_ARGS=--record``, both levels side by side at 7 and 8
threads, in 77 minutes. The whole sign-off of each level ran with the kit's
extra DRC rules::

   spc:  PASS  drc          3 of 3 items passed, 2654 s
   spc:  PASS  goals        6 of 6 items passed, 0 s
   spc:  SIGNOFF PASS spc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   spc8: PASS  drc          3 of 3 items passed, 3134 s
   spc8: PASS  goals        7 of 7 items passed, 0 s
   spc8: SIGNOFF PASS spc8: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check had no locked copy to compare with in that checkout and
counted as not applicable there. The ``--record`` runs wrote the same
figures to ``runs/signoff.csv`` as it held, because both layouts are those
of commit b937932, rebuilt byte for byte at the pinned thread counts (the
DEF of each equals the one that runs spc-gather and spc8-closure read).

The project's checks passed at both levels, each with its broken input::

   spc:  OPEN spc/grt-overflow: review case R3: the last global route of run spc-gather leaves 2 gcell edges 1 track over capacity, ...
   spc:  PASS slow func clk: 8293 sinks (56 macro pins), insertion 1.644 to 2.044 ns, skew 0.401 ns, late spread 0.228 ns
   spc:  equiv: final is equivalent to the rtl
   spc:  svf-chain: pass
   spc:  bad inputs: 11 of 11 checks failed as they must
   spc8: OPEN spc8/grt-overflow: review case R3: the last global route of run spc8-closure leaves 1 gcell edge 1 track over capacity, ...
   spc8: PASS slow func clk: 9283 sinks (56 macro pins), insertion 2.153 to 2.706 ns, skew 0.553 ns, late spread 0.326 ns
   spc8: failed as it must  names check on broken views: 9 of 9 faults found
   spc8: bad inputs: 11 of 11 checks failed as they must

The release runs followed on the same checkout, moved beside the project so
that the lock check finds its locked copy (``signoff run signoff/LEVEL.toml
--release -j 7`` and ``-j 8``, side by side)::

   spc:  PASS  lock         3 of 3 items passed, 0 s
   spc:  PASS  drc          3 of 3 items passed, 692 s
   spc:          note: the kit's extra rules were not run: this is a release of over 10,000 cells
   spc:  PASS  record       22 of 22 items passed, 0 s
   spc:  SIGNOFF PASS spc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   spc8: PASS  lock         3 of 3 items passed, 0 s
   spc8: PASS  drc          3 of 3 items passed, 914 s
   spc8: PASS  goals        7 of 7 items passed, 0 s
   spc8: PASS  record       21 of 21 items passed, 0 s
   spc8: SIGNOFF PASS spc8: 30 passed; not applicable: frozen, rebuilt, levels, faults

Both took 19 to 20 minutes.

At this size the release runs leave the kit's extra DRC rules out, which the
first runs had judged.

Figures
-------

.. list-table:: Release 1.0.1 and release 1.1, slow corner unless named
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``spc``, release 1.0.1
     - ``spc``, release 1.1
     - ``spc8``, release 1.1
   * - Worst setup slack, func and bist
     - +0.370 ns
     - +0.911 ns
     - +0.482 ns
   * - Worst setup slack, shift
     - +5.464 ns
     - +4.612 ns
     - +4.675 ns
   * - Worst hold slack, fast and slow
     - +0.058 ns, +0.135 ns
     - +0.059 ns, +0.133 ns
     - +0.054 ns, +0.127 ns
   * - Peak workload power, typical corner
     - 62.83 mW
     - 61.30 mW
     - 85.95 mW
   * - Static IR drop at peak power, worst rail
     - 0.622%
     - 0.500%
     - 0.646%
   * - Worst supply EM, VDD and VSS wire
     - 19.6%, 19.4%
     - 29.1%, 17.5%
     - 28.4%, 23.0%
   * - Clock insertion and skew of ``clk``
     - 1.839 to 2.289 ns, 0.450 ns
     - 1.644 to 2.044 ns, 0.401 ns
     - 2.153 to 2.706 ns, 0.553 ns
   * - BIST power against the peak workload
     - 54.82 against 62.83 mW
     - 54.70 against 61.30 mW
     - 55.62 against 85.95 mW
   * - Cells at synthesis, routed cells, utilization
     - 46,234, 1.049 mm2, 52.0%
     - 46,371, 1.045 mm2, 51.9%
     - 56,025, 1.229 mm2, 51.3%
   * - Last global route
     - no overflow
     - 2 edges, 1 track each (open)
     - 1 edge, 1 track (open)
   * - Interval and latency, bench
     - 16 and 44 cycles
     - 16 and 44 cycles; 48 with 16 and 32 clusters in window
     - 8 and 36 cycles; 40 with 16 and 32 clusters in window
   * - Coverage, mutants
     - 99.44%, 94.47%; 28 of 30, 18 of 20
     - 99.45%, 94.59%; 28 of 30, 18 of 20
     - 99.27%, 94.37%; 28 of 30, 18 of 20
   * - Chained BIST sequence
     - 4,494 tck, offsets one register off pass in 14 of 40 single cases
     - 4,812 tck (481.2 us at 10 MHz), 4 of 48
     - the same
   * - Liberty models against flat timing
     - within 0.004 ns
     - within 0.004 ns
     - within 0.003 ns
   * - Own checks on broken inputs
     - 9 of 9
     - 11 of 11
     - 11 of 11

The integration notes' tables of both levels were generated from this
build (``make integration-tables RUN=release-1.1 COMMIT=9e2cb04``).

Open
----

Each level keeps one row in ``signoff/pending``, under the project's own
overflow check, and none under the sign-off's checks:

- ``spc/grt-overflow``: 2 gcell edges 1 track over at the v channel's
  mouths on the west gap.
- ``spc8/grt-overflow``: 1 gcell edge 1 track over beside the middle
  column's east edge.

The detailed router is clean at all three, and DRC passed with the extra
rules. The run record Bank strip overflow after the gather change gives
the cause and the three attempts at ``spc``.

Not run
-------

- ``make mutant-proofs`` was not run again, since the RTL has not changed
  since the proofs of run record Mutant proofs.
- The chained BIST sequence's single-offset cases (4 of 48 pass) were run
  once, on the RTL at four lanes, and are not a make target.
- No chip-level use of either cell was tried.
