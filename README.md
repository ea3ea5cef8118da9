# Dacite-SPC

Dacite-SPC is the stereo space-point combiner of a fiber-tracker trigger
ASIC: the block `spc`, in IHP SG13G2 at 133 MHz, which pairs each track
candidate with the u and v stereo clusters of its event, scores every u/v
pair with four pair lanes and sends the best four pairs east to the track
fitter. It holds about 46,000 standard cells and 14 two-port 256x32 SRAM
macros, and is handed to chip integration as a hard macro placed three
times.

![Placed layout: the twelve cluster banks in four rows at the north, the queue macros in the south-west, the logic between](doc/layout.png)

The picture is the placed design of the CI run of commit 420bfcb, drawn by
`make readme-picture` (`scripts/layout_picture.tcl`).

## Targets and figures

Figures come from the commits named in the last column; RTL and flow
settings are unchanged since then unless a row says otherwise. Layout runs
are listed in `runs/runs.csv` with a record of each in `runs/`.

| Target | Specification | Figure | Run |
|---|---|---|---|
| Core clock, placed worst setup slack (slow corner, 5% OCV, 0.2 ns, scan and clock gates in) | 7.5 ns; -0.375 ns or better at placement | +0.39 ns, TNS 0 | grt-lanes4-final, CI of 420bfcb |
| Routed timing, setup and hold in func, shift and bist at slow and fast corners | slack not negative | not run yet | |
| Throughput: interval x lanes | 64 or less | 16 x 4 = 64 | bench `test=workload`, 44249ce |
| Latency less 64 / lanes | 32 or less | 44 - 16 = 28 | bench `test=latency`, 44249ce |
| Pair lanes | 4 to 16 | 4 | Specification, section Size and lane count |
| Cells at synthesis | about 31,000 (corrected estimate 46,000) | 46,248 (44,134 without buffers), 0.779 mm2 | `make synth`, 276150b |
| Global route overflow in the bank strips (design review R3) | none | 1 track on Metal3 in the v channel | grt-lanes4-final |
| Utilization on the routed layout | 52% | 55.0% placed, 56.4% at global route | grt-lanes4-final |
| Outline | 1.4:1, fixed at RTL freeze | 2,450 x 1,750 um (plan, until freeze) | flow/config.mk |
| Clock insertion and skew | 3.0 ns and 0.6 ns or less | not run yet | |
| Static IR drop, supply EM | 1.6% at peak power; 35% of the DC limit | not run yet | |
| Nothing on TopMetal2; TopMetal1 spacing | no shape; 5 um beside wide lines | 0 shapes; 0 pairs closer | floorplan check, CI of 420bfcb |
| Bench on the RTL | every run passes | 11 of 11 | `signoff --only bench`, 44249ce |
| Mutants | 26 of 30 overall, 14 of 20 in control | 26 of 30, 16 of 20 | `signoff --only mutants`, 44249ce |
| Coverage | 90% of lines and branches | passed | `signoff --only coverage`, 276150b |
| Equivalence, synthesized and global-routed netlists against the RTL | proved | both equivalent | CI of 44249ce |
| Scan shift through every chain | 8 chains intact | 8 of 8 (1,175 or 1,176 registers, 470 on ring_clk) | `make netsim`, CI of 44249ce |
| BIST sequence in SVF replayed on the netlist | every macro passes | passes; fails on a broken macro model as it must | `make netsim`, CI of 44249ce |
| DRC, LVS, antennas | clean | not run yet | |

## Closed and open

Closed: the specification, interface reference and review table; the full
RTL at four lanes with its bench, model, mutants and coverage; constraints
by mode; synthesis with registers and clock gates kept; the floorplan,
grid, pins and scan through global route with placed timing met; the CI
checks below.

Open, each with its figure above: the last global-route track in the v
channel (R3); utilization against 52%, listed in `signoff/pending` until
the outline is derived at RTL freeze; the clock tree, routing, GDS and the
whole sign-off run; IR, EM, power of the BIST run (R10), `tdo` margin (R4).
The block is not signed off.

## Using the repository

The test command is `make ci`, which `.ci/run` calls after installing what
it needs. It runs `signoff run signoff/spc.toml --only
lock,design,bench,mutants`, synthesis and its equivalence check, the layout
flow through global route, the equivalence check of that netlist, `signoff
run --early` on the placed DEF, the floorplan and scan check, and the
netlist simulations (scan shift, unknowns after reset, BIST replay). It
takes about ten minutes at six threads. `make signoff` runs the whole
sign-off. Each stage reruns only when the content of its inputs changes.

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
