Release 1.3
===========

Release 1.3 is commit 012ac41 and holds both levels, each signed off on the
layout of engineering change 1 (run record ECO 1). The RTL, the constraints
and the layout scripts and settings through detailed routing are those of
release 1.2, and the change's layouts start from release 1.2's routed
databases as ``make`` rebuilds them.

Runs
----

The first ``make signoff SIGNOFF_ARGS=--record`` ran on commit 3dd0039 in a
build that held a copy of release 1.2's results. The flow's own make rules,
which compare dates, ran ``spc``'s stages again from the floorplan, and they
wrote the same ``6_final.def`` and ``5_route.odb`` as release 1.2, byte for
byte. Both change configurations gave SIGNOFF PASS, but two
of the project's checks failed:

- ``make bist-power`` at both levels, which refused to compare the BIST run
  with the whole run because their layouts differed. The whole run also
  reads the frozen table's start layout. Commit 44c713c has the check take
  the layouts that the BIST run read and find each in the whole run.
- At ``spc`` two broken inputs could not be built: the port case did not
  read a placement that carries ``+ SOURCE TIMING``, and the unknown-output
  case looked for ``.X(cand_ready));``, where the new port buffer lists its
  output first. Commit fd94612 mends both, and ``spc8``'s cases, which ran
  after the change, failed as they must.

A second ``make signoff`` reran only those steps, which passed, with 14 of
14 broken inputs failing as they must at each level.

A clean clone of commit 012ac41 with an empty build folder, beside the
project so that the lock check finds its locked copy, then ran ``make
signoff SIGNOFF_ARGS=--record``, both levels side by side at 7 and 8
threads, with the kit's extra DRC rules. The change's layouts were those of
the first run, byte for byte.
It took 72 minutes. Both change configurations gave SIGNOFF PASS, every
project check passed, and each own check failed on its broken input. The
last report lines of each level::

   spc:  PASS  frozen       6 of 6 items passed, 232 s
   spc:  PASS  drc          3 of 3 items passed, 2360 s
   spc:  PASS  goals        13 of 13 items passed, 0 s
   spc:  SIGNOFF PASS spc-eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   spc:  PASS 135 inputs and 156 outputs, each with a buffer of its own, the farthest 45.2 um from its pin (limit 50); output transitions up to 0.420 ns at the largest loads (limit 1.0 ns); 3 clock ports listed
   spc:  PASS BIST run 55.37 mW, peak workload 62.97 mW, each over its printed window
   spc:  PASS utilization 51.9% on the routed layout, at least 51%
   spc:  names: 18 names read back from 14 views, each spc, none spc8
   spc:  bad inputs: 14 of 14 checks failed as they must
   spc8: SIGNOFF PASS spc8-eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   spc8: PASS 135 inputs and 156 outputs, each with a buffer of its own, the farthest 46.9 um from its pin (limit 50); output transitions up to 0.419 ns at the largest loads (limit 1.0 ns); 3 clock ports listed
   spc8: PASS BIST run 55.34 mW, peak workload 85.13 mW, each over its printed window
   spc8: PASS utilization 51.4% on the routed layout, at least 51%
   spc8: names: 18 names read back from 14 views, each spc8, none spc
   spc8: bad inputs: 14 of 14 checks failed as they must

The record left ``runs/signoff.csv`` as the first run had written it, so
012ac41 is the release commit. On the same clone ``signoff run
signoff/spc-eco1.toml --release`` and ``signoff run signoff/spc8-eco1.toml
--release`` then passed with nothing open, in 33 and 38 minutes beside each
other and beside CI. At this size the release leaves out the kit's extra
DRC rules, which the make signoff run had passed::

   SIGNOFF PASS spc-eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS spc8-eco1: 31 passed; not applicable: rebuilt, levels, faults

``.ci/run`` passed on a clean clone of 012ac41 with an empty HOME in 16
minutes 31 seconds, with both release runs beside it.

Integration tables were written by ``make integration-tables
RUN_spc=release-1.3-spc RUN_spc8=release-1.3-spc8 COMMIT=012ac41`` on the
clean clone's build, and the layout pictures by ``make readme-picture`` on the
first run's build, whose change layouts are the same.

The figures before and after, and what was not run, are in run record ECO 1.
