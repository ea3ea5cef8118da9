Whole sign-off run of the frozen outline
========================================

The layout of commit b29352f (2,566.2 x 1,833 um, routed at 8 threads) was
signed off with the configuration of commit fab5dbb, by ``make
signoff-full THREADS=8 SIGNOFF_ARGS=--record``. The run took 18 minutes
and gave the verdict SIGNOFF PASS, and its figures are in
``runs/signoff.csv``::

   PASS  slack        60 of 60 items passed, 359 s
   PASS  power        5 of 5 items passed, 496 s
           note: activity is counted from 25627.5 to 54427.5 ns of the run's 69331.3
   PASS  ir           2 of 2 items passed, 673 s
   PASS  lvs          10 of 10 items passed, 889 s
   PASS  drc          3 of 3 items passed, 983 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   PASS  mutants      2 of 2 items passed, 1077 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS spc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Figures of the run, from its report
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack, func and bist, slow corner
     - +0.606 ns (``clus_v_valid_q`` to the newest extended tag)
   * - Worst setup slack, shift, slow corner
     - +1.975 ns
   * - Worst hold slack, fast corner; slow corner
     - +0.057 ns; +0.072 ns, both into SRAM data pins
   * - ``tdo`` against the next rising edge of ``tck``, slow corner
     - 48.93 ns
   * - Power of the peak workload over its steady window (typical corner)
     - 61.36 mW, of which 15.4 mW in the clock network
   * - Static IR drop, VDD and VSS
     - 0.54% and 0.52% (limit 1.6%)
   * - DRC markers (main deck), LVS, router violations
     - 0, passed, 0
   * - Line and branch coverage
     - 99.3% and 94.2%
   * - Mutants caught
     - 26 of 30 and 16 of 20

The peak workload's power had been averaged over the whole run, ring
configuration included (47.86 mW). It is now taken over the stretch in
which the interval is measured, from accepted candidate 40 to candidate 280
of 320 (counted from 0), which the workload run prints as
``power_from_ns`` and ``power_to_ns``. The IR drop and EM figures rest on
that power, and the BIST run is compared with it.

The project's own checks ran on this run's extraction, IR solution and
final netlist:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Clock tree, clk, every corner and mode (``make clock-tree``)
     - insertion 1.728 to 2.221 ns, skew 0.493 ns at the slow corner; 0.742
       to 0.971 ns at the fast corner
   * - Supply EM (``make supply-em``)
     - VDD 33.6% of the DC limit (Metal1 rail at 1,020.4, 1,111.3 um),
       VSS 21.7%, vias 12.7% and 10.8% (limit 35%)
   * - BIST power against the peak workload (``make bist-power``)
     - 53.57 mW over the March window against 61.36 mW
   * - Scan shift, unknowns after reset, BIST replay (``make final-netsim``)
     - 8 of 8 chains, 14 of 14 outputs known, every macro passes and one
       broken macro fails the replay

The EM figure was 16.6% on the first-pass layout with the power taken over
the whole run. The worst wire is the Metal1 rail where it enters its stack
to the VDD strap at x = 1,019 um, in the v channel, and it leaves 1.4
points to the limit.

The extra rules of the kit's DRC run apart (``make drc-extra``) on the same
GDS, because on this die two of their six decks took over 100 minutes each
in the earlier whole run, whose drc was still running when it was stopped.
That run had passed every other check on the same layout. In the separate
run the main deck and extra decks 0, 1, 2, 3 and 5 reported no marker
(deck 0, the front-end extras, took 125 minutes). Deck 4, the latch-up
rules LU.c and LU.c1, had not finished after the command's 180 minutes,
and the run stopped on that time-out::

   ERROR drc          2 of 3 items passed, 11030 s
           error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out)

The configuration now sets patience 3, and a run with it was still in deck
4 after 260 minutes (using 2.4 GB) when this record was written. The item is listed in
``signoff/pending``, now as a fault of the command, and ``make
drc-extra-windows`` stands in for deck 4 (run record Extra DRC rules in
windows).

After this run the bench gained two tests for surviving mutants (commit
881ad87). ``signoff run signoff/spc.toml --only
lock,design,bench,coverage,mutants,gatesim`` then passed on that commit,
with 27 of 30 and 17 of 20 mutants caught and the same bench figures.

The whole run was repeated on commit 7f1c160, after the bench gained a BIST
run with a stuck memory cell and the macro's model became the copy that
can stick one. It gave SIGNOFF PASS in 20 minutes, with every figure in
``runs/signoff.csv`` unchanged, 12 of 12 bench runs, coverage of 99.44% of
lines and 94.47% of branches, and 28 of 30 and 18 of 20 mutants caught.

Not run here: the density rules, which the configuration does not ask for;
the extra DRC rules, which ``make drc-extra`` and ``make drc-extra-windows`` cover; the checks inside the
SRAM macros, which the command treats as the kit's black boxes.
