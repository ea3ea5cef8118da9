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
| `spc` | 4 | one every 16 cycles, 8.3 M/s | 46,371 | 2,566.2 x 1,833 um |
| `spc8` | 8, the plan's count | one every 8 cycles, 16.7 M/s | 56,025 | 2,676.00 x 1,911.42 um |

![Routed layout of spc8: the twelve cluster banks in four rows at the north, the queue macros in the south-west, the logic between, TopMetal1 straps upright](doc/layout_spc8.png)

## Release 1.3 and its figures

Release 1.3 is commit 012ac41, both levels. It is engineering change 1
on the routed databases of release 1.2, which `make` rebuilds unchanged
first (run record ECO 1). Every signal port now meets a buffer of its own
within 50 um of its pin, each output buffer sized for the hand-off model's
largest load, and `spc`'s setup slack is restored from +0.188 to +0.424 ns
by sizing and buffering. The clock tree, pins and outline are those of
release 1.2, and the logic differs only in sizes and buffers. `make signoff` signs off each level's change configuration,
`signoff/spc-eco1.toml` and `signoff/spc8-eco1.toml`, with its frozen table
and the change's goals, and builds the hand-off views from the change's
layout. A clean clone of 012ac41 ran `make signoff SIGNOFF_ARGS=--record`
with the kit's extra DRC rules: each level gave SIGNOFF PASS, every project
check passed, and each check failed on its broken input (14 of 14 for each
level). `signoff run --release` then passed on both change configurations
with nothing open (run record Release 1.3). The figures come from runs
release-1.3-spc and release-1.3-spc8. The commits after 012ac41 change
documents, the integration tables, the layout pictures, the report target
`make release-ports` and one comment in `eco/eco1.mk`, which reruns the
change on the next `make signoff`.

| Target | Specification | `spc` | `spc8` | Check |
|---|---|---|---|---|
| Setup, func and bist, slow corner, 5% OCV, extracted | not negative at 7.5 ns; the change's goal 0.375 ns at `spc`, 0.443 ns at `spc8` | +0.424 ns | +0.575 ns | sign-off (goals) |
| Setup and recovery, shift (40 ns), slow | not negative | +4.662 ns | +4.161 ns | sign-off |
| Hold, every mode | not negative; the change's goal release 1.2's worst | +0.053 ns (fast), +0.126 ns (slow) | +0.052 ns (fast), +0.056 ns (slow) | sign-off (goals) |
| Change against release 1.2 (ports, pins, outline, clock tree, logic kept) | within the plan's goals | 190 cells added, 139 resized, 99 moved, none removed, 673 nets rerouted | 183, 107, 97, 0, 753 | sign-off (frozen, goals) |
| Every signal port with a buffer of its own within 50 um (D7) | 291 ports | farthest 45.2 um | farthest 46.9 um | `make port-buffers` |
| Output transition at the model's largest load, slow corner | 1.0 ns at 300 fF, 600 fF at `tdo` and `scan_out[0]` | up to 0.420 ns | up to 0.419 ns | `make port-buffers` |
| `tdo` after the falling edge of `tck` (R4) | 50 ns | 48.41 ns left to the outside | 48.54 ns | sign-off |
| Clock insertion and skew, `clk`, macros' clock pins included | 3.0 ns, 0.6 ns | 1.787 to 2.232 ns, 0.446 ns (slow); 0.775 to 0.974 ns, 0.199 ns (fast) | 2.112 to 2.595 ns, 0.482 ns (slow); 0.881 to 1.119 ns, 0.237 ns (fast) | `make clock-tree` |
| Clock trunk, root and top two levels | twice minimum width | 0.40 um on Metal4 and Metal5, every trunk net | the same | `make clock-trunk` |
| Pair lanes | 4 to 16; 8 for `spc8` | 4 | 8 | bench |
| Candidate interval | 64 / lanes cycles; 8 for `spc8` (16.6 M/s) | 16 | 8 (16.7 M/s) | bench `test=workload` |
| Latency | 32 + 64 / lanes cycles; 40 for `spc8` | 44 | 36 | bench `test=latency` |
| Latency with 16 and 32 clusters in window (D1) | the same bound | 48 | 40 | `make dense-bench` |
| Interval, two candidates over a 16-cluster region (D2) | as stated, 16 | 16 | 16 | `make dense-bench` |
| Register ring free after `ring_update` (R15, R18), one and eight clusters in window | by the 40th `ring_clk` edge | 18, 21 | 18, 19 | bench `test=ring_wait` |
| Cells at synthesis | 62,000 at most | 46,371 | 56,025 | sign-off (size) |
| Outline, utilization | 1.4:1, 51% to 52% routed | 2,566.2 x 1,833 um, 51.87% | 2,676.00 x 1,911.42 um, 51.43% | `make routed-floorplan` |
| Global-route overflow after the flow's last route (R3) | none | none | none | `make grt-overflow` |
| DRC with the kit's extra rules, LVS, antennas, router | no marker, match, none | 0, passed, 0, 0 | 0, passed, 0, 0 | sign-off |
| Static IR drop at 1.25 times peak power | 2% | 0.732% VDD, 0.665% VSS | 0.873% VDD, 0.848% VSS | sign-off |
| Supply EM at peak power | 35% of the DC limit | 21.8% VDD, 24.4% VSS (Metal1); vias 11.5%, 10.6% | 20.8% VDD, 20.7% VSS (Metal1); vias 10.2%, 11.5% | `make supply-em` |
| Peak workload power (typical corner) | | 62.97 mW | 85.13 mW | sign-off (power) |
| BIST power against the peak workload (R10) | below | 55.37 mW | 55.34 mW | `make bist-power` |
| Nothing on TopMetal2; wide-line spacing | no shape; 5 um | 0 shapes; 0 of 38 TopMetal1 pairs too close | 0 shapes; 0 of 39 | `make routed-floorplan` |
| Bench, gate level, coverage, mutants | pass; 90% lines and branches; 26 of 30 and 14 of 20 | 12 of 12 runs; pass; 99.45% and 94.59%; 28 of 30 and 18 of 20 | 12 of 12 runs; pass; 99.27% and 94.37%; 28 of 30 and 18 of 20 | sign-off |
| Equivalence, crossings, structure | proved, clean | passed | passed | sign-off |
| Routed netlist against the RTL | equivalent | equivalent | equivalent | `make equiv-final` |
| Scan shift, unknowns after reset, BIST replay in SVF, one block and three chained | pass on the final netlist | 8 of 8 chains, 14 of 14 outputs, every macro of every block passes; the chain fails with its offsets one register short or long | the same | `make final-netsim` |
| Liberty models against flat timing, each corner | no more than 0.02 ns optimistic | within 0.004 ns | within 0.004 ns | `make views-timing` |
| Hand-off views named after the cell, from the change's layout | `spc`, `spc8` | 18 names in 14 views read back; 9 of 9 broken names fail | the same | `make views`, `make views-bad` |
| Own checks on broken inputs | each fails | 14 of 14 fail | 14 of 14 fail | `make bad-inputs` |

## Closed and open

Both levels are signed off at release 1.3 with nothing open, and
`signoff/pending` is empty. Review cases D7 and D8, found in release 1.2's
records, are closed by the change: the ports' buffers stood up to 1,473 um
from their pins and most outputs could not drive the model's largest load
within 1.0 ns, and area recovery had left `spc` with 2.5% of the period.
The hand-off models' builder refuses a load table 0.5 ns off flat timing
again.

Known limits that are not misses are listed in the run records, such as the
sign-off's RTL comparison resting compare points on random cycles, which
`make equiv-final` proves in full, the density rules left to the chip's
fill, and the chained BIST sequence, which cannot see an instruction header
one register short while the blocks that it covers hold BYPASS, nor a
consistent renumbering of the three blocks. The new input buffers at the
west edge raised the worst Metal1 supply segments of `spc` by about 4
points and moved its worst IR-drop pin there, within the limits. The inputs
lost up to 0.37 ns of setup to the new buffers, and the output hold of the
results fell by about 0.01 ns, all within the budgets (run record ECO 1,
section Interfaces).

## Building

| Command | What it does |
|---|---|
| `make ci` | what `.ci/run` calls: for both levels side by side, at seven threads for `spc` and eight for `spc8`, lock, design, bench, coverage and mutants; the dense-window bench; synthesis and its equivalence; the flow to global route and its equivalence; `signoff run --early`; the floorplan and scan check; the overflow check of the last global route; netlist simulations, the chained BIST replay on the RTL too, each with its short and long offsets; a reading of the change's configuration (15 minutes 30 seconds on commit a9295b3 with nothing else running, and 16 minutes 31 seconds on commit 012ac41 with both release runs beside it) |
| `make signoff` | both levels side by side from the sources to the release 1.2 layout, engineering change 1 on it, the whole sign-off of the change's configuration, the project's own checks, the hand-off views of both levels from the change's layout and, last, each own check on a broken input; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` (72 minutes from a clean clone for release 1.3) |
| `make signoff-level LEVEL=spc8` | the same for one level; any stage or check takes `LEVEL` (`spc` by default) |
| `make signoff-start`, `make eco` | the sign-off command's slack check on the level's release layout, whose extraction the change reads, and the change itself (`eco/eco1.tcl`), which writes its layout to the flow's results folder `eco1` |
| `make port-buffers` | every port's buffer, its distance from the pin and the output's transition at the model's largest load, on the change's layout |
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
| `eco/` | engineering change 1 on the routed release 1.2 databases, script and settings |
| `tools/` | scripts that name the team tools |
| `signoff/` | sign-off configurations of both levels and of their change (`LEVEL-eco1.toml`), with their shared part (`LEVEL.common.toml`), locked limits, open items |
| `doc/` | specification, interface, physical plan, review, integration notes |
| `runs/` | run table, sign-off figures and run records |
