#!/usr/bin/env python3
# Each of the project's own sign-off checks is run once on a broken copy of its input and must
# fail with the message that names the fault. The run fails if any check passes, fails for
# another reason or cannot be run.

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path


class Broken(Exception):
    pass


def replace_once(text, old, new, where):
    if text.count(old) != 1:
        raise Broken(f"{where}: '{old.strip()}' found {text.count(old)} times, once expected")
    return text.replace(old, new)


# layouts
def wider_die(text):
    match = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;$", text, re.M)
    if not match:
        raise Broken("no DIEAREA line")
    width = int(match.group(1)) * 11 // 10
    return text.replace(match.group(0), f"DIEAREA ( 0 0 ) ( {width} {match.group(2)} ) ;")


def topmetal2_lines(text):
    # two 10 um lines, 200 um long and 3 um apart
    head = re.search(r"^    - VDD .*\n      \+ ROUTED [^\n]*\n", text, re.M)
    if not head:
        raise Broken("no routed VDD special net")
    lines = ("      NEW TopMetal2 10000 + SHAPE STRIPE ( 500000 900000 ) ( 700000 900000 )\n"
             "      NEW TopMetal2 10000 + SHAPE STRIPE ( 500000 913000 ) ( 700000 913000 )\n")
    return text.replace(head.group(0), head.group(0) + lines, 1)


def extra_cells(text):
    # 4,000 delay cells add 0.066 mm2, about 1.3% of the core of either level
    count = 4000
    match = re.search(r"^COMPONENTS (\d+) ;$", text, re.M)
    if not match:
        raise Broken("no COMPONENTS line")
    cells = "".join(f"    - bad_input_{index} sg13g2_dlygate4sd3_1 + PLACED ( 1000320 {907200 + 3780 * (index % 20)} ) N ;\n"
                    for index in range(count))
    text = text.replace(match.group(0), f"COMPONENTS {int(match.group(1)) + count} ;")
    return replace_once(text, "END COMPONENTS\n", cells + "END COMPONENTS\n", "DEF")


def fewer_cells(text):
    # 1,000 scan flip-flops and their connections leave the layout, about 0.064 mm2
    count = 1000
    names = re.findall(r"^    - (\S+) sg13g2_sdfrbpq_1 ", text, re.M)[:count]
    if len(names) < count:
        raise Broken(f"only {len(names)} sg13g2_sdfrbpq_1 cells")
    names = set(names)
    match = re.search(r"^COMPONENTS (\d+) ;$", text, re.M)
    if not match:
        raise Broken("no COMPONENTS line")
    text = text.replace(match.group(0), f"COMPONENTS {int(match.group(1)) - count} ;")
    text = re.sub(r"^    - (\S+) sg13g2_sdfrbpq_1 [^\n]*\n", lambda line: "" if line.group(1) in names else line.group(0),
                  text, flags=re.M)
    return re.sub(r"\( (\S+) \S+ \) ?", lambda pin: "" if pin.group(1) in names else pin.group(0), text)


def convert_cell_north(text):
    # the first cell of a conversion lane goes to the v channel, 60 um above the south v row
    bank = re.search(r"^    - \S*g_layer\\\[1\\\]\.g_region\\\[1\\\]\.u_bank\.u_macro \S+ \+ \w+ \( (\d+) (\d+) \) FS ;$", text, re.M)
    cell = re.search(r"^(    - u_front\.u_convert\.\S+ \S+ \+ PLACED \( )(\d+) (\d+)( \) \w+ ;)$", text, re.M)
    if not bank or not cell:
        raise Broken("no south v bank or no placed conversion cell")
    y = int(bank.group(2)) + 136970 + 60000
    return text.replace(cell.group(0), f"{cell.group(1)}{cell.group(2)} {y}{cell.group(4)}", 1)


def strap_in_pin_row(text):
    # a metal5 strap of the core grid through the gcell row of the south v row's pin edge
    bank = re.search(r"^    - \S*g_layer\\\[1\\\]\.g_region\\\[1\\\]\.u_bank\.u_macro \S+ \+ \w+ \( (\d+) (\d+) \) FS ;$", text, re.M)
    head = re.search(r"^    - VDD .*\n      \+ ROUTED [^\n]*\n", text, re.M)
    if not bank or not head:
        raise Broken("no south v bank or no routed VDD special net")
    y = (int(bank.group(2)) + 136970) // 7200 * 7200 + 3600
    line = f"      NEW Metal5 1200 + SHAPE STRIPE ( 500000 {y} ) ( 700000 {y} )\n"
    return text.replace(head.group(0), head.group(0) + line, 1)


def slow_clock_buffer(text):
    # Below the end of the trunk of clk, the first net that feeds two or more tree cells has its
    # strongest buffer made a delay cell, which delays that part of the tree against the rest. A
    # cell alone on its net would delay the whole tree and leave the skew as it was. The weakest
    # buffer in its place raised the skew of spc8 only to 0.595 ns.
    nets = {net.group(1): net.group(2) for net in re.finditer(r"^    - (\S+) ((?:\( \S+ \S+ \) )+)", text, re.M)}

    def loads(net):
        if net not in nets:
            raise Broken(f"no net {net}")
        return [inst for inst, pin in re.findall(r"\( (\S+) (\S+) \)", nets[net]) if pin == "A"]

    def output(inst):
        drivers = (f"( {inst} X )", f"( {inst} Y )")
        net = next((name for name, pins in nets.items() if any(driver in pins for driver in drivers)), None)
        if net is None:
            raise Broken(f"{inst} drives no net")
        return net

    def tree_cell(inst):
        return re.search(r"^    - " + re.escape(inst) + r" (sg13g2_(buf|inv)_(\d+)) ", text, re.M)

    # nets in the order of their depth below the trunk, the first that branches to a buffer taken
    waiting = ["clknet_1_0_0_clk"]
    for _ in range(200):
        if not waiting:
            raise Broken("no branch of the tree below clknet_1_0_0_clk feeds a buffer")
        net = waiting.pop(0)
        cells = [cell for cell in map(tree_cell, loads(net)) if cell]
        buffers = [cell for cell in cells if cell.group(2) == "buf"]
        if len(cells) >= 2 and buffers:
            break
        waiting += [output(re.match(r"^    - (\S+)", cell.group(0)).group(1)) for cell in cells]
    else:
        raise Broken("no branch with a buffer within 200 nets below clknet_1_0_0_clk")
    cell = max(buffers, key=lambda match: int(match.group(3)))
    return replace_once(text, cell.group(0), cell.group(0).replace(cell.group(1), "sg13g2_dlygate4sd3_1"), "DEF")


def port_buffer_away(text):
    # the buffer that drives res_valid goes 200 um west of its place
    net = re.search(r"^    - res_valid ((?:\( \S+ \S+ \) ?)+)", text, re.M)
    if not net:
        raise Broken("no net res_valid")
    drivers = [inst for inst, pin in re.findall(r"\( (\S+) (\S+) \)", net.group(1)) if pin == "X"]
    if len(drivers) != 1:
        raise Broken(f"res_valid has {len(drivers)} buffer outputs, one expected")
    cell = re.search(r"^(    - " + re.escape(drivers[0]) + r" \S+ (?:\+ SOURCE \w+ )?\+ PLACED \( )(\d+) (\d+)( \) \w+ ;)$",
                     text, re.M)
    if not cell:
        raise Broken(f"{drivers[0]} is not placed")
    moved = f"{cell.group(1)}{int(cell.group(2)) - 200000} {cell.group(3)}{cell.group(4)}"
    return replace_once(text, cell.group(0), moved, "DEF")


def trunk_without_rule(text):
    match = re.search(r"^    - clknet_1_0_0_clk \(.*( \+ NONDEFAULTRULE clock_trunk)$", text, re.M)
    if not match:
        raise Broken("clknet_1_0_0_clk has no nondefault rule")
    return text.replace(match.group(0), match.group(0)[:-len(match.group(1))])


# netlists
def scan_enable_low(text):
    match = re.search(r"\.SCE\((net\d+)\)\);", text)
    if not match:
        raise Broken("no scan register")
    return text.replace(match.group(0), ".SCE(1'b0));", 1)


def output_undriven(text):
    return replace_once(text, ".X(cand_ready)", ".X()", "netlist")


# power
def overflow_after_last_route(text):
    """the router's overflow message after the last global route, in place of any that it gave"""
    lines = text.split("\n")
    last = max((number for number, line in enumerate(lines) if line.startswith("global_route ")), default=None)
    if last is None:
        raise Broken("no global_route command")
    tail = [line for line in lines[last + 1:] if "GRT-9010]" not in line]
    overflow = "[INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 5 tracks; all have free tracks."
    return "\n".join(lines[:last + 1] + [overflow] + tail)


def scaled_currents(source, target, factor):
    target.mkdir(parents=True, exist_ok=True)
    for net in ("VDD", "VSS"):
        lines = (source / f"{net}.current.csv").read_text().splitlines()
        if len(lines) < 2 or not lines[0].endswith(",Current"):
            raise Broken(f"{source}/{net}.current.csv has no Current column")
        rows = [lines[0]]
        for line in lines[1:]:
            fields = line.split(",")
            fields[-1] = f"{float(fields[-1]) * factor:.6g}"
            rows.append(",".join(fields))
        (target / f"{net}.current.csv").write_text("\n".join(rows) + "\n")


def lower_peak(source, target, milliwatts):
    report = json.loads(source.read_text())
    figure = report.get("checks", {}).get("power", {}).get("figures", {}).get("power_mw")
    if not isinstance(figure, dict) or "value" not in figure:
        raise Broken(f"{source} has no power_mw")
    figure["value"] = milliwatts
    target.write_text(json.dumps(report, indent=1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF")
    parser.add_argument("--spef", required=True, help="the router's SPEF of that DEF")
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--grt-log", required=True, help="the flow's global-route log")
    parser.add_argument("--signoff", required=True, help="folder of the whole sign-off run")
    parser.add_argument("--config", required=True, help="the level's sign-off configuration")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--threads", type=int, default=2, help="threads of each job")
    args = parser.parse_args()

    out = Path(args.out).resolve()
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    signoff = Path(args.signoff)
    threads = str(args.threads)
    lefs = os.environ.get("FLOW_LEFS", "")
    em_lefs = os.environ.get("EM_LEFS", "").split()
    if not lefs or len(em_lefs) < 2:
        print("FAIL bad inputs: FLOW_LEFS or EM_LEFS is not set")
        return 1

    def floorplan(name, routed=0):
        return ["make", "--no-print-directory", "floorplan-check", f"CHECK_DEF={out / name}.def",
                f"THREADS={threads}", f"CHECK_ROUTED={routed}"]

    trunk_env = {"TRUNK_DEF": str(out / "trunk.def"), "TRUNK_LEFS": lefs, "TRUNK_PENDING": "signoff/pending"}
    tree_env = {"CLOCK_CORNERS": "slow:slow_1p08V_125C:slow_1p08V_125C",
                "CLOCK_MODES": "func:constraints/spc_func.sdc", "CLOCK_JOBS": "1",
                "CLOCK_FLOW_SPEF": str(Path(args.spef).resolve())}
    em = ["python3", "scripts/supply_em.py", "--def", str(signoff / "layout" / "final.def"),
          "--layout", args.layout, "--tech-lef", em_lefs[0], "--cell-lef", *em_lefs[1:],
          "--ir", str(out / "ir"), "--report", str(signoff / "report.json"), "--out", str(out / "em.tsv")]
    bist = ["python3", "scripts/bist_power.py", "--config", args.config,
            "--peak-report", str(out / "peak.json"), "--out", str(out / "bist"), "--threads", threads]
    netsim = ["tools/netsim_run.sh"]

    # name, input written from the routed design, command, environment, messages that must appear
    cases = [
        ("outline", lambda: edit(args.layout, out / "outline.def", wider_die),
         floorplan("outline"), {}, [r"^FAIL die aspect 1\.540"]),
        ("topmetal2", lambda: edit(args.layout, out / "topmetal2.def", topmetal2_lines),
         floorplan("topmetal2"), {}, [r"^FAIL 2 shapes on TopMetal2$", r"^FAIL 1 pairs of 2 TopMetal2 lines"]),
        ("utilization", lambda: edit(args.layout, out / "utilization.def", extra_cells),
         floorplan("utilization"), {}, [r"^FAIL utilization 5[2-9]\.\d%"]),
        ("utilization-low", lambda: edit(args.layout, out / "utilization_low.def", fewer_cells),
         floorplan("utilization_low", 1), {}, [r"^FAIL utilization (50|4\d)\.\d% on the routed layout, at least 51%"]),
        ("convert-fence", lambda: edit(args.layout, out / "convert.def", convert_cell_north),
         floorplan("convert"), {}, [r"^FAIL conversion lanes fenced .*: \d+ cells, 1 outside$"]),
        ("strap-rows", lambda: edit(args.layout, out / "straps.def", strap_in_pin_row),
         floorplan("straps"), {}, [r"^FAIL 1 of \d+ metal5 core straps in the 4 gcell rows"]),
        ("clock-tree", lambda: edit(args.layout, out / "tree.def", slow_clock_buffer),
         ["scripts/clock_tree_run.sh", str(out / "tree.def"), str(out / "tree")], tree_env,
         [r"^FAIL slow func clk: .*limits 3\.0 and 0\.6 ns$"]),
        ("clock-trunk", lambda: edit(args.layout, out / "trunk.def", trunk_without_rule),
         ["openroad", "-exit", "-no_init", "-no_splash", "-threads", threads, "scripts/clock_trunk_check.tcl"],
         trunk_env, [r"^FAIL clknet_1_0_0_clk: .*rule none: .*wanted"]),
        ("supply-em", lambda: scaled_currents(signoff / "ir", out / "ir", 3.0),
         em, {}, [r"^FAIL VDD worst wire: \d+\.\d% of the DC limit"]),
        ("bist-power", lambda: lower_peak(signoff / "report.json", out / "peak.json", 40.0),
         bist, {}, [r"^FAIL BIST run [0-9.]+ mW, peak workload 40\.00 mW"]),
        ("scan-shift", lambda: edit(args.netlist, out / "scan.v", scan_enable_low),
         netsim + ["scan-shift", str(out / "scan.v"), str(out / "scan")], {"NETSIM_THREADS": threads},
         [r"^scan-shift: summary 'scan shift: [0-7] passed, [1-8] failed'"]),
        ("grt-overflow", lambda: edit(args.grt_log, out / "grt.log", overflow_after_last_route),
         ["tools/grt_overflow.sh", str(out / "grt.log")], {"GRT_PENDING": "/dev/null"},
         [r"^FAIL grt-overflow: the last global route \(line \d+\) leaves 3 gcell edges over capacity by 5 tracks$"]),
        ("port-buffers", lambda: edit(args.layout, out / "ports.def", port_buffer_away),
         ["make", "--no-print-directory", "port-check", f"PORT_CHECK_DEF={out / 'ports.def'}",
          f"PORT_CHECK_REPORT={out / 'ports.tsv'}", f"THREADS={threads}"], {},
         [r"^FAIL port res_valid: \S+ stands 2\d\d\.\d um from the pin$"]),
        ("xcheck", lambda: edit(args.netlist, out / "xcheck.v", output_undriven),
         netsim + ["xcheck", str(out / "xcheck.v"), str(out / "xcheck")], {"NETSIM_THREADS": threads},
         [r"^xcheck: cand_ready: \d+ samples, [1-9]\d* unknown$"]),
    ]

    def run(case):
        name, prepare, command, env, expected = case
        start = time.time()
        try:
            prepare()
        except (Broken, OSError, ValueError) as error:
            return name, False, f"no broken input: {error}", 0
        result = subprocess.run(command, env={**os.environ, **env}, capture_output=True, text=True)
        text = result.stdout + result.stderr
        (out / f"{name}.log").write_text(text)
        seconds = time.time() - start
        if result.returncode == 0:
            return name, False, "the check passed", seconds
        found = [re.search(pattern, text, re.M) for pattern in expected]
        if not all(found):
            missing = [pattern for pattern, match in zip(expected, found) if not match]
            return name, False, f"failed (exit {result.returncode}) without {missing}", seconds
        return name, True, " / ".join(match.group(0).strip() for match in found), seconds

    with ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(run, cases))

    wrong = 0
    with open(out / "summary.txt", "w") as summary:
        for name, ok, message, seconds in results:
            line = f"{'failed as it must' if ok else 'WRONG'}  {name}  {seconds:.0f} s  {message}"
            print(line)
            summary.write(line + "\n")
            wrong += not ok
    print(f"bad inputs: {len(results) - wrong} of {len(results)} checks failed as they must")
    return 1 if wrong else 0


def edit(source, target, change):
    Path(target).write_text(change(Path(source).read_text()))


if __name__ == "__main__":
    sys.exit(main())
