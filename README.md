# Dacite-SPC

Dacite-SPC is the stereo space-point combiner of a fiber-tracker trigger
ASIC: the block `spc`, in IHP SG13G2 at 133 MHz, which pairs each track
candidate with the u and v stereo clusters of its event, scores every u/v
pair with four pair lanes and sends the best four pairs east to the track
fitter. It holds about 46,000 standard cells and 14 two-port 256x32 SRAM
macros, and is handed to chip integration as a hard macro placed three
times.

![Placed layout: the twelve cluster banks in four rows at the north, the queue macros in the south-west, the logic between](doc/layout.png)

The picture is the placed design of commit b29352f in the frozen outline,
drawn by `make readme-picture` (`scripts/layout_picture.tcl`).

## Targets and figures

Unless a row says otherwise, the figures are from the layout of commit
b29352f (RTL frozen at commit 276150b, outline 2,566.2 x 1,833 um), and the
sign-off figures from the whole sign-off run of that layout (run record
Whole sign-off run of the frozen outline), whose DRC check had not finished
when these figures were written. Layout runs are listed in `runs/runs.csv`
with a record of each in `runs/`.

| Target | Specification | Figure | Run |
|---|---|---|---|
| Setup, func and bist, slow corner, 5% OCV, extracted | slack not negative at 7.5 ns | +0.606 ns | whole sign-off, b29352f |
| Setup, shift (40 ns), slow corner | not negative | +1.975 ns | whole sign-off, b29352f |
| Hold, every mode, fast and slow corner | not negative | +0.057 ns (fast), +0.072 ns (slow) | whole sign-off, b29352f |
| Placed worst setup slack, scan and clock gates in | -0.375 ns or better | +0.39 ns | grt-lanes4-final |
| Clock insertion and skew, clk, every corner and mode, macros' clock pins included | 3.0 ns, 0.6 ns | 1.63 to 2.03 ns, 0.40 ns (slow) on the first-pass layout; 1.61 to 2.11 ns, 0.50 ns on the frozen one (flow's parasitics) | `make clock-tree` |
| Clock trunk, root and top two levels | twice minimum width, Metal4 and Metal5 | 0.40 um (twice 0.20 um) on every trunk net | `make clock-trunk` |
| Throughput: interval x lanes | 64 or less | 16 x 4 = 64 | bench `test=workload` |
| Latency less 64 / lanes | 32 or less | 44 - 16 = 28 | bench `test=latency` |
| Pair lanes | 4 to 16 | 4 | Specification, section Size and lane count |
| Cells at synthesis | about 31,000 (corrected estimate 46,000) | 46,248 (44,134 without buffers), 0.779 mm2 | `make synth`, 276150b |
| Utilization on the routed layout | 52% | 51.6% | freeze-2566-gap225 |
| Outline | 1.4:1, fixed at RTL freeze | 2,566.2 x 1,833 um, 1.400 | run record Outline at RTL freeze |
| Global route overflow in the bank strips (design review R3) | none | 1 track in the v channel; detailed routing clean | freeze-2566-gap225 |
| Router violations, antennas, LVS | none | 0, 0, LVS passed | whole sign-off, b29352f |
| DRC (main and extra rules) | none | no marker from the main deck (front end, back end, wells) and extra decks 1 and 2; extra decks 0, 3, 4 and 5 unfinished, so no verdict | whole sign-off, b29352f |
| Static IR drop at the peak workload's power | 1.6% | 0.46% VDD, 0.50% VSS | whole sign-off, b29352f |
| Supply EM at peak power | 35% of the DC limit | 16.6% (VSS, Metal1 rail) on the first-pass layout | `make supply-em` |
| BIST power against the peak workload (R10) | below | 54.84 mW against 47.86 mW: over | `make bist-power`, first-pass layout |
| Nothing on TopMetal2; TopMetal1 spacing | no shape; 5 um beside wide lines | 0 shapes; 0 pairs closer | floorplan check |
| Bench, gate-level runs, coverage, mutants | pass; 26 of 30 and 14 of 20 | 11 of 11 runs; gatesim passed; coverage passed; 26 of 30 and 16 of 20 | whole sign-off and CI |
| Equivalence, structure, crossings | proved, clean | all passed | whole sign-off, b29352f |
| Scan shift through every chain, BIST replay in SVF, no unknown after reset | pass on the final netlist | 8 of 8 chains; every macro passes; 14 of 14 | `make netsim` on the final netlist |

## Closed and open

Closed: the specification, interface reference, physical plan and review
table; the full RTL at four lanes, frozen at commit 276150b, with its bench,
model, coverage and mutants; constraints by mode; synthesis; the floorplan,
grid, pins, scan, clock tree, routing and GDS; the CI checks; every
sign-off check that has finished on the frozen layout.

Open: DRC of the frozen layout (the run was still in the kit's extra
rules); BIST power over the peak workload's (R10, listed in
`signoff/pending`); one global-route track in the v channel (R3), although
detailed routing is clean; the figure of the `tdo` margin (R4); EM and the
clock tree figures still to be taken from a whole run of the frozen layout;
the hand-off Liberty models are not yet compared with flat timing, and their
three SPEFs share one RC model.
The block is not signed off: no run has yet given SIGNOFF PASS.

## Using the repository

The test command is `make ci`, which `.ci/run` calls after installing what
it needs. It runs `signoff run signoff/spc.toml --only
lock,design,bench,coverage,mutants`, synthesis and its equivalence check,
the layout flow through the clock tree and global route, the equivalence check of that netlist, `signoff
run --early` on the placed DEF, the floorplan and scan check, and the
netlist simulations (scan shift, unknowns after reset, BIST replay). It
takes about ten minutes at eight threads. `make signoff` runs the whole
sign-off, the project's own checks and the hand-off views (`make views`:
GDS, netlist, SPEF and Liberty by corner, SDC by mode, LEF abstract, in
`build/views/`). Each stage reruns only when the content of its inputs
changes.

The project needs the sign-off command `signoff`, which judges every
result; only SIGNOFF PASS is signed off. The team tools that synthesize,
place and route, simulate and check equivalence, their versions and the
step each runs are listed in `tools/README.rst`. The IHP SG13G2 kit is read
from `$PDK_ROOT` and OpenROAD-flow-scripts from `$FLOW_HOME`.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level bench, reference model, TAP and ring drivers |
| `tests/` | the BIST sequence in SVF and the netlist simulations |
| `constraints/` | SDC by mode |
| `flow/`, `scripts/` | layout settings and hooks, floorplan check, picture |
| `tools/` | scripts that name the team tools |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, physical plan, review, integration notes |
| `runs/` | run table and records |
