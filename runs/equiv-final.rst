Equivalence of the routed netlist
=================================

The sign-off command's comparison of the RTL with the final netlist rests
369 of its 31,007 compare points, the pair lanes' scores, on random cycles
rather than a proof. The project's own equivalence check covered the
synthesized and the global-route netlists, but not the routed one, so
``make signoff`` now runs it on the netlist written from the final
database as well (``make equiv-final``, with ``scan_en`` held low and the
scan outputs taken off, as for the global-route netlist).

On the layout of commit b29352f the routed netlist is equivalent to the
RTL. The proof took 9 seconds at eight threads. Every one of the 4,574
compare points was compared, the pair lanes' score registers included,
and the 577,741 fill cells, which have no pins, were dropped.

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace
   equiv: final is equivalent to the rtl

The check was seen to fail on a copy of the routed netlist in which one
NAND2 of pair lane 2 was made a NOR2. The search ran out of its time
budget after 23 minutes without a proof, and the script took that as a
failure, as it does any result but a proof:

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 1377 s
   equiv: final_bad failed with exit 2

The broken netlist therefore fails by finding no proof, not by a
counterexample.
