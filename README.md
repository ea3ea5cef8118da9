# Dacite-SPC

Dacite-SPC is the stereo space-point combiner of a fiber-tracker trigger
ASIC: the block `spc`, in IHP SG13G2 at 133 MHz, which pairs each track
candidate with the u and v stereo clusters of its event, scores every u/v
pair with four pair lanes and sends the best four pairs east to the track
fitter. It holds about 46,000 standard cells and 14 two-port 256x32 SRAM
macros, and is handed to chip integration as a hard macro placed three
times.

![Routed layout: the twelve cluster banks in four rows at the north, the queue macros in the south-west, the logic between, TopMetal1 straps upright](doc/layout.png)

## Release 1.0.1

Release 1.0.1 is commit 3fe644e. Its layout and the runs below give every
figure in this file: `make signoff THREADS=8 SIGNOFF_ARGS=--record` from a
clean checkout of 0736c15, whose layout and sign-off inputs 3fe644e keeps
(SIGNOFF PASS, the kit's extra DRC rules included, and every project check
passed once 3fe644e had mended one check's broken input), and
`signoff run signoff/spc.toml --release` on the same checkout (SIGNOFF PASS
with nothing open). The run record Release 1.0.1
gives their report lines. `signoff/pending` is empty: the block is signed
off at its targets.

Changes from release 1.0 (commit f40ba2b):

- The core and TAP resets are distributed by a planned buffer tree, five
  levels below the core's reset mux, in place of the placer's slew repair,
  which had reached 35 cells deep. Recovery slack rose from +0.765 to
  +4.556 ns (func) and from +0.735 to +4.456 ns (shift, from `rst_n`). The
  layout changed with it, and setup slack fell from +0.604 to +0.370 ns on a
  path that the tree does not pass (run record Reset distribution).
- The longest wait for a free register ring is derived in the specification
  and timed by `test=ring_wait`: 18 and 21 `ring_clk` cycles against 40.
- The BIST sequence for the chip's chain of three TAPs is in
  `tests/cases/mbist_chain3.svf` and the hand-off views, and passes on three
  chained copies of the RTL and of the final netlist.
- The bench takes the lane count from the design, and the same bench passes
  at eight lanes (`make bench-lanes`).

| Target | Specification | Figure | Run |
|---|---|---|---|
| Setup, func and bist, slow corner, 5% OCV, extracted | not negative at 7.5 ns | +0.370 ns | sign-off |
| Setup and recovery, shift (40 ns), slow corner | not negative | +5.464 ns, recovery from `rst_n` +4.456 ns | sign-off |
| Recovery from the core reset, func and bist | not negative | +4.556 ns | sign-off |
| Hold, every mode | not negative | +0.058 ns (fast), +0.135 ns (slow) | sign-off |
| `tdo` after the falling edge of `tck` (design review R4) | 50 ns | 48.92 ns left to the outside | sign-off |
| Clock insertion and skew, `clk`, macros' clock pins included | 3.0 ns, 0.6 ns | 1.839 to 2.289 ns, 0.450 ns (slow); 0.793 to 1.007 ns, 0.214 ns (fast) | `make clock-tree` |
| Clock trunk, root and top two levels | twice minimum width | 0.40 um (twice 0.20 um) on Metal4 and Metal5, every trunk net | `make clock-trunk` |
| Throughput, interval x lanes | 64 cycles or less | 16 x 4 = 64; at eight lanes 8 x 8 = 64 | bench `test=workload`, `make bench-lanes` |
| Latency less 64 / lanes | 32 cycles or less | 44 - 16 = 28; at eight lanes 36 - 8 = 28 | bench `test=latency`, `make bench-lanes` |
| Pair lanes | 4 to 16 | 4 | specification, Size and lane count |
| Register ring free after `ring_update` (R15, R18) | by the 40th `ring_clk` edge | 18 (two full regions, one cluster in window), 21 (eight in window) | bench `test=ring_wait` |
| Cells at synthesis | about 31,000 (corrected estimate 46,000) | 46,234 | sign-off (size) |
| Outline, utilization | 1.4:1 fixed at RTL freeze, 52% | 2,566.2 x 1,833 um (1.400), 52.0% (51.98) | `make routed-floorplan` |
| Global route overflow in the bank strips (R3) | none | none | flow, final global route |
| DRC with the kit's extra rules, LVS, antennas, router | no marker, match, none | 0, passed, 0, 0 | sign-off |
| Static IR drop at 1.25 times peak power | 2% | 0.776% VDD, 0.778% VSS | sign-off, `build/views/spc_ir.rpt` |
| Supply EM at peak power | 35% of the DC limit | 19.6% VDD, 19.4% VSS (Metal1); vias 10.6%, 12.3% | `make supply-em`, `build/views/spc_em.rpt` |
| Peak workload power (typical corner) | | 62.83 mW | sign-off (power) |
| BIST power against the peak workload (R10) | below | 54.82 mW | `make bist-power` |
| Nothing on TopMetal2; wide-line spacing | no shape; 5 um | 0 shapes; 0 of 38 TopMetal1 pairs too close | `make routed-floorplan` |
| Bench, gate level, coverage, mutants | pass; 90% lines and branches; 26 of 30 and 14 of 20 | 12 of 12 runs; pass; 99.44% and 94.47%; 28 of 30 and 18 of 20 | sign-off |
| Equivalence, crossings, structure | proved, clean | passed | sign-off |
| Routed netlist against the RTL | equivalent | 4,574 of 4,574 compare points | `make equiv-final` |
| Scan shift, unknowns after reset, BIST replay in SVF, one block and three chained | pass on the final netlist | 8 of 8 chains, 14 of 14 outputs, every macro of every block passes | `make final-netsim` |
| Liberty models against flat timing, each corner | no more than 0.02 ns optimistic | within 0.004 ns at three operating points | `make views-timing` |
| Own checks on broken inputs | each fails | 9 of 9 fail | `make bad-inputs` |

## Closed and open

Closed: the specification, interface reference and physical plan; the
review table, R1 to R19, each with its test or run; the RTL at four lanes,
frozen at commit 276150b but for the lane count's move into the package,
with its bench, model, coverage and mutants, and proofs of the four mutants
that the sign-off leaves (`make mutant-proofs`, run record Mutant proofs);
constraints by mode; synthesis, floorplan, grid, scan, clock and reset
trees, routing and GDS; the whole sign-off and the release run; the
project's own checks; and the hand-off set.

Open: nothing. Known limits that are not misses, such as the sign-off's
RTL comparison resting some compare points on random cycles and the density
rules left to the chip's fill, are listed in the run record Release 1.0.1.

## Building

| Command | What it does |
|---|---|
| `make ci` | what `.ci/run` calls: lock, design, bench, coverage and mutants; the bench at eight lanes; synthesis and its equivalence; the flow to global route and its equivalence; `signoff run --early`; the floorplan and scan check; netlist simulations, the chained BIST replay on the RTL too (about 13 minutes at eight threads) |
| `make signoff` | the bench at eight lanes, every level from the sources to GDS, the whole sign-off, the project's own checks, the hand-off views and, last, each own check on a broken input, at `THREADS` threads (62 minutes at eight); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make bench-lanes` | the unchanged bench on a copy of the package at `BENCH_LANES` lanes (8 by default) |
| `make views` | the hand-off set in `build/views/`: GDS, LEF abstract, netlist, Liberty and SPEF for the slow, typical and fast corners, SDC for the func, shift and bist modes, the BIST vector files for one block and for the chain of three, and the IR and EM reports |
| `make views-timing` | each Liberty model against flat timing at its corner |
| `make mutant-proofs` | the proofs of the surviving mutants, outside CI |
| `make readme-picture` | the picture above |

Each stage reruns only when the content of its inputs changes. The project
needs the sign-off command `signoff`, the IHP SG13G2 kit in `$PDK_ROOT`,
OpenROAD-flow-scripts in `$FLOW_HOME`, and the team tools that
`tools/README.rst` lists with their versions and steps. Only SIGNOFF PASS
is signed off.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level bench, reference model, TAP and ring drivers |
| `tests/` | the BIST sequences in SVF, netlist simulations, mutant proofs |
| `constraints/` | SDC by mode |
| `flow/`, `scripts/` | layout settings and hooks, own checks, views, picture |
| `tools/` | scripts that name the team tools |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, physical plan, review, integration notes |
| `runs/` | run table, sign-off figures and run records |
