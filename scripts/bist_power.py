#!/usr/bin/env python3
# The sign-off command measures the peak workload over the window that its run prints. Its power
# check runs again on a copy of the project's configuration whose [power] names the BIST run,
# which prints its March window under the same figure names.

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
    parser.add_argument("--run", default="test=bist,bist_pending")
    parser.add_argument("--out", required=True, help="folder for the configuration and the power run")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--pending", default="signoff/pending", help="open items; rows whose key has no colon")
    parser.add_argument("--key", default="bist-power")
    args = parser.parse_args()

    try:
        peak, _, peak_layout = power_figure(args.peak_report, "peak workload")

        # the project's configuration with the BIST run in place of the workload
        text = Path(args.config).read_text()
        power = re.search(r"^\[power\]\n(?:[^\[\n].*\n|\n)*", text, re.M)
        if not power:
            raise Unreadable(f"{args.config} has no [power] table")
        table = power.group(0)
        workload = re.search(r'^workload = "[^"]*"$', table, re.M)
        if not workload or "from_ns" not in table or "to_ns" not in table:
            raise Unreadable(f"{args.config}: [power] names no workload and window")
        table = table.replace(workload.group(0), f'workload = "{args.run}"')
        out = Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        config = out / "bist_power.toml"
        config.write_text(text.replace(power.group(0), table))
        run = subprocess.run(["signoff", "run", str(config), "--only", "power", "-j", args.threads,
                              "--out", str(out / "run")], capture_output=True, text=True)
        (out / "run.log").write_text(run.stdout + run.stderr)
        if run.returncode != 0:
            raise Unreadable(f"signoff exited with {run.returncode}, see {out / 'run.log'}")
        bist, notes, bist_layout = power_figure(out / "run" / "report.json", "BIST run")
        # The whole run also reads the start of an engineering change, which the power check does not.
        if not bist_layout or any(peak_layout.get(name) != digest for name, digest in bist_layout.items()):
            raise Unreadable(f"the BIST run and {args.peak_report} did not read the same layout")
    except (Unreadable, OSError, KeyError, json.JSONDecodeError) as error:
        print(f"FAIL BIST power cannot be measured: {error}")
        return 1

    for note in notes:
        print(f"note: {note}")
    line = f"BIST run {bist:.2f} mW, peak workload {peak:.2f} mW, each over its printed window"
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
