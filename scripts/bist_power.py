#!/usr/bin/env python3
# The sign-off command measures the peak workload. Its power check runs again on a configuration
# that adds a [power] section to the project's own, pointing at the BIST run and its March window.

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path


class Unreadable(Exception):
    pass


def power_figure(path, label):
    if not Path(path).is_file():
        raise Unreadable(f"{path} is missing")
    report = json.loads(Path(path).read_text())
    check = report.get("checks", {}).get("power")
    if not check or check.get("status") != "pass":
        raise Unreadable(f"{path}: the power check of the {label} did not pass")
    figure = check.get("figures", {}).get("power_mw", {}).get("value")
    if not isinstance(figure, (int, float)):
        raise Unreadable(f"{path}: no power_mw for the {label}")
    layout = {name: digest for name, digest in report.get("inputs", {}).items() if name.endswith(".def")}
    return figure, check.get("notes", []), layout


def open_item(path, key):
    if not Path(path).is_file():
        return None
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^(\S+)\s+(.+)$", line)
        if match and ":" not in match.group(1) and match.group(1) == key:
            return match.group(2)
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True, help="the project's sign-off configuration")
    parser.add_argument("--peak-report", required=True, help="report.json of the whole sign-off run")
    parser.add_argument("--bench-log", required=True, help="the BIST run's log from that sign-off run")
    parser.add_argument("--run", default="test=bist")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", required=True, help="folder for the configuration and the power run")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--pending", default="signoff/pending", help="open items; rows whose key has no colon")
    parser.add_argument("--key", default="bist-power")
    args = parser.parse_args()

    try:
        peak, _, peak_layout = power_figure(args.peak_report, "peak workload")

        # the first BIST run's window, from the engine's start and end cycles on clk
        log = Path(args.bench_log)
        if not log.is_file():
            raise Unreadable(f"{log} is missing")
        match = re.search(r"BIST run seen from cycle (\d+) to (\d+)", log.read_text())
        if not match:
            raise Unreadable(f"{log}: no line with the BIST run's cycles")
        design = json.loads(Path(args.design).read_text())
        period = next((clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk"), None)
        if period is None:
            raise Unreadable(f"{args.design}: no clk")
        start, end = (int(cycle) * period for cycle in match.groups())

        out = Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        config = out / "bist_power.toml"
        config.write_text(f'include = "{args.config}"\n\n'
                          f'[power]\nworkload = "{args.run}"\nfrom_ns = {start:.1f}\nto_ns = {end:.1f}\n')
        run = subprocess.run(["signoff", "run", str(config), "--only", "power", "-j", args.threads,
                              "--out", str(out / "run")], capture_output=True, text=True)
        (out / "run.log").write_text(run.stdout + run.stderr)
        if run.returncode != 0:
            raise Unreadable(f"signoff exited with {run.returncode}, see {out / 'run.log'}")
        bist, notes, bist_layout = power_figure(out / "run" / "report.json", "BIST run")
        if not peak_layout or peak_layout != bist_layout:
            raise Unreadable(f"the BIST run and {args.peak_report} did not read the same layout")
    except (Unreadable, OSError, KeyError, json.JSONDecodeError) as error:
        print(f"FAIL BIST power cannot be measured: {error}")
        return 1

    for note in notes:
        print(f"note: {note}")
    line = f"BIST run {bist:.2f} mW from {start:.0f} to {end:.0f} ns, peak workload {peak:.2f} mW"
    reason = open_item(args.pending, args.key)
    if bist < peak and reason:
        print(f"FAIL {line}, but {args.key} is still listed as open")
        return 1
    if bist < peak:
        print(f"PASS {line}")
        return 0
    line = f"{line}: the BIST run draws {100 * (bist / peak - 1):.0f}% more than the functional peak"
    if reason:
        print(f"OPEN {line} ({args.key}: {reason})")
        return 0
    print(f"FAIL {line}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
