Whole sign-off run of the frozen outline
========================================

``signoff run signoff/spc.toml -j 6 --record`` ran on the layout of commit
b29352f (2,566.2 x 1,833 um, routed at 8 threads). Every check that had
finished when this record was written passed::

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  placement    3 of 3 items passed
   PASS  crossings    9 of 9 items passed
   PASS  antenna      1 of 1 items passed
   PASS  bench        16 of 16 items passed
   PASS  grid         7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   28 of 28 items passed
   PASS  slack        60 of 60 items passed
   PASS  corners      15 of 15 items passed
   PASS  rtl          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        5 of 5 items passed
   PASS  macros       7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  clocks       33 of 33 items passed
   PASS  constrained  26 of 26 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          31 of 31 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  lvs          10 of 10 items passed

Mutants passed after these (26 of 30 and 16 of 20). The DRC check runs the
kit's main deck and six extra decks: the main deck's front-end, back-end
and well parts and extra decks 1 and 2 wrote reports with no marker, while
extra decks 0, 3, 4 and 5 were still running after half an hour, so there
is no DRC verdict and the goals and record checks had not run either; the run's figures are therefore not yet in runs/signoff.csv.
The earlier whole run on the first-pass layout (2,450 x 1,750 um) passed
the same checks and mutants, and was also still in DRC.

.. list-table:: Figures of the run, from its timing, power and IR folders
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack, func and bist, slow corner
     - +0.606 ns
   * - Worst setup slack, shift, slow corner
     - +1.975 ns
   * - Worst hold slack, every mode, fast corner
     - +0.057 ns
   * - Worst hold slack, slow corner
     - +0.072 ns
   * - Power of the peak workload (typical corner)
     - 47.2 mW
   * - Static IR drop, VDD and VSS
     - 0.46% and 0.50% (limit 1.6%)

Not checked in this record: the unfinished DRC decks, the goals and the record check, and the
margin that ``tdo`` leaves the outside (design review R4).
