# Dacite-SPC

Dacite-SPC is the stereo space-point combiner of a fiber-tracker trigger
ASIC: the block `spc`, in IHP SG13G2 at 133 MHz, which pairs each track
candidate with the u and v stereo clusters of its event, scores every u/v
pair with four pair lanes and sends the best four pairs east to the track
fitter. It holds about 46,000 standard cells and 14 two-port 256x32 SRAM
macros, and is handed to chip integration as a hard macro placed three
times.

![Routed layout: the twelve cluster banks in four rows at the north, the queue macros in the south-west, the logic between, TopMetal1 straps upright](doc/layout.png)

The picture is the routed layout of commit 7ef7580 in the frozen outline,
with its wires and supply straps, drawn by `make readme-picture`
(`scripts/layout_picture.tcl`).

## Targets and figures

The figures are from the layout of commit 7ef7580 (RTL frozen at commit
276150b, outline 2,566.2 x 1,833 um, routed at 8 threads) unless a row says
otherwise. That layout is the one of commit b29352f with the rows filled
widest first. The sign-off figures come from the whole sign-off run of it
with the configuration of commit 9887351, the kit's extra DRC rules
included, which gave SIGNOFF PASS with the same figures as the runs on
commits fab5dbb and 7f1c160 (run records Whole sign-off run of the frozen
outline, and Fill cells and the latch-up rules; figures in
`runs/signoff.csv`). The project's own checks and the hand-off views were
run on commit 295c444, whose layout and configuration are the same, and
`make signoff` from clean checkouts of commits b032c0c and 59426f5
repeated every figure (50 minutes at eight threads on 59426f5, which
added the top-metal spacing figures and `make bad-inputs`).
The block is one level, so its flat timing is the level's own timing.
Layout runs are listed in `runs/runs.csv`, with a record of each in
`runs/`.

| Target | Specification | Figure | Run |
|---|---|---|---|
| Setup, func and bist, slow corner, 5% OCV, extracted | slack not negative at 7.5 ns | +0.606 ns | whole sign-off |
| Setup, shift (40 ns), slow corner | not negative | +1.975 ns | whole sign-off |
| Hold, every mode, fast and slow corner | not negative | +0.057 ns (fast), +0.072 ns (slow) | whole sign-off |
| `tdo`, counted from the falling edge of `tck` (design review R4) | 50 ns | 48.9 ns left to the outside before the next rising edge | whole sign-off |
| Placed worst setup slack, scan and clock gates in | -0.375 ns or better | +0.39 ns | grt-lanes4-final |
| Clock insertion and skew, clk, every corner and mode, macros' clock pins included | 3.0 ns, 0.6 ns | 1.728 to 2.221 ns, skew 0.493 ns (slow); 0.742 to 0.971 ns, 0.230 ns (fast) | `make clock-tree` on the sign-off extraction |
| Clock trunk, root and top two levels | twice minimum width, Metal4 and Metal5 | 0.40 um (twice 0.20 um) on every trunk net | `make clock-trunk` |
| Throughput: interval x lanes | 64 or less | 16 x 4 = 64 | bench `test=workload` |
| Latency less 64 / lanes | 32 or less | 44 - 16 = 28 | bench `test=latency` |
| Pair lanes | 4 to 16 | 4 | Specification, section Size and lane count |
| Cells at synthesis | about 31,000 (corrected estimate 46,000) | 46,234, 0.779 mm2 | whole sign-off (size) |
| Utilization on the routed layout | 52% | 51.6% | `make routed-floorplan` |
| Outline | 1.4:1, fixed at RTL freeze | 2,566.2 x 1,833 um, 1.400 | run record Outline at RTL freeze |
| Global route overflow in the bank strips (design review R3) | none | none in the final global route | freeze-2566-gap225 |
| Router violations, antennas, LVS | none | 0, 0, LVS passed | whole sign-off |
| DRC, main deck (front end, back end, wells) | no marker | 0 markers | whole sign-off |
| DRC, the kit's extra rules | no marker | 0 markers in all six extra decks, latch-up rules included | whole sign-off (run record Fill cells and the latch-up rules) |
| Peak workload power (typical corner, steady window) | | 61.36 mW | whole sign-off |
| Static IR drop at the peak workload's power | 1.6% | 0.54% VDD, 0.52% VSS | whole sign-off |
| Supply EM at peak power | 35% of the DC limit | 33.6% VDD (Metal1 rail), 21.8% VSS; vias 12.6% and 10.8% | `make supply-em` |
| BIST power against the peak workload (R10) | below | 53.57 mW against 61.36 mW | `make bist-power` |
| Nothing on TopMetal2 | no shape | 0 shapes | `make routed-floorplan` |
| Spacing of top-metal lines wider than 5 um, side by side over 50 um | 5 um on TopMetal2 (held on TopMetal1 too) | TopMetal2 has no line; 0 of 38 TopMetal1 lines closer | `make routed-floorplan` |
| Bench, gate-level runs, coverage, mutants | pass; 90% lines and branches; 26 of 30 and 14 of 20 | 12 of 12 runs; gatesim passed; 99.4% and 94.5%; 28 of 30 and 18 of 20 | whole sign-off (run record BIST mutants and a stuck memory cell), and CI |
| Equivalence, structure, crossings | proved, clean | all passed | whole sign-off |
| Routed netlist against the RTL, own proof | equivalent | equivalent, 4,574 of 4,574 compare points | `make equiv-final` |
| Hand-off Liberty against flat timing, every port, each corner | no more than 0.02 ns optimistic | within 0.006 ns at every corner | `make views-timing` (run record Hand-off Liberty against flat timing) |
| Scan shift through every chain, BIST replay in SVF, no unknown after reset | pass on the final netlist | 8 of 8 chains; every macro passes; 14 of 14 | `make final-netsim` |
| Each own check above on a broken copy of its input | fails on that fault | 9 of 9 fail as they must | `make bad-inputs` (run record Own checks on broken inputs) |

## Closed and open

Closed: the specification, interface reference, physical plan and review
table (R1 to R14, each with its test or run); the full RTL at four lanes,
frozen at commit 276150b, with its bench, model, coverage and mutants;
constraints by mode; synthesis; the floorplan, grid, pins, scan, clock
tree, routing and GDS; the CI checks; the whole sign-off run of the frozen
layout with the kit's extra DRC rules included, which gave SIGNOFF PASS,
and the project's checks of `make signoff` on it (routed-netlist
equivalence, clock tree, trunks, EM, BIST power, floorplan, netlist
simulations), each of which also fails as it must on a broken copy of its
input; the hand-off views, whose Liberty models agree with flat
timing within 6 ps and whose abstract carries each pin's antenna areas.
`signoff/pending` is empty, so the block is signed off at its targets.

The extra DRC rules had been listed as open. Their latch-up deck did not
finish in 280 minutes while the rows were filled with the narrowest fill
cells, and it takes 23 minutes with the widest first (run record Fill
cells and the latch-up rules).

Noticed and left as they are:
- Four mutants survive (2 of 30 and 2 of 20, above the bars): `stage_gather`
  and `bist_capture_q` without reset, the gather's extra bank reads and its
  index counting while idle (the last with `scan_en` low). Proofs run
  outside the repository and not kept showed each equivalent at its
  module's outputs; the sign-off command's own proof did not decide them.
  Two others, which turned BIST reads into write-throughs, are now caught
  by a BIST run with a stuck cell in queue macro 1 (run record BIST
  mutants and a stuck memory cell).
- The sign-off command's RTL-to-netlist comparison rests 369 of its 31,007
  compare points (the pair lanes' scores) on 20,000 random cycles instead
  of a proof, as its report notes. The project's own equivalence check
  proves the synthesized, global-route and routed netlists equal to the
  RTL, all compare points included (`make equiv-final`, run record
  Equivalence of the routed netlist).
- The supply EM figure leaves 1.4 points to the limit, at the Metal1 rail
  entering its stack to the VDD strap at x = 1,019 um.
- The three SPEFs share the kit's one extraction model.
- The kit's density rules are not run on the block, which has no metal or
  Activ fill of its own. They are left to the chip's fill, as the
  integration notes say, and the sign-off run notes their absence.

## Using the repository

The test command is `make ci`, which `.ci/run` calls after installing what
it needs. It runs `signoff run signoff/spc.toml --only
lock,design,bench,coverage,mutants`, synthesis and its equivalence check,
the layout flow through the clock tree and global route, the equivalence check of that netlist, `signoff
run --early` on the placed DEF, the floorplan and scan check, and the
netlist simulations (scan shift, unknowns after reset, BIST replay). It
takes about eight minutes at eight threads. `make signoff` runs the whole
sign-off (about 50 minutes at eight threads, most of it the kit's DRC
decks), the equivalence check of the routed netlist, the project's own
checks and the
hand-off views (`make views`: GDS, netlist, SPEF and Liberty by corner, SDC
by mode, LEF abstract, in `build/views/`, then `make views-timing`) and,
last, `make bad-inputs`, which runs each own check on a broken input. Each
stage reruns only when the content of its inputs changes.
`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`.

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
| `signoff/` | sign-off configurations, locked limits, open items |
| `doc/` | specification, interface, physical plan, review, integration notes |
| `runs/` | run table and records |
