Release 1.2
===========

Release 1.2 is commit fde8cc0 and holds both levels, whose layouts
change for review case R3. Its changes since release 1.1:

- The conversion lanes are fenced below the middle column's south v row,
  and the core Metal5 strap pairs keep out of the gcell rows that hold the
  banks' pin edges. Neither level's last global route overflows (run
  record Bank strip overflow after the gather change).
- ``spc`` gives the setup slack beyond 0.3 ns back to area and power after
  global routing, which holds it under 52% with the fence.
- ``spc8`` spreads its sg13g2_buf_4 clock buffers along their rails, as
  both levels spread buf_8 and buf_16 (below).
- The floorplan check holds the fence and the strap rows, and the own
  checks' broken inputs grow from 11 to 13 at each level. The clock-tree
  case puts a delay cell in place of its buffer.

The RTL, the constraints and the sign-off configurations are those of
release 1.1.

Runs
----

A clean clone of commit 32e2570 with an empty build folder, beside the
project so that the lock check finds its locked copy, ran ``make signoff
SIGNOFF_ARGS=--record``, both levels side by side at 7 and 8 threads, with
the kit's extra DRC rules. ``spc`` passed everything there. ``spc8`` gave
SIGNOFF PASS but failed two of the project's checks::

   spc8: FAIL VSS worst wire: 35.6% of the DC limit on Metal1 at (1330.48, 539.80) um, 0.0569 mA over 0.160 um; limit 35%
   spc8: WRONG  clock-tree  32 s  the check passed
   spc8: bad inputs: 12 of 13 checks failed as they must

The EM miss sat under three sg13g2_buf_4 leaves of the conversion lanes'
gated clocks, side by side in their fence at (1,333, 537) um beside a
buf_4 of the reset tree. The clock-tree case had made ``spc8``'s strongest
branch buffer the weakest buffer, which raised the skew only to 0.595 ns.
Commits 16bb968 (the case puts a delay cell in place of that buffer) and
cd8f19e (``spc8`` pads crowded buf_4 tree buffers by 8 sites, as buf_8 and
buf_16 already were) followed. A trial layout of cd8f19e's settings, timed
with ``signoff run --only ir,slack,clocks``, read 20.8% on VDD and 20.2% on
VSS. The same clone, brought to cd8f19e, ran ``make signoff
SIGNOFF_ARGS=--record`` again: ``spc``'s stages were unchanged but for its
broken inputs, which ran again, and ``spc8`` was built and judged anew, in
71 minutes. Its views then stopped at the fast model::

   FAIL model fast: build/spc8/views/work/spc8_fast_loads.lib: res_data[135] fall_transition at 1.2 pF: 1.196 ns flat, 0.633 ns in the model

``res_data[135]`` is driven by an sg13g2_buf_1 976 um west of its pin, and
flat timing, which includes that wire, was 0.56 ns over the first model at
the heaviest load, over the 0.5 ns bound at which the model builder refuses
a table as belonging to another pin. Commit c642274 raises the bound to
1 ns. The output tables take the flat figures, and ``make views-timing``
holds every model to flat timing within 0.02 ns. A third ``make signoff``
on c642274 rebuilt the views of both levels and passed. Release commit
fde8cc0 adds the recorded figures to c642274. The last report lines of each
level, from the first run for ``spc`` and the second for ``spc8``::

   spc:  PASS  lock         3 of 3 items passed, 0 s
   spc:  PASS  drc          3 of 3 items passed, 2909 s
   spc:  SIGNOFF PASS spc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   spc:  PASS spc/grt-overflow: the last global route (line 228) leaves no gcell edge over its capacity
   spc:  PASS slow func clk: 8293 sinks (56 macro pins), insertion 1.787 to 2.232 ns, skew 0.446 ns, late spread 0.258 ns
   spc:  equiv: final is equivalent to the rtl
   spc:  svf-chain: pass
   spc:  bad inputs: 13 of 13 checks failed as they must
   spc8: PASS  lock         3 of 3 items passed, 0 s
   spc8: PASS  drc          3 of 3 items passed, 3128 s
   spc8: SIGNOFF PASS spc8: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   spc8: PASS spc8/grt-overflow: the last global route (line 205) leaves no gcell edge over its capacity
   spc8: PASS slow func clk: 9283 sinks (56 macro pins), insertion 2.112 to 2.595 ns, skew 0.482 ns, late spread 0.260 ns
   spc8: PASS VSS worst wire: 20.2% of the DC limit on Metal1 at (1863.91, 819.88) um, 0.0324 mA over 0.160 um; limit 35%
   spc8: equiv: final is equivalent to the rtl
   spc8: svf-chain: pass
   spc8: bad inputs: 13 of 13 checks failed as they must
   spc8: names: 18 names read back from 14 views, each spc8, none spc

The release runs followed in the same clone (``signoff run
signoff/LEVEL.toml --release -j 7`` for ``spc``, ``-j 8`` for ``spc8``)::

   spc:  PASS  lock         3 of 3 items passed, 0 s
   spc:  PASS  drc          3 of 3 items passed, 983 s
   spc:          note: the kit's extra rules were not run: this is a release of over 10,000 cells
   spc:  PASS  record       22 of 22 items passed, 0 s
   spc:  SIGNOFF PASS spc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   spc8: PASS  lock         3 of 3 items passed, 0 s
   spc8: PASS  drc          3 of 3 items passed, 920 s
   spc8: PASS  goals        7 of 7 items passed, 0 s
   spc8: PASS  record       21 of 21 items passed, 0 s
   spc8: SIGNOFF PASS spc8: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run of ``spc`` started once its ``--record`` run had ended,
and that of ``spc8`` after its second run, since the later commits change
no input of their sign-off: 16bb968 and c642274 change the broken inputs
and the views' model builder, and cd8f19e only ``spc8``'s flow settings.
At this size the release runs leave the kit's extra DRC rules out, which
the ``--record`` runs had judged.

Figures
-------

.. list-table:: Release 1.1 and release 1.2, slow corner unless named
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - ``spc``, release 1.1
     - ``spc``, release 1.2
     - ``spc8``, release 1.1
     - ``spc8``, release 1.2
   * - Worst setup slack, func and bist
     - +0.911 ns
     - +0.188 ns
     - +0.482 ns
     - +0.443 ns
   * - Worst setup and recovery slack, shift
     - +4.612 ns
     - +4.662 ns
     - +4.675 ns
     - +4.163 ns
   * - Recovery from the core reset, func and bist
     - +4.429 ns
     - +4.627 ns
     - +4.394 ns
     - +4.461 ns
   * - Worst hold slack, fast and slow
     - +0.059 ns, +0.133 ns
     - +0.040 ns, +0.126 ns
     - +0.054 ns, +0.127 ns
     - +0.031 ns, +0.056 ns
   * - Peak workload power, typical corner
     - 61.30 mW
     - 62.74 mW
     - 85.95 mW
     - 84.86 mW
   * - Static IR drop at 1.25 times peak power, VDD and VSS
     - 0.581%, 0.625%
     - 0.675%, 0.619%
     - 0.807%, 0.795%
     - 0.872%, 0.847%
   * - Worst supply EM, VDD and VSS wire
     - 29.1%, 17.5%
     - 17.8%, 20.1%
     - 28.4%, 23.0%
     - 20.8%, 20.2%
   * - Clock insertion and skew of ``clk``
     - 1.644 to 2.044 ns, 0.401 ns
     - 1.787 to 2.232 ns, 0.446 ns
     - 2.153 to 2.706 ns, 0.553 ns
     - 2.112 to 2.595 ns, 0.482 ns
   * - BIST power against the peak workload
     - 54.70 against 61.30 mW
     - 55.10 against 62.74 mW
     - 55.62 against 85.95 mW
     - 55.06 against 84.86 mW
   * - Routed cells, utilization
     - 1.045 mm2, 51.9%
     - 1.040 mm2, 51.8%
     - 1.229 mm2, 51.3%
     - 1.231 mm2, 51.4%
   * - Last global route
     - 2 edges, 1 track each (open)
     - no overflow
     - 1 edge, 1 track (open)
     - no overflow
   * - ``tdo`` valid before the next rising edge of ``tck``
     - 48.86 ns
     - 48.66 ns
     - 48.98 ns
     - 48.78 ns
   * - Liberty models against flat timing
     - within 0.004 ns
     - within 0.003 ns
     - within 0.003 ns
     - within 0.003 ns
   * - Own checks on broken inputs
     - 11 of 11
     - 13 of 13
     - 11 of 11
     - 13 of 13

Setup slack of ``spc`` fell from +0.911 to +0.188 ns. The area recovery
keeps 0.3 ns on the router's estimate, which read +0.40 ns after it, and the
extracted layout reads 0.21 ns less. The worst path runs from a v bank's
read capture register (``rd_data[0]`` of region 0) to the gather's
``beat_distance``. Hold at the fast corner fell from +0.059 to +0.040 ns at
``spc`` and from +0.054 to +0.031 ns at ``spc8``, and at the slow corner
from +0.127 to +0.056 ns at ``spc8``. Power at ``spc`` rose by 1.44 mW,
with 1.5% more wire. The power by kind was not compared with release
1.1's.

The integration notes' tables of both levels were generated from this
build (``make integration-tables RUN_spc=release-1.2-spc
RUN_spc8=release-1.2-spc8 COMMIT=fde8cc0``).

Open
----

Nothing. ``signoff/pending`` is empty.

Not run
-------

- ``make mutant-proofs`` was not run again, since the RTL has not changed
  since the proofs of run record Mutant proofs.
- The trials of the run record Bank strip overflow after the gather change
  were not taken through sign-off, except the last, whose ``spc8`` layout
  is the one released.
- No chip-level use of either cell was tried.
