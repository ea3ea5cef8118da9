Release 1.5
===========

Release 1.5 mends one fault of release 1.4's RTL at both levels and lays
both levels out again from the repaired RTL, through the flow and
engineering change 1, with the outline, pins and locked limits of release
1.4. Two layout changes keep ``spc`` under its 52% bar: the layout's
constraints bound ``scan_en`` into chain 7 by the shift clock instead of the
core's crossing bound, and at ``spc`` the memories' constant pins share tie
cells.

Fault
-----

A stale slot tag still matched the tag of a candidate 65,536 events later.
The window layer compared the slot's tag with the head's tag without the
slot's stale flag, and that compare decided both ``ready`` (closed slot) and
the lost case of ``invalid``. Only the newer-than compare took the flag. A
stale tag E0 + k equals E0 + 65,536 + k in 16 bits, so a candidate of the
new event was answered at once from the old event's clusters, or would have
got an all-invalid result from a stale lost slot. The window layer's compare
now needs the slot not to be stale, and the specification (Tag extension)
says that a stale tag is equal to none.

The loaders' fill compare had the same form and takes the flag too. No input
can show that half. A stale open slot is taken over before the fill compare
counts, unless the gather reads the slot, and the gather reads only closed
or lost slots, which the fill compare does not touch. Two half-repaired
copies of the RTL were run on the new test: with the loaders repaired and
the window layer not, it fails as on release 1.4, and with the window layer
repaired and the loaders not, it passes.

.. list-table:: Bench test, release 1.4's RTL against the repaired RTL
   :header-rows: 1
   :widths: 14 50 36

   * - Test
     - Failure on release 1.4's RTL
     - Repaired RTL
   * - ``stale_match``
     - ``spc``: candidate 934 of event 125,537 (slot 1) answered 22 cycles
       after its acceptance, before its event's end of event was sent on
       both streams, with one pair from the old event (y 0, u 1.0, v 1.0);
       ``spc8`` the same for candidate 938
     - all seven candidates wait for their events and get the two pairs of
       their own clusters (y -75 and +25)

The test follows ``slot_age`` in the bench run ``slots,slot_age,stale_match``
of both levels, since the bench allows at most 12 runs. It starts at event
60,000, above the events of ``slot_age``, because a candidate is held back
only behind the newest event that the bench has started.

Layout
------

The repaired RTL through release 1.4's flow (runs stale-equal-dev-spc and
stale-equal-dev-spc8) left both levels with one gcell edge one track over
after the last global route, and ``spc`` at 52.21% after global routing and
52.24% after the change, over the 52% bar. Synthesis gave 70 cells more
than release 1.4 at ``spc``, spread over units that the change does not
touch, and the layout's repair grew by more than that.

The post-CTS repair at ``spc`` sized 3,800 cells against 1,183 in release
1.4, and its failing endpoints were all ``ring_data`` scan enables of chain
7. The layout's constraints time every mode at
once, with ``scan_en`` free, and ``scan_en`` reached the ``ring_clk``
registers only under the core's 7.5 ns crossing bound. The port's input
delay counts from the mean arrival of ``clk``, so the tree had about 1.9 ns
(after the clock tree, with placement wires, 13 buffers and inverters from
the port)::

   3.000    5.295 v input external delay
   ...      7.043 v u_ring.ring_data[6]$_DFF_P_/SCE (sg13g2_sdfrbpq_2)
   7.500    7.500   max_delay
  -0.337    7.163   library setup time
            0.120   slack (MET)

No sign-off mode times this path, since each holds ``scan_en`` constant.
Chain 7 shifts on the 40 ns ``ring_clk``, whose ports take 16 ns, so the
layout now bounds ``scan_en`` into the ``ring_clk`` registers to 24 ns
(``constraints/spc.sdc``). After that the post-CTS repair found no setup
miss at either level, and the cells at global route fell by about 10,000
um2 at ``spc`` and 16,000 um2 at ``spc8``.

That left ``spc`` at 51.99% after global routing and 52.03% after the
change (run scan-bound-spc). The area recovery after global routing took
back its sizing and buffer steps in every variant tried and gained at most
550 um2 more, and variants that removed more buffers, or the window layer's
repair alone without the loaders', overflowed at the known edge above the
middle column's south v bank. The trials below ran to global routing at 7
threads (``spc``) and 8 (``spc8``), the level's own counts, and some
through the change. Utilization is the cells and macros of the stage's
layout over the core.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - Trial (run)
     - Global route
     - Utilization, route / change
     - Outcome
   * - Repaired RTL, release 1.4's flow (stale-equal-dev-spc,
       stale-equal-dev-spc8)
     - 1 edge, 1 track at each level
     - ``spc`` 52.21% / 52.24%; ``spc8`` 51.36% / 51.39%
     - not kept
   * - Recovery that removes buffers before it sizes down
       (recovery-order-spc)
     - 2 edges
     - 52.02% / not run
     - not kept
   * - ``scan_en`` bound, with that recovery (scan-bound-order-spc,
       scan-bound-spc8)
     - ``spc`` 1 edge; ``spc8`` none
     - ``spc`` 51.90% / not run; ``spc8`` 51.05% / 51.08%
     - ``spc8`` kept (no recovery at ``spc8``); the bound kept
   * - ``scan_en`` bound alone (scan-bound-spc)
     - none
     - 51.99% / 52.03%
     - over the bar by 0.03%
   * - The bound, recovery run twice, or sizing then buffer removal
       (scan-bound-recover-twice-spc, scan-bound-recover-after-spc)
     - none
     - 51.98%, 51.98% / not run
     - not kept
   * - The window layer's repair alone, with the bound, with and without
       the recovery order (window-only-bound-spc,
       window-only-bound-order-spc)
     - 5 edges; 2 edges
     - 51.82%, 51.85% / not run
     - not kept
   * - The window layer's repair alone, release 1.4's flow
       (window-only-spc, window-only-spc8)
     - ``spc`` none; ``spc8`` 1 edge
     - ``spc`` 52.04% / not run; ``spc8`` 51.26% / not run
     - not kept
   * - The bound, and shared ties at the memories' constant pins
       (macro-ties-spc)
     - none
     - 51.74% / 51.77%
     - kept

The resize step's repair gives each constant input of a memory a tie cell
of its own: 2,296 pins (bit masks, port B's data, unused enables and
``DLY``), 16,700 um2 of tie cells or 0.36% of the core. At ``spc`` a hook before
that step (``flow/macro_ties.tcl``) now gives up to eight neighbouring pins
of one value within 40 um one tie cell in front of the pin edge, in the
bank's fence, and keeps the 434 ties and their nets from the repair with
dont_touch. The ties and buffers that drove those pins before are removed.
At global route that took 11,800 um2 (0.26% of the core) off the cells of
run scan-bound-spc.
An earlier try without dont_touch lost the shared ties to the repair (run
tie-share-spc). In the trial the change added, sized and moved about as many
cells as in release 1.4, and the sign-off command's placement, slack,
electrical, routing and antenna checks passed, with setup +0.441 ns and
hold +0.047 ns. ``spc8`` keeps one tie per pin, since it lies at 51.08%
with the ``scan_en`` bound and sharing would take it under the 51% floor of
its outline.

Runs
----

The first ``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of
commit 31b6439 (run release15-first-make). At ``spc`` the sign-off command's
parasitics check failed on every shared tie net, while LVS passed::

   FAIL  parasitics   0 of 3 items passed, 847 s
           fail slow_1p08V_125C: 434 of 58858 loaded nets have no or partial parasitics (unrouted or open?): u_front.u_banks.g_layer[0].g_region[0].u_bank.macro_tie_0_net, ...

The ties and their nets took the bank's hierarchical name with its brackets
unescaped, and the extraction wrote each of those nets as a bus bit
(``u_front\.u_banks\.g_layer[0]\.g_region[0]...``), which the timer did not
match to the netlist. They are now named ``macro_tie_N`` (commit 0b9f839).
The layout of ``spc`` then passed the placement, parasitics, slack and
electrical checks in a working build with the same figures, and its record equals the committed one. That run was
stopped during DRC, and every check that it had finished at ``spc8`` had
passed.

A clean clone of commit 0b9f839 with an empty build folder then ran ``make
signoff SIGNOFF_ARGS=--record`` (runs release15-second-make-spc and
release15-second-make-spc8), both levels
side by side at 7 and 8 threads, with the kit's extra DRC rules, in 84
minutes, with the mutant proofs beside it for the first 12 and the release
runs for the last 5. Both change configurations gave SIGNOFF PASS, every
project check passed, and each own check failed on its broken input.
``.ci/run`` on a clean clone of the same commit then failed in the
floorplan and scan check of the placed ``spc`` layout::

   FAIL supply pins off VDD and VSS: 868 macro_tie_0/VDD

The shared ties were made after the resize step's ``global_connect``, so
their supply pins were on no net until a later step joined them, which the
routed layout and its LVS show. The hook now calls ``global_connect`` itself
(commit 5f2109d), and the placed layout's check passed in a working build.

A clean clone of 5f2109d then ran ``make signoff SIGNOFF_ARGS=--record``
again (runs release-1.5-spc and release-1.5-spc8), in 99 minutes, beside CI
and the release runs below. Its routed DEF files, before and after the
change, are those of the run of 0b9f839 byte for byte at both levels, and
its GDS files differ only in the date stamps of their library and cell
records. Both change configurations gave SIGNOFF PASS, every project check
passed, and each own check failed on its broken input, with the same
figures, and its record equals the committed one. The clones stood outside
the project's folder, so their lock check did not apply. The last report
lines of each level::

   spc:  PASS  drc          3 of 3 items passed, 2716 s
   spc:  PASS  goals        13 of 13 items passed, 0 s
   spc:  SIGNOFF PASS spc-eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   spc:  PASS 135 inputs and 156 outputs, each with a buffer of its own, the farthest 47.7 um from its pin (limit 50); output transitions up to 0.420 ns at the largest loads (limit 1.0 ns); 3 clock ports listed
   spc:  PASS BIST run 54.98 mW, peak workload 62.39 mW, each over its printed window
   spc:  PASS utilization 51.8% on the routed layout, at least 51%
   spc:  names: 18 names read back from 14 views, each spc, none spc8
   spc:  bad inputs: 14 of 14 checks failed as they must
   spc8: SIGNOFF PASS spc8-eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   spc8: PASS 135 inputs and 156 outputs, each with a buffer of its own, the farthest 49.6 um from its pin (limit 50); output transitions up to 0.425 ns at the largest loads (limit 1.0 ns); 3 clock ports listed
   spc8: PASS BIST run 56.55 mW, peak workload 84.03 mW, each over its printed window
   spc8: PASS utilization 51.1% on the routed layout, at least 51%
   spc8: names: 18 names read back from 14 views, each spc8, none spc
   spc8: bad inputs: 14 of 14 checks failed as they must

``signoff run --release`` on the build of the clean clone of 0b9f839, in a
checkout beside the project, first failed the record check at ``spc8``,
because the committed ``runs/signoff.csv`` was still release 1.4's::

   FAIL  record       20 of 21 items passed, 0 s
           fail setup_slack_ns: 0.76574, recorded as 0.61038 (within 0.15)

With the record of that run committed (3e599ba), both release runs passed
with nothing open::

   SIGNOFF PASS spc-eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS spc8-eco1: 31 passed; not applicable: rebuilt, levels, faults

The first try at ``spc8`` with the committed record was stopped by the
machine's memory, with three sign-off runs beside it, and ran again alone
beside the clean run's DRC.

``make mutant-proofs`` passed on the repaired RTL and ``make
mutant-proofs-bad`` failed every broken miter. The sign-off command's mutant
check now leaves 29 of 30 killed and 18 of 20 control mutants, its survivors
being number 6 (``rtl/spc_window.sv`` line 151, 8 at ``spc8``) and control
number 103 (``rtl/spc_gather.sv`` line 131), both proved harmless by those
proofs (run record Mutant proofs).

Integration tables were written by ``make integration-tables
RUN_spc=release-1.5-spc RUN_spc8=release-1.5-spc8 COMMIT=5f2109d``, and the
layout pictures by ``make readme-picture``, on the build of the clean clone
of 5f2109d. ``.ci/run`` passed on a clean clone of 3e599ba with an empty
HOME in 30 minutes 13 seconds, beside that run and the release runs.

Figures
-------

.. list-table:: Release 1.4 against release 1.5, sign-off figures
   :header-rows: 1
   :widths: 34 16 16 16 16

   * - Figure
     - ``spc`` 1.4
     - ``spc`` 1.5
     - ``spc8`` 1.4
     - ``spc8`` 1.5
   * - Cells at synthesis
     - 46,454
     - 46,524
     - 56,391
     - 56,269
   * - Setup, func and bist, slow (ns)
     - +0.433
     - +0.441
     - +0.610
     - +0.766
   * - Setup, shift, slow (ns)
     - +4.330
     - +3.188
     - +4.796
     - +4.749
   * - Hold, fast (ns)
     - +0.066
     - +0.047
     - +0.057
     - +0.050
   * - Utilization, routed
     - 51.91%
     - 51.77%
     - 51.32%
     - 51.08%
   * - Change: added, resized, moved
     - 35, 190, 164
     - 29, 155, 154
     - 40, 158, 157
     - 36, 153, 151
   * - Farthest port buffer (um)
     - 41.4
     - 47.7
     - 46.0
     - 49.6
   * - Skew, slow (ns)
     - 0.414
     - 0.504
     - 0.512
     - 0.528
   * - Peak workload power (mW)
     - 61.48
     - 62.39
     - 85.09
     - 84.03
   * - ``tdo`` margin (ns)
     - 48.21
     - 48.24
     - 48.19
     - 48.19

Not run or not checked
----------------------

- The loaders' half of the repair cannot be reached by any input, as said
  above, and no test covers it.
- ``stale_match`` reports only the first of the seven candidates that
  release 1.4's RTL answers early, since the bench stops at the first
  failure. It covers one order, the candidate before its event, with one
  cluster layout.
- ``stale_match`` depends on the tests run before it in its run: it starts
  at event 60,000 so that no earlier event lets a candidate run ahead of
  its own.
- The bench's model takes the stale point at 16,384 events, inside the
  specification's free range of 8,193 to 17,400, and no test places a
  candidate in that range.
- The shared ties were checked by the sign-off command's electrical check
  (fanout, capacitance and slew) and LVS, not by any own check of their
  wire length.
