#!/usr/bin/env python3

import argparse
import csv
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
                  "Node1 Y location", "Current"]
EM_HEADER = ["net", "kind", "layer", "pct_of_limit", "where_um", "detail"]
SCALE = 1.25


class Unreadable(Exception):
    pass


def need(path):
    if not Path(path).is_file():
        raise Unreadable(f"{path} is missing")
    return Path(path)


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def figure(report, path, name):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)) or isinstance(value, bool):
        raise Unreadable(f"{path}: no figure {name}")
    return float(value)


def power_condition(report, path):
    items = report.get("checks", {}).get("power", {}).get("items", [])
    text = next((item.get("text", "") for item in items if item.get("name") == "total"), None)
    if text is None:
        raise Unreadable(f"{path}: no total in the power check")
    match = re.search(r"on the run (\S+), mode (\S+), corner (\S+)$", text)
    if not match:
        raise Unreadable(f"{path}: power total not understood: {text}")
    return match.groups()


def rail_drop_pct(report, path, rail):
    items = report.get("checks", {}).get("ir", {}).get("items", [])
    text = next((item.get("text", "") for item in items if item.get("name") == f"drop/{rail}"), None)
    match = re.match(r"^(\d+(?:\.\d+)?) %", text or "")
    if not match:
        raise Unreadable(f"{path}: no IR drop item for {rail}")
    return float(match.group(1))


# the solver's own count of resistors, so that a file cut at a line end is noticed too
def resistor_count(path):
    match = re.search(r"^Number of resistors\s*:\s*(\d+)\s*$", need(path).read_text(), re.M)
    if not match:
        raise Unreadable(f"{path}: no resistor count")
    return int(match.group(1))


def rows(path, header):
    with open(need(path), newline="") as handle:
        reader = csv.reader(handle)
        if next(reader, None) != header:
            raise Unreadable(f"{path}: header is not {','.join(header)}")
        for number, row in enumerate(reader, 2):
            if len(row) != len(header):
                raise Unreadable(f"{path}:{number}: line not understood: {','.join(row)}")
            yield number, row


def number(text, path, line):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{path}:{line}: not a number: {text}")


def fill_cells(path):
    names = set()
    section = False
    with open(need(path)) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                section = True
            elif line.startswith("END COMPONENTS"):
                break
            elif section:
                words = line.split()
                if len(words) > 2 and words[0] == "-" and words[2].startswith("sg13g2_fill_"):
                    names.add(words[1])
    if not section:
        raise Unreadable(f"{path}: no COMPONENTS section")
    return names


# Worst pin of a rail, the lowest voltage on the supply and the highest on ground. Among pins at
# the same voltage a cell that is not fill is named, since the hand-off netlist holds no fill.
def worst_pin(path, ground, supply_v, fill):
    worst = None
    for line, (instance, terminal, layer, x, y, volts) in rows(path, VOLTAGE_HEADER):
        volts = number(volts, path, line)
        drop = volts if ground else supply_v - volts
        rank = (round(drop * 1e6), instance not in fill)
        if worst is None or rank > worst[0]:
            worst = (rank, drop, f"{instance}/{terminal}", layer, number(x, path, line), number(y, path, line))
    if worst is None:
        raise Unreadable(f"{path}: no pins")
    return worst[1:]


def read_currents(path):
    segments = []
    for line, (layer0, x0, y0, layer1, x1, y1, amps) in rows(path, CURRENT_HEADER):
        values = [number(value, path, line) for value in (x0, y0, x1, y1, amps)]
        segments.append((layer0, layer1, *values[:4], abs(values[4])))
    if not segments:
        raise Unreadable(f"{path}: no segments")
    return segments


def read_em_table(path, rails):
    table = {rail: {"wire": [], "via": [], "cell pin": []} for rail in rails}
    with open(need(path)) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != EM_HEADER:
        raise Unreadable(f"{path}: header is not {' '.join(EM_HEADER)}")
    for line, text in enumerate(lines[1:], 2):
        fields = text.split("\t")
        if len(fields) != len(EM_HEADER) or fields[0] not in table or fields[1] not in table[fields[0]]:
            raise Unreadable(f"{path}:{line}: line not understood: {text}")
        rail, kind, layer, pct, where, detail = fields
        where = [number(value, path, line) for value in where.split()]
        if len(where) != (2 if kind == "via" else 4):
            raise Unreadable(f"{path}:{line}: location not understood: {text}")
        current = re.match(r"^(\d+\.\d+) mA", detail)
        if not current:
            raise Unreadable(f"{path}:{line}: no current in: {detail}")
        table[rail][kind].append((number(pct, path, line), layer, where, detail, float(current.group(1))))
    for rail in rails:
        for kind in ("wire", "via"):
            if not table[rail][kind]:
                raise Unreadable(f"{path}: no {kind} rows for {rail}")
    return table


# The EM table must come from this run's currents: its worst rows are looked up in the solver's segments.
def matches(segments, kind, where, milliamps):
    for layer0, layer1, x0, y0, x1, y1, amps in segments:
        if abs(amps * 1e3 - milliamps) > 6e-5:
            continue
        if kind == "via" and layer0 != layer1 and abs(x0 - where[0]) < 0.006 and abs(y0 - where[1]) < 0.006:
            return True
        if kind == "wire" and layer0 == layer1 and all(abs(a - b) < 0.006 for a, b in zip((x0, y0, x1, y1), where)):
            return True
    return False


def place(where):
    text = [f"{value:.2f}" for value in where]
    return " ".join(text) if len(text) == 2 else f"{text[0]} {text[1]} to {text[2]} {text[3]}"


def table(header, lines):
    widths = [max(len(str(line[column])) for line in [header] + lines) for column in range(len(header))]
    return ["  ".join(str(value).ljust(width) for value, width in zip(line, widths)).rstrip()
            for line in [header] + lines]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="the sign-off run's folder")
    parser.add_argument("--layout", required=True, help="the routed DEF, which must be the one the run read")
    parser.add_argument("--em-table", required=True, help="the table of scripts/supply_em.py")
    parser.add_argument("--limits", required=True, help="the specification's limits")
    parser.add_argument("--cell", required=True, help="the hand-off cell's name")
    parser.add_argument("--em-limit-pct", type=float, required=True, help="percent of the LEF's DC limit")
    parser.add_argument("--power-rail", default="VDD")
    parser.add_argument("--ground-rail", default="VSS")
    parser.add_argument("--ir-out", required=True)
    parser.add_argument("--em-out", required=True)
    args = parser.parse_args()
    rails = [args.power_rail, args.ground_rail]
    run = Path(args.run)

    try:
        report_path = need(run / "report.json")
        try:
            report = json.loads(report_path.read_text())
        except json.JSONDecodeError as error:
            raise Unreadable(f"{report_path}: {error}")
        recorded = [value for name, value in report.get("inputs", {}).items() if name.endswith(".def")]
        layout_digest = digest(need(args.layout))
        if layout_digest not in recorded:
            raise Unreadable(f"{args.layout} is not the layout that the run in {run} read")
        drop_pct = figure(report, report_path, "ir_drop_pct")
        drop_mv = figure(report, report_path, "ir_drop_mv")
        power_mw = figure(report, report_path, "power_mw")
        test, mode, corner = power_condition(report, report_path)
        try:
            limit_pct = float(tomllib.loads(need(args.limits).read_text())["limits"]["ir_drop_pct"])
        except (tomllib.TOMLDecodeError, KeyError, TypeError, ValueError):
            raise Unreadable(f"{args.limits}: no limits.ir_drop_pct")
        if drop_pct <= 0:
            raise Unreadable(f"{report_path}: ir_drop_pct is {drop_pct}")
        supply_v = drop_mv / drop_pct / 10.0

        # static drop per rail
        fill = fill_cells(args.layout)
        drops = {}
        for rail in rails:
            drops[rail] = worst_pin(run / "ir" / f"{rail}.voltage.csv", rail == args.ground_rail, supply_v, fill)
        worst_mv = max(drop for drop, *_ in drops.values()) * 1e3
        if abs(worst_mv - drop_mv) > 0.01:
            raise Unreadable(f"worst pin drop {worst_mv:.3f} mV in the voltage files, {drop_mv:.3f} mV in {report_path}")
        for rail in rails:
            stated = rail_drop_pct(report, report_path, rail)
            found = 100.0 * drops[rail][0] / supply_v
            if abs(found - stated) > 6e-4:
                raise Unreadable(f"{rail}: {found:.4f}% in {rail}.voltage.csv, {stated}% in {report_path}")

        # supply EM per rail
        em = read_em_table(args.em_table, rails)
        currents = {rail: read_currents(run / "ir" / f"{rail}.current.csv") for rail in rails}
        for rail in rails:
            count = resistor_count(run / "ir" / f"{rail}.log")
            if count != len(currents[rail]):
                raise Unreadable(f"{rail}.current.csv: {len(currents[rail])} branches, {count} resistors solved")
            for kind in ("wire", "via"):
                pct, layer, where, detail, milliamps = max(em[rail][kind], key=lambda entry: entry[0])
                if not matches(currents[rail], kind, where, milliamps):
                    raise Unreadable(f"{args.em_table}: the worst {rail} {kind} ({layer} at {place(where)}, "
                                     f"{milliamps} mA) is not among the currents in {run / 'ir'}")
    except (Unreadable, OSError) as error:
        print(f"FAIL hand-off reports cannot be written: {error}")
        return 1

    source = (f"written by scripts/handoff_reports.py from the sign-off run in {run} "
              f"(report.json sha256 {digest(report_path)[:16]}, verdict {report.get('verdict')})")
    condition = (f"power {power_mw:.2f} mW (run {test}, mode {mode}), corner {corner}, supply {supply_v:.3f} V, "
                 f"layout {args.layout} sha256 {layout_digest[:16]}")

    lines = []
    for rail in rails:
        drop, pin, layer, x, y = drops[rail]
        for label, scale, limit in (("peak", 1.0, limit_pct), (f"{SCALE:g} x peak", SCALE, limit_pct * SCALE)):
            figure_pct = 100.0 * drop * scale / supply_v
            lines.append([rail, label, f"{drop * scale * 1e3:.3f}", f"{figure_pct:.3f}", f"{limit:g}",
                          "yes" if figure_pct <= limit else "NO", pin, layer, f"{x:.2f} {y:.2f}"])
    ir_text = [
        source,
        f"from its report.json, ir/{args.power_rail}.voltage.csv and ir/{args.ground_rail}.voltage.csv",
        condition,
        "",
        f"Static IR drop of {args.cell}, worst cell supply pin per rail. The drop is linear in the load current, so the",
        f"drop at {SCALE:g} times peak power is the drop at peak power times {SCALE:g}.",
        "",
    ]
    ir_rows = table(["rail", "power", "drop_mV", "drop_pct", "limit_pct", "within", "worst_pin", "layer", "x_y_um"],
                    lines)
    ir_text += ir_rows

    lines = []
    cell_pins = []
    branches = []
    for rail in rails:
        for kind in ("wire", "via"):
            pct, layer, where, detail, _ = max(em[rail][kind], key=lambda entry: entry[0])
            lines.append([rail, kind, layer, f"{pct:.2f}", f"{args.em_limit_pct:g}",
                          "yes" if pct <= args.em_limit_pct else "NO", place(where), detail])
        if em[rail]["cell pin"]:
            pct, layer, where, detail, _ = max(em[rail]["cell pin"], key=lambda entry: entry[0])
            cell_pins.append(f"{rail}: {pct:.2f}% on {layer} at {place(where)} um, {detail}")
        amps = max(currents[rail], key=lambda entry: entry[6])
        branches.append(f"{rail}: {amps[6] * 1e3:.3f} mA on {amps[0]} at {place(amps[2:6])} um, "
                        f"of {len(currents[rail])} branches")
    em_text = [
        source,
        f"from its report.json, ir/{args.power_rail}.current.csv, ir/{args.ground_rail}.current.csv, "
        f"ir/{args.power_rail}.log and ir/{args.ground_rail}.log,",
        f"and from {args.em_table}, which scripts/supply_em.py wrote from those currents",
        condition,
        "",
        f"Supply EM of {args.cell}, worst grid wire and via per rail, in percent of the technology LEF's DC current limit.",
        f"The limit of {args.em_limit_pct:g}% of it is {2 * args.em_limit_pct:g}% of the derated limit, "
        "which is half the DC limit.",
        "",
    ]
    em_rows = table(["rail", "kind", "layer", "pct_of_dc_limit", "limit_pct", "within", "location_um", "detail"], lines)
    em_text += em_rows + [
        "",
        "Segments inside the standard cells' own supply pins belong to the cell library and are not judged.",
        "The worst of them:",
        *cell_pins,
        "",
        "Largest branch current of the solution:",
        *branches,
    ]

    Path(args.ir_out).write_text("\n".join(ir_text) + "\n")
    Path(args.em_out).write_text("\n".join(em_text) + "\n")
    for name, out, lines in (("ir", args.ir_out, ir_rows), ("em", args.em_out, em_rows)):
        print(f"{name}: {out}")
        for line in lines:
            print(f"  {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
