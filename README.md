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

## Release 1.2 and its figures

Release 1.2 is commit fde8cc0, both levels. Its layouts close review
case R3: the conversion lanes are fenced below the south v row, the core
Metal5 strap pairs keep out of the banks' pin-edge rows, `spc` gives setup
slack beyond 0.3 ns back to area after global routing, and `spc8` spreads
its sg13g2_buf_4 clock buffers (run records Bank strip overflow after the
gather change and Release 1.2). A clean clone ran `make signoff
SIGNOFF_ARGS=--record` with the kit's extra DRC rules, ran it again after
`spc8` failed two own checks at the first pass, and once more after `spc8`'s
views stopped on a model table that the builder refused. Each level gave SIGNOFF
PASS, every project check passed, and each check failed on its broken input
(13 of 13 for each level). `signoff run signoff/spc.toml --release` and
`signoff run signoff/spc8.toml --release` then passed on the same clone
with nothing open. The figures come from runs release-1.2-spc and
release-1.2-spc8 on the layouts of commit cd8f19e. The commits after
fde8cc0 change documents, the integration tables, the layout pictures and
a comment in the views' model builder, and no input of the layouts or of
the sign-off runs.

| Target | Specification | `spc` | `spc8` | Check |
|---|---|---|---|---|
| Setup, func and bist, slow corner, 5% OCV, extracted | not negative at 7.5 ns | +0.188 ns | +0.443 ns | sign-off |
| Setup and recovery, shift (40 ns), slow | not negative | +4.662 ns | +4.163 ns | sign-off |
| Recovery from the core reset, func and bist | not negative | +4.627 ns | +4.461 ns | sign-off |
| Hold, every mode | not negative | +0.040 ns (fast), +0.126 ns (slow) | +0.031 ns (fast), +0.056 ns (slow) | sign-off |
| `tdo` after the falling edge of `tck` (R4) | 50 ns | 48.66 ns left to the outside | 48.78 ns | sign-off |
| Clock insertion and skew, `clk`, macros' clock pins included | 3.0 ns, 0.6 ns | 1.787 to 2.232 ns, 0.446 ns (slow); 0.775 to 0.974 ns, 0.199 ns (fast) | 2.112 to 2.595 ns, 0.482 ns (slow); 0.881 to 1.119 ns, 0.237 ns (fast) | `make clock-tree` |
| Clock trunk, root and top two levels | twice minimum width | 0.40 um on Metal4 and Metal5, every trunk net | the same | `make clock-trunk` |
| Pair lanes | 4 to 16; 8 for `spc8` | 4 | 8 | bench |
| Candidate interval | 64 / lanes cycles; 8 for `spc8` (16.6 M/s) | 16 | 8 (16.7 M/s) | bench `test=workload` |
| Latency | 32 + 64 / lanes cycles; 40 for `spc8` | 44 | 36 | bench `test=latency` |
| Latency with 16 and 32 clusters in window (D1) | the same bound | 48 | 40 | `make dense-bench` |
| Interval, two candidates over a 16-cluster region (D2) | as stated, 16 | 16 | 16 | `make dense-bench` |
| Register ring free after `ring_update` (R15, R18), one and eight clusters in window | by the 40th `ring_clk` edge | 18, 21 | 18, 19 | bench `test=ring_wait` |
| Cells at synthesis | 62,000 at most | 46,371 | 56,025 | sign-off (size) |
| Outline, utilization | 1.4:1, 51% to 52% routed | 2,566.2 x 1,833 um, 51.8% | 2,676.00 x 1,911.42 um, 51.4% | `make routed-floorplan` |
| Global-route overflow after the last route (R3) | none | none | none | `make grt-overflow` |
| DRC with the kit's extra rules, LVS, antennas, router | no marker, match, none | 0, passed, 0, 0 | 0, passed, 0, 0 | sign-off |
| Static IR drop at 1.25 times peak power | 2% | 0.675% VDD, 0.619% VSS | 0.872% VDD, 0.847% VSS | sign-off |
| Supply EM at peak power | 35% of the DC limit | 17.8% VDD, 20.1% VSS (Metal1); vias 10.6%, 10.1% | 20.8% VDD, 20.2% VSS (Metal1); vias 9.6%, 11.5% | `make supply-em` |
| Peak workload power (typical corner) | | 62.74 mW | 84.86 mW | sign-off (power) |
| BIST power against the peak workload (R10) | below | 55.10 mW | 55.06 mW | `make bist-power` |
| Nothing on TopMetal2; wide-line spacing | no shape; 5 um | 0 shapes; 0 of 38 TopMetal1 pairs too close | 0 shapes; 0 of 39 | `make routed-floorplan` |
| Bench, gate level, coverage, mutants | pass; 90% lines and branches; 26 of 30 and 14 of 20 | 12 of 12 runs; pass; 99.45% and 94.59%; 28 of 30 and 18 of 20 | 12 of 12 runs; pass; 99.27% and 94.37%; 28 of 30 and 18 of 20 | sign-off |
| Equivalence, crossings, structure | proved, clean | passed | passed | sign-off |
| Routed netlist against the RTL | equivalent | equivalent | equivalent | `make equiv-final` |
| Scan shift, unknowns after reset, BIST replay in SVF, one block and three chained | pass on the final netlist | 8 of 8 chains, 14 of 14 outputs, every macro of every block passes; the chain fails with its offsets one register short or long | the same | `make final-netsim` |
| Liberty models against flat timing, each corner | no more than 0.02 ns optimistic | within 0.003 ns | within 0.003 ns | `make views-timing` |
| Hand-off views named after the cell | `spc`, `spc8` | 18 names in 14 views read back; 9 of 9 broken names fail | the same | `make views`, `make views-bad` |
| Own checks on broken inputs | each fails | 13 of 13 fail | 13 of 13 fail | `make bad-inputs` |

## Closed and open

Both levels are signed off at release 1.2 with nothing open, and
`signoff/pending` is empty. Review case R3 is closed again. The placer had
put u conversion lanes in the v channel, whose nets ran round the south v
row through the channel's mouths. With the lanes fenced below that row, the
last global route of neither level overflows (run record Bank strip
overflow after the gather change).
`spc8`'s clock skew of 0.482 ns at the slow corner stays inside the 0.6 ns
limit (run record Clock tree, section Skew of spc8).

Known limits that are not misses are listed in the run records, such as the
sign-off's RTL comparison resting 374 (`spc`) and 510 (`spc8`) compare points
on random cycles, which `make equiv-final` proves in full, the density rules
left to the chip's fill, and the chained BIST sequence, which cannot see an
instruction header one register short while the blocks that it covers hold
BYPASS, nor a consistent renumbering of the three blocks. The area recovery
left `spc` with +0.188 ns of setup slack, against +0.911 ns in release 1.1,
and the fast-corner hold slack of both levels is smaller than in release
1.1 (+0.040 ns at `spc` and +0.031 ns at `spc8`, against +0.059 and +0.054 ns).

## Building

| Command | What it does |
|---|---|
| `make ci` | what `.ci/run` calls: for both levels side by side, at seven threads for `spc` and eight for `spc8`, lock, design, bench, coverage and mutants; the dense-window bench; synthesis and its equivalence; the flow to global route and its equivalence; `signoff run --early`; the floorplan and scan check; the overflow check of the last global route; netlist simulations, the chained BIST replay on the RTL too, each with its short and long offsets (13 minutes 40 seconds on commit 7676d1b with nothing else running, and 15 minutes 45 seconds on commit cd8f19e with the sign-off of `spc8` beside it) |
| `make signoff` | both levels side by side from the sources to GDS, the whole sign-off, the project's own checks, the hand-off views of both levels and, last, each own check on a broken input; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` (75 minutes for the first run of release 1.2) |
| `make signoff-level LEVEL=spc8` | the same for one level; any stage or check takes `LEVEL` (`spc` by default) |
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
| `tools/` | scripts that name the team tools |
| `signoff/` | sign-off configurations and locked limits of both levels, open items |
| `doc/` | specification, interface, physical plan, review, integration notes |
| `runs/` | run table, sign-off figures and run records |
