# Dacite-SPC

Dacite-SPC is the stereo space-point combiner of a fiber-tracker trigger
ASIC, in IHP SG13G2 at 133 MHz. It pairs each track candidate with the u
and v stereo clusters of its event, scores every u/v pair in its pair lanes
and sends the best four pairs east to the track fitter. It holds 14 two-port
256x32 SRAM macros and is handed to chip integration as a hard macro placed
three times. Two levels build from this checkout, both with the top module
`spc`:

| Level | Pair lanes | Candidates | Cells at synthesis | Outline |
|---|---|---|---|---|
| `spc` | 4 | one every 16 cycles, 8.3 M/s | 46,524 | 2,566.2 x 1,833 um |
| `spc8` | 8, the plan's count | one every 8 cycles, 16.7 M/s | 56,269 | 2,676.00 x 1,911.42 um |

![Routed layout of spc8: the twelve cluster banks in four rows at the north, the queue macros in the south-west, the logic between, TopMetal1 straps upright](doc/layout_spc8.png)

## Release 1.5 and its figures

Release 1.5 is commit 5f2109d, both levels. It mends a fault of release
1.4's RTL: a slot whose tag had gone stale still matched the tag of a
candidate 65,536 events later, so that candidate was answered from the old
event's clusters. The bench test `stale_match` fails on release 1.4's RTL
and passes now. Both levels were laid out again from the repaired RTL with
the outline, pins and locked limits of release 1.4. The layout's
constraints now bound `scan_en` into the `ring_clk` registers of chain 7 by
the shift clock, which no sign-off mode times, and at `spc` the memories'
constant pins share tie cells, so that `spc` stays under its 52% bar.
Engineering change 1 runs on the flow's routed database as before, so
`make signoff` signs off each level's change configuration,
`signoff/spc-eco1.toml` and `signoff/spc8-eco1.toml`, with its frozen table
and goals, and builds the hand-off views from the change's layout.
A clean clone of 5f2109d ran `make signoff SIGNOFF_ARGS=--record` with
the kit's extra DRC rules: each level gave SIGNOFF PASS, every project check
passed, and each check failed on its broken input. `signoff run --release`
passed on both change configurations with nothing open, on the build of an
earlier clean clone of 0b9f839, whose routed DEF files are those of 5f2109d
byte for byte and whose GDS files differ only in their date stamps (run
record Release 1.5). The figures come from runs
release-1.5-spc and release-1.5-spc8. The commits after 5f2109d change
documents, run records, the integration tables and the layout pictures.

| Target | Specification | `spc` | `spc8` | Check |
|---|---|---|---|---|
| Setup, func and bist, slow corner, 5% OCV, extracted | not negative at 7.5 ns; the change's goal 0.375 ns at `spc`, 0.443 ns at `spc8` | +0.441 ns | +0.766 ns | sign-off (goals) |
| Setup and recovery, shift (40 ns), slow | not negative | +3.188 ns | +4.749 ns | sign-off |
| Hold, every mode | not negative; the change's goal release 1.2's worst | +0.047 ns (fast), +0.099 ns (slow) | +0.050 ns (fast), +0.116 ns (slow) | sign-off (goals) |
| Change against the flow's layout (ports, pins, outline, clock tree, logic kept) | within the plan's goals | 29 cells added, 155 resized, 154 moved, none removed, 374 nets rerouted | 36, 153, 151, 0, 389 | sign-off (frozen, goals) |
| Every signal port with a buffer of its own within 50 um (D7) | 291 ports | farthest 47.7 um | farthest 49.6 um | `make port-buffers` |
| Output transition at the model's largest load, slow corner | 1.0 ns at 300 fF, 600 fF at `tdo` and `scan_out[0]` | up to 0.420 ns | up to 0.425 ns | `make port-buffers` |
| `tdo` after the falling edge of `tck` (R4) | 50 ns | 48.24 ns left to the outside | 48.19 ns | sign-off |
| Clock insertion and skew, `clk`, macros' clock pins included | 3.0 ns, 0.6 ns | 1.814 to 2.319 ns, 0.504 ns (slow); 0.771 to 1.006 ns, 0.235 ns (fast) | 1.768 to 2.296 ns, 0.528 ns (slow); 0.798 to 1.044 ns, 0.246 ns (fast) | `make clock-tree` |
| Clock trunk, root and top two levels | twice minimum width | 0.40 um on Metal4 and Metal5, every trunk net | the same | `make clock-trunk` |
| Pair lanes | 4 to 16; 8 for `spc8` | 4 | 8 | bench |
| Candidate interval | 64 / lanes cycles; 8 for `spc8` (16.6 M/s) | 16 | 8 (16.7 M/s) | bench `test=workload` |
| Latency | 32 + 64 / lanes cycles; 40 for `spc8` | 44 | 36 | bench `test=latency` |
| Latency with 16 and 32 clusters in window (D1) | the same bound | 48 | 40 | `make dense-bench` |
| Interval, two candidates over a 16-cluster region (D2) | as stated, 16 | 16 | 16 | `make dense-bench` |
| Register ring free after `ring_update` (R15, R18), one and eight clusters in window | by the 40th `ring_clk` edge | 18, 21 | 18, 19 | bench `test=ring_wait` |
| Cells at synthesis | 62,000 at most | 46,524 | 56,269 | sign-off (size) |
| Outline, utilization | 1.4:1, 51% to 52% routed | 2,566.2 x 1,833 um, 51.77% | 2,676.00 x 1,911.42 um, 51.08% | `make routed-floorplan` |
| Global-route overflow after the flow's last route (R3) | none | none | none | `make grt-overflow` |
| DRC with the kit's extra rules, LVS, antennas, router | no marker, match, none | 0, passed, 0, 0 | 0, passed, 0, 0 | sign-off |
| Static IR drop at 1.25 times peak power | 2% | 0.630% VDD, 0.658% VSS | 0.827% VDD, 0.815% VSS | sign-off |
| Supply EM at peak power | 35% of the DC limit | 20.5% VDD, 18.9% VSS (Metal1); vias 12.2%, 10.3% | 27.0% VDD, 26.8% VSS (Metal1); vias 10.7%, 11.5% | `make supply-em` |
| Peak workload power (typical corner) | | 62.39 mW | 84.03 mW | sign-off (power) |
| BIST power against the peak workload (R10) | below | 54.98 mW | 56.55 mW | `make bist-power` |
| Nothing on TopMetal2; wide-line spacing | no shape; 5 um | 0 shapes; 0 of 38 TopMetal1 pairs too close | 0 shapes; 0 of 39 | `make routed-floorplan` |
| Bench, gate level, coverage, mutants | pass; 90% lines and branches; 26 of 30 and 14 of 20 | 12 of 12 runs; pass; 99.64% and 96.00%; 29 of 30 and 18 of 20 | 12 of 12 runs; pass; 99.46% and 95.78%; 29 of 30 and 18 of 20 | sign-off |
| Equivalence, crossings, structure | proved, clean | passed | passed | sign-off |
| Routed netlist against the RTL | equivalent | equivalent | equivalent | `make equiv-final` |
| Scan shift, unknowns after reset, BIST replay in SVF, one block and three chained | pass on the final netlist | 8 of 8 chains, 14 of 14 outputs, every macro of every block passes; the chain fails with its offsets one register short or long | the same | `make final-netsim` |
| Liberty models against flat timing, each corner | no more than 0.02 ns optimistic | within 0.005 ns | within 0.005 ns | `make views-timing` |
| Hand-off views named after the cell, from the change's layout | `spc`, `spc8` | 18 names in 14 views read back; 9 of 9 broken names fail | the same | `make views`, `make views-bad` |
| Own checks on broken inputs | each fails | 14 of 14 fail | 14 of 14 fail | `make bad-inputs` |

## Closed and open

Both levels are signed off at release 1.5 with nothing open, and
`signoff/pending` is empty. The RTL fault is mended at both levels: a stale
slot tag is older than every other tag and equal to none (specification,
Tag extension), in the window unit's event check and in the loaders. The
bench test `stale_match` fails on release 1.4's RTL and passes now (run
record Release 1.5).

Known limits that are not misses are listed in the run records, such as the
sign-off's RTL comparison resting compare points on random cycles, which
`make equiv-final` proves in full, the density rules left to the chip's
fill, and the chained BIST sequence, which cannot see an instruction header
one register short while the blocks that it covers hold BYPASS, nor a
consistent renumbering of the three blocks. The bench cannot tell at the
ports whether the instruction register updates on the falling or the rising
edge, and an end of event during a pending BIST start is checked only
through the counters, because the run's end frees every slot. The loaders'
half of the stale-tag repair cannot be reached by any input and has no test
(run record Release 1.5).

## Building

| Command | What it does |
|---|---|
| `make ci` | what `.ci/run` calls: for both levels side by side, at seven threads for `spc` and eight for `spc8`, lock, design, bench, coverage and mutants; the dense-window bench; synthesis and its equivalence; the flow to global route and its equivalence; `signoff run --early`; the floorplan and scan check; the overflow check of the last global route; netlist simulations, the chained BIST replay on the RTL too, each with its short and long offsets; a reading of the change's configuration (30 minutes 13 seconds on commit 3e599ba, beside a clean `make signoff` of 5f2109d and both release runs) |
| `make signoff` | both levels side by side from the sources to the flow's routed layout, engineering change 1 on it, the whole sign-off of the change's configuration, the project's own checks, the hand-off views of both levels from the change's layout and, last, each own check on a broken input; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` (99 minutes from a clean clone for release 1.5, with CI and the release runs beside it) |
| `make signoff-level LEVEL=spc8` | the same for one level; any stage or check takes `LEVEL` (`spc` by default) |
| `make signoff-start`, `make eco` | the sign-off command's slack check on the level's routed layout from the flow, whose extraction the change reads, and the change itself (`eco/eco1.tcl`), which writes its layout to the flow's results folder `eco1` |
| `make port-buffers` | every port's buffer, its distance from the pin and the output's transition at the model's largest load, on the change's layout |
| `make release-ports` | the port check's table of every port on the level's routed layout before the change, `runs/eco-1-ports-LEVEL.rst`, outside CI |
| `make interface-slack` | the worst setup and hold of each interface on the release layout and on the change's, outside CI |
| `make dense-bench` | the project's bench of dense cluster windows at the level's lane count |
| `make views` | the hand-off set of the level in `build/LEVEL/views/`, named after its cell (`spc` or `spc8`, set by `VIEW_CELL_LEVEL` in the Makefile): GDS, LEF abstract, netlist, Liberty and SPEF for the slow, typical and fast corners, SDC for the func, shift and bist modes, the BIST vector files for one block and for the chain of three, and the IR and EM reports |
| `make views-timing` | each Liberty model against flat timing at its corner |
| `make views-bad` | the read-back of the views' names on broken copies, which must fail |
| `make mutant-proofs` | the proofs of the surviving mutants, outside CI |
| `make integration-tables RUN=... COMMIT=...` | the integration notes' tables of both levels from their builds as they stand, outside CI; `RUN_spc` and `RUN_spc8` name the levels' runs where they differ |
| `make readme-picture` | the level's layout picture, `doc/layout_LEVEL.png`; the README shows that of `spc8` |

Each stage reruns only when the content of its inputs changes, and a change
to a flow script that both levels share rebuilds both. The project needs the
sign-off command `signoff`, the IHP SG13G2 kit in `$PDK_ROOT`,
OpenROAD-flow-scripts in `$FLOW_HOME`, and the team tools that
`tools/README.rst` lists with their versions and steps. Only SIGNOFF PASS
is signed off.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level bench, reference model, TAP and ring drivers |
| `tests/` | the dense-window bench, the BIST sequences in SVF, netlist simulations, mutant proofs |
| `constraints/` | SDC by mode, and the layout's |
| `designs/` | the design file of `spc8`; `design.json` is that of `spc` |
| `flow/`, `scripts/` | layout settings (`config.mk`, with `spc.mk` and `spc8.mk` by level) and hooks, own checks, views, picture |
| `eco/` | engineering change 1 on the flow's routed databases, script and settings |
| `tools/` | scripts that name the team tools |
| `signoff/` | sign-off configurations of both levels and of their change (`LEVEL-eco1.toml`), with their shared part (`LEVEL.common.toml`), locked limits, open items |
| `doc/` | specification, interface, physical plan, review, integration notes |
| `runs/` | run table, sign-off figures and run records |
