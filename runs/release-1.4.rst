Release 1.4
===========

Release 1.4 mends three faults of release 1.3's RTL at both levels and lays
both levels out again from the repaired RTL, through the flow and
engineering change 1 (run record ECO 1), with the outline, pins and locked
limits of release 1.3. Each fault has a bench test that fails on release
1.3's RTL and passes on the repaired one at both lane counts.

Faults
------

Clusters stored while a BIST start is pending. The loaders blocked on the
sequencer's RUN and DONE states only. While a start waited for the
candidates past the event check (sequencer in BIST_WAIT and FLUSH), they
stored clusters and closed slots on ends of event, uncounted. The BIST
engine's start-pending flag, set on the core's acknowledge, now joins the
loaders' block. A cluster sampled three edges before the edge on which
``cand_ready`` last reads high is dropped, at both levels and with zero to
three candidates draining, which the specification's free window of three
cycles allows.

MBIST_CTRL and the start updated on the rising edge. The TAP updated the
instruction register, MBIST_CTRL and the start request on the rising edge of
``tck`` that leaves Update-IR or Update-DR. With ``tck`` held at 0 after the
falling edge no run started, and a ``trst_n`` between the two edges lost the
new word and the start. All three now update on the falling edge in their
Update state. The start request and MBIST_CTRL cross into the core from the
falling edge, and the crossing's bound of one core period now names that
edge (``set_max_delay -fall_from``), with the status acknowledge on the
rising edge (``-rise_from``).

Slot tags that go stale. A slot kept its tag until its residue came again,
and once that tag lay 32,768 events behind the newest tag N, the half-range
age rule read it as newer than every new tag. Each loader now steps through
its slots, one a cycle, and flags a tag as stale once N's bits 15:13 are two
or more ahead of the tag's. A stale tag is judged older than every other
tag in takeover, in the end of drop mode and in the event check, and the
flag clears when the slot takes a new tag. A tag is flagged between 8,193
and 17,400 events behind N, well inside the half range.

.. list-table:: Bench tests, release 1.3's RTL against the repaired RTL
   :header-rows: 1
   :widths: 14 50 36

   * - Test
     - Failure on release 1.3's RTL (both levels)
     - Repaired RTL
   * - ``bist_pending``
     - three candidates draining: u clusters dropped rose by 119 over 150
       clusters, 133 to 136 expected (134 to 137 at ``spc8``)
     - passes with three, two, one and no candidates draining
   * - ``tap_update``
     - ``cand_ready`` still high after ``tck`` fell in Update-DR and stayed
       at 0 for 300 clk cycles; with that check set aside in a scratch copy,
       MBIST_CTRL read 0x400B after 0x8001 was written and ``trst_n`` fell
       1.0 ns after the falling edge
     - the run starts 5 clk cycles after the falling edge with ``tck`` held;
       with ``trst_n`` 8 to 45 ns after it the run always starts, and at
       1 ns it was cancelled, which the specification allows
   * - ``slot_age``
     - candidate 288 (event 50,608) gets an all-invalid result after 280
       steps of 120 events
     - all 16 events pair their candidates

The bench allows at most 12 runs, so the new tests follow existing ones in
a run's test list: ``bist,bist_pending``, ``reset_ring,reset_tap,tap_update``
and ``slots,slot_age``. The Update-IR part of ``tap_update`` cannot tell the
falling edge from the rising one at the ports, since no port shows the
instruction register before the next Capture-DR. An end of event sent during
a pending start is checked only through the counters and the tags, because
the end of the run frees every slot.

Layout
------

The first form of the stale-tag repair compared every slot's tag with the
whole of N, sixteen 16-bit subtractors over both loaders, which gave the two
loaders 641 synthesized cells more than release 1.3 at ``spc``. Its ``make
signoff`` in a working build (runs stale16-dev-spc and stale16-dev-spc8,
stopped during DRC) showed two misses at ``spc``:

- ``make grt-overflow``: the last global route, after area recovery, left
  one gcell edge one track over, in the v channel above the middle
  column's south v bank::

     FAIL spc/grt-overflow: the last global route (line 261) leaves 1 gcell edges over capacity by 1 tracks
       Horizontal (1015.2000, 1123.2000) - (1022.4000, 1130.4000) on Layer -, capacity:19 usage:20

  Twenty nets crossed it, eight of them the gather's. A full global route of
  the same netlist in place of the incremental one left the same edge.
- Utilization 52.08% after global routing and 52.14% after the change, over
  the 52% bar.

The trials below ran to global routing, and some through the change, at 4
threads, the first two on the first form's netlist and the others on the
repaired RTL as released. Utilization is the floorplan check's measure on the
stage's layout.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - Trial (run)
     - Global route
     - Utilization, route / change
     - Outcome
   * - Area recovery that keeps buffers (recovery-keep-buffers-spc)
     - no overflow
     - 52.26% / not run
     - recovers about half the area; not kept
   * - Recovery margin 0.35 ns (recovery-0.35-spc)
     - 1 edge, 1 track
     - 52.27% / not run
     - not kept
   * - Stale tags judged one slot a cycle by N's top three bits
       (stale-sweep-spc, stale-sweep-spc8)
     - no overflow at both
     - ``spc`` 51.98% / 52.04%; ``spc8`` 51.26% / 51.32%
     - kept; the loaders' cells fell to 84 and 93 over release 1.3, and
       ``spc`` was still 0.04% over after the change
   * - Recovery margin 0.25 ns and 0.28 ns (recovery-0.25-spc,
       recovery-0.28-spc)
     - none; 1 edge, 1 track
     - 51.96%, 51.98% / not run
     - recovery gains little more area; not kept
   * - Shared tie cells on the ring's reset pins and on a macro's neighbouring
       tied pins (tie-share-spc)
     - not run
     - not run
     - the router's resize step already merges the ring's ties (378 of
       them in release 1.3's flow), and splits macro pins' ties again
       (896 re-added); not kept
   * - Port buffers placed at their pins before the resize step
       (port-places-spc, port-places-spc8)
     - no overflow at both
     - ``spc`` 51.87% / 51.91%; ``spc8`` 51.29% / 51.32%
     - kept

The port buffering of global placement leaves each port's buffer where the
placer pulls it, and on the stale-sweep layout of ``spc`` 132 of 271 such
buffers stood over 50 um from their pins, the farthest 1,355 um. Engineering
change 1 then put a second buffer at each of those pins. The resize step's
first hook (``flow/port_places.tcl``) now moves every buffer that stands
alone on a signal port's net to its pin, and the change keeps most of them:
it added 35 cells at ``spc`` and 40 at ``spc8``, against 157 and 175, and
resized 190 and 158 and moved 164 and 157 cells, within its goals of 320 and
200. Its router estimate of setup was +0.43 and +0.55 ns.

Runs
----

The first ``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of
commit e25b3e2 (runs release14-first-make-spc and release14-first-make-spc8),
both levels side by side at 7 and 8 threads, with the kit's extra DRC rules.
Both change configurations gave SIGNOFF PASS with every goal met, but four
of the project's checks failed:

- ``make bist-power`` at both levels. The sign-off command refused the run
  name ``test=bist``, which the bench now runs as ``test=bist,bist_pending``.
- ``make supply-em`` at ``spc8``::

     FAIL VSS worst wire: 37.4% of the DC limit on Metal1 at (1344.40, 539.80) um, 0.0599 mA over 0.160 um; limit 35%

  The segment joins the VSS pins of a reset buffer and a hold buffer across
  their shared rail. The check looked for cell pins only from a segment's
  first end, in the buckets to its lower left, so a second end in a cell
  placed in the bucket above matched no shape, and the segment was judged as
  a wire of the least width. Each end now takes the cell pins found from that
  end. Such segments are the library's pins and are listed apart, and the
  counts of segments without a shape fell from 148 (VDD) and 109 (VSS) at
  ``spc8`` to none.
- The broken clock-tree input at ``spc`` could not be built: below the
  trunk, the first net that branched fed only inverters. It now takes the
  first branching net that feeds a buffer, by depth.
- ``make integration-tables`` and ``make mutant-proofs``, outside the build,
  read the old run name and the window unit's old ports.

Commits 3ac751c, 4ab0f22 and 20e4fd3 mend these. A second ``make signoff``
in the same build reran only those steps: ``make supply-em`` passed at both
levels, ``make bist-power`` gave 55.30 mW against 61.48 mW at ``spc`` and
55.37 mW against 85.09 mW at ``spc8``, and 14 of 14 broken inputs failed as
they must at each level. ``make mutant-proofs`` passed and its broken
miters failed. The sign-off command now numbers the control survivor at
``rtl/spc_gather.sv`` line 82 as 106 (108 before), and the window's
survivor 6 stands at line 151 (147 before).

``signoff run signoff/spc-eco1.toml --release`` and ``signoff run
signoff/spc8-eco1.toml --release`` then passed on that build with nothing
open::

   SIGNOFF PASS spc-eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS spc8-eco1: 31 passed; not applicable: rebuilt, levels, faults

A clean clone of commit 20e4fd3 with an empty build folder, beside the
project so that the lock check finds its locked copy, then ran ``make
signoff SIGNOFF_ARGS=--record``, both levels side by side at 7 and 8
threads, with the kit's extra DRC rules, in 72 minutes, with CI beside it
for the first 21. Its routed databases, before and after the change, were
those of the first run byte for byte. Both change configurations gave
SIGNOFF PASS, every project check passed, and each own check failed on its
broken input. The last report lines of each level::

   spc:  PASS  drc          3 of 3 items passed, 2624 s
   spc:  PASS  goals        13 of 13 items passed, 0 s
   spc:  SIGNOFF PASS spc-eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   spc:  PASS 135 inputs and 156 outputs, each with a buffer of its own, the farthest 41.4 um from its pin (limit 50); output transitions up to 0.419 ns at the largest loads (limit 1.0 ns); 3 clock ports listed
   spc:  PASS BIST run 55.30 mW, peak workload 61.48 mW, each over its printed window
   spc:  PASS utilization 51.9% on the routed layout, at least 51%
   spc:  names: 18 names read back from 14 views, each spc, none spc8
   spc:  bad inputs: 14 of 14 checks failed as they must
   spc8: SIGNOFF PASS spc8-eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   spc8: PASS 135 inputs and 156 outputs, each with a buffer of its own, the farthest 46.0 um from its pin (limit 50); output transitions up to 0.431 ns at the largest loads (limit 1.0 ns); 3 clock ports listed
   spc8: PASS BIST run 55.37 mW, peak workload 85.09 mW, each over its printed window
   spc8: PASS utilization 51.3% on the routed layout, at least 51%
   spc8: names: 18 names read back from 14 views, each spc8, none spc
   spc8: bad inputs: 14 of 14 checks failed as they must

The record renewed ``runs/signoff.csv``. ``.ci/run`` passed on a clean
clone of 31f64e4 with an empty HOME in 20 minutes 46 seconds, beside that
run. The commits between 20e4fd3 and 31f64e4 change only the integration
tables, the layout pictures and the tables' generator.

Integration tables were written by ``make integration-tables
RUN_spc=release-1.4-spc RUN_spc8=release-1.4-spc8 COMMIT=20e4fd3``, and the
layout pictures by ``make readme-picture``, both on the first run's build,
whose layouts are the same.

Figures
-------

.. list-table:: Release 1.3 against release 1.4, sign-off figures
   :header-rows: 1
   :widths: 34 16 16 16 16

   * - Figure
     - ``spc`` 1.3
     - ``spc`` 1.4
     - ``spc8`` 1.3
     - ``spc8`` 1.4
   * - Cells at synthesis
     - 46,371
     - 46,454
     - 56,025
     - 56,391
   * - Setup, func and bist, slow (ns)
     - +0.424
     - +0.433
     - +0.575
     - +0.610
   * - Hold, fast (ns)
     - +0.053
     - +0.066
     - +0.052
     - +0.057
   * - Utilization, routed
     - 51.87%
     - 51.91%
     - 51.43%
     - 51.32%
   * - Change: added, resized, moved
     - 190, 139, 99
     - 35, 190, 164
     - 183, 107, 97
     - 40, 158, 157
   * - Farthest port buffer (um)
     - 45.2
     - 41.4
     - 46.9
     - 46.0
   * - Skew, slow (ns)
     - 0.446
     - 0.414
     - 0.482
     - 0.512
   * - Peak workload power (mW)
     - 62.97
     - 61.48
     - 85.13
     - 85.09
   * - ``tdo`` margin (ns)
     - 48.41
     - 48.21
     - 48.54
     - 48.19

Not run or not checked
----------------------

- The shadow-load half of the free window (the last three cycles before a
  load) was read from the RTL, not tested: a cluster sampled two cycles or
  more before the load's edge is stored and lost at the load, and later
  ones are dropped.
- The stale point was read from the RTL, between 8,193 and 17,400 events
  behind N. The bench's model takes 16,384, inside that range, and no test
  places a candidate in the range.
- The layouts of release 1.3's RTL were not laid out again with the port
  buffers at their pins, so the figures above compare two changes at once.
