#!/usr/bin/env python3

import argparse
import csv
import hashlib
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

BUCKET = 20000


class Unreadable(Exception):
    pass


def lef_tokens(path):
    text = re.sub(r"#[^\n]*", "", Path(path).read_text())
    return text.splitlines()


def read_tech_lef(path):
    layers = []
    kinds = {}
    widths = {}
    pitches = {}
    limits = {}
    vias = {}
    layer = via = None
    for line in lef_tokens(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and via is None:
            layer = words[1]
            layers.append(layer)
        elif words[0] == "VIA" and len(words) >= 2:
            via = words[1]
            vias[via] = {"cuts": 0, "box": None}
            layer = None
        elif words[0] == "END" and len(words) == 2 and words[1] in (layer, via):
            layer = via = None
        elif layer and words[0] == "TYPE":
            kinds[layer] = words[1]
        elif layer and words[0] == "WIDTH" and len(words) == 3:
            widths[layer] = float(words[1])
        elif layer and words[0] == "PITCH":
            pitches[layer] = float(words[1])
        elif layer and words[0] == "DCCURRENTDENSITY":
            limits[layer] = float(words[2])
        elif via and words[0] == "LAYER":
            via_layer = words[1]
        elif via and words[0] == "RECT" and kinds.get(via_layer) == "CUT":
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            vias[via]["cuts"] += 1
            vias[via]["box"] = merge_box(vias[via]["box"], (x0, y0, x1, y1))
    cut_between = {}
    for index, name in enumerate(layers):
        if kinds.get(name) == "CUT" and 0 < index < len(layers) - 1:
            cut_between[(layers[index - 1], layers[index + 1])] = name
    return widths, pitches, limits, vias, cut_between


def merge_box(box, other):
    if box is None:
        return other
    return (min(box[0], other[0]), min(box[1], other[1]), max(box[2], other[2]), max(box[3], other[3]))


def read_macro_lefs(paths):
    macros = {}
    for path in paths:
        macro = pin = use = layer = None
        for line in lef_tokens(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                macros[macro] = {"size": None, "pins": defaultdict(list), "block": False}
            elif macro and words[:2] == ["CLASS", "BLOCK"]:
                macros[macro]["block"] = True
            elif macro and words[0] == "SIZE":
                macros[macro]["size"] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin, use = words[1], None
            elif pin and words[0] == "USE":
                use = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT" and use in ("POWER", "GROUND"):
                macros[macro]["pins"][pin].append((layer, tuple(float(value) for value in words[1:5])))
            elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
    return macros


def place(box, size, origin, orient):
    x0, y0, x1, y1 = box
    width, height = size
    turned = {
        "N": (x0, y0, x1, y1),
        "S": (width - x1, height - y1, width - x0, height - y0),
        "FN": (width - x1, y0, width - x0, y1),
        "FS": (x0, height - y1, x1, height - y0),
    }
    if orient not in turned:
        raise Unreadable(f"macro orientation {orient} is not handled")
    a0, b0, a1, b1 = turned[orient]
    return (origin[0] + a0, origin[1] + b0, origin[0] + a1, origin[1] + b1)


def read_def(path, macros, tech_vias):
    dbu = None
    vias = {}
    wires = defaultdict(list)
    cuts = defaultdict(list)
    pin_nets = {}
    section = None
    net = None
    placements = []
    cells = defaultdict(list)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(text.split()[3])
                continue
            match = re.match(r"^(VIAS|COMPONENTS|SPECIALNETS) \d+ ;", text)
            if match:
                section = match.group(1)
                continue
            if text.startswith("END ") and text[4:] == section:
                section = None
                continue
            if section == "VIAS" and text.startswith("- "):
                vias.update(read_via(text))
            elif section == "COMPONENTS" and text.startswith("- "):
                words = text.split()
                if words[2] in macros:
                    match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
                    if not match:
                        raise Unreadable(f"{path}:{number}: {words[1]} has no placement")
                    x, y = int(match.group(1)), int(match.group(2))
                    if macros[words[2]]["block"]:
                        placements.append((words[2], x, y, match.group(3)))
                    else:
                        cells[(x // BUCKET, y // BUCKET)].append((words[2], x, y, match.group(3)))
            elif section == "SPECIALNETS":
                if text.startswith("- "):
                    net = text.split()[1]
                    for pin in re.findall(r"\( \* (\S+) \)", text):
                        pin_nets[pin] = net
                    continue
                if not text or text.startswith("+ USE"):
                    continue
                statement = re.match(
                    r"^(?:\+ ROUTED|NEW) (\S+) (\d+) \+ SHAPE \S+ \( (-?\d+) (-?\d+) \)(?: \( (\S+) (\S+) \))?(?: ([^\s;]+))? ?;?$",
                    text)
                if not statement:
                    raise Unreadable(f"{path}:{number}: special wiring not understood: {text}")
                layer, width, x0, y0, x1, y1, via = statement.groups()
                x0, y0 = int(x0), int(y0)
                if via:
                    definition = vias.get(via) or tech_via(tech_vias, via, dbu)
                    if definition is None:
                        raise Unreadable(f"{path}:{number}: via {via} is defined nowhere")
                    cut_layer, count, (a0, b0, a1, b1) = definition
                    cuts[net].append((cut_layer, count, (x0 + a0, y0 + b0, x0 + a1, y0 + b1)))
                elif x1 is not None:
                    x1 = x0 if x1 == "*" else int(x1)
                    y1 = y0 if y1 == "*" else int(y1)
                    half = int(width) // 2
                    box = (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
                    wires[(net, layer)].append((box, int(width)))
                else:
                    raise Unreadable(f"{path}:{number}: special wire with one point: {text}")
    if dbu is None:
        raise Unreadable(f"{path}: no UNITS line")
    for master, x, y, orient in placements:
        size = tuple(value * dbu for value in macros[master]["size"])
        for pin, shapes in macros[master]["pins"].items():
            if pin not in pin_nets:
                continue
            for layer, box in shapes:
                placed = place(tuple(value * dbu for value in box), size, (x, y), orient)
                wires[(pin_nets[pin], layer)].append((tuple(round(value) for value in placed), None))
    return dbu, wires, cuts, cells, pin_nets


def read_via(text):
    name = text.split()[1]
    rule = dict(re.findall(r"\+ (CUTSIZE|CUTSPACING|ROWCOL|ORIGIN|LAYERS) ([^+;]+)", text))
    if "CUTSIZE" not in rule:
        rects = re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        cut_rects = [r for r in rects if re.match(r"^(Via\d|TopVia\d|Cont)$", r[0])]
        if not cut_rects:
            raise Unreadable(f"via {name} not understood")
        box = None
        for _, *corners in cut_rects:
            box = merge_box(box, tuple(int(value) for value in corners))
        return {name: (cut_rects[0][0], len(cut_rects), box)}
    cut_width, cut_height = (int(value) for value in rule["CUTSIZE"].split())
    space_x, space_y = (int(value) for value in rule["CUTSPACING"].split())
    rows, columns = (int(value) for value in rule.get("ROWCOL", "1 1").split())
    origin_x, origin_y = (int(value) for value in rule.get("ORIGIN", "0 0").split())
    width = columns * cut_width + (columns - 1) * space_x
    height = rows * cut_height + (rows - 1) * space_y
    cut_layer = rule["LAYERS"].split()[1]
    box = (origin_x - width // 2, origin_y - height // 2, origin_x + width - width // 2, origin_y + height - height // 2)
    return {name: (cut_layer, rows * columns, box)}


def tech_via(tech_vias, name, dbu):
    via = tech_vias.get(name)
    if not via or not via["cuts"]:
        return None
    return (None, via["cuts"], tuple(round(value * dbu) for value in via["box"]))


def index(boxes):
    grid = defaultdict(list)
    for entry in boxes:
        x0, y0, x1, y1 = entry[0]
        for gx in range(x0 // BUCKET, x1 // BUCKET + 1):
            for gy in range(y0 // BUCKET, y1 // BUCKET + 1):
                grid[(gx, gy)].append(entry)
    return grid


def containing(grid, x, y, tolerance=2):
    for entry in grid.get((x // BUCKET, y // BUCKET), ()):
        x0, y0, x1, y1 = entry[0]
        if x0 - tolerance <= x <= x1 + tolerance and y0 - tolerance <= y <= y1 + tolerance:
            yield entry


def read_currents(path):
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if not header or len(header) != 7 or "Current" not in header[6]:
            raise Unreadable(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, 2):
            try:
                rows.append((row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]), abs(float(row[6]))))
            except (ValueError, IndexError):
                raise Unreadable(f"{path}:{number}: line not understood: {row}")
    if not rows:
        raise Unreadable(f"{path}: no segments")
    return rows


def cell_pin_shapes(layout, net, layer, point):
    dbu, macros, cells, pin_nets = layout
    gx, gy = point[0] // BUCKET, point[1] // BUCKET
    for key in ((gx + i, gy + j) for i in (-1, 0) for j in (-1, 0)):
        for master, x, y, orient in cells.get(key, ()):
            cell = macros[master]
            size = tuple(value * dbu for value in cell["size"])
            for pin, shapes in cell["pins"].items():
                if pin_nets.get(pin) != net:
                    continue
                for shape_layer, box in shapes:
                    if shape_layer == layer:
                        yield place(tuple(value * dbu for value in box), size, (x, y), orient)


def inside(box, point, tolerance=2):
    return box[0] - tolerance <= point[0] <= box[2] + tolerance and box[1] - tolerance <= point[1] <= box[3] + tolerance


def check_net(net, rows, layout, wires, cuts, widths, pitches, limits, cut_between):
    dbu = layout[0]
    wire_grids = {layer: index(entries) for (name, layer), entries in wires.items() if name == net}
    via_grid = index([(box, layer, count) for layer, count, box in cuts[net]])
    results = []
    unmatched = defaultdict(int)
    via_rows = []

    # wires: the widest grid or pin shape of the layer that holds both ends, else the layer's least width
    for layer0, x0, y0, layer1, x1, y1, current in rows:
        a = (round(x0 * dbu), round(y0 * dbu))
        b = (round(x1 * dbu), round(y1 * dbu))
        if layer0 != layer1:
            via_rows.append((layer0, layer1, a, b, current, (x0, y0)))
            continue
        if layer0 not in limits:
            raise Unreadable(f"{net}: no DCCURRENTDENSITY for {layer0}")
        best = None
        for box, width in containing(wire_grids.get(layer0, {}), *a):
            if inside(box, b):
                across = width if width is not None else min(box[2] - box[0], box[3] - box[1])
                best = across if best is None else max(best, across)
        kind = "wire"
        if best is None:
            # a segment inside standard cells' own supply pins is the library's, and is listed apart
            pins = list(cell_pin_shapes(layout, net, layer0, a))
            whole = [min(box[2] - box[0], box[3] - box[1]) for box in pins if inside(box, a) and inside(box, b)]
            # each end in a cell pin found from that end, or on the grid
            ends = [any(inside(box, point) for box in list(cell_pin_shapes(layout, net, layer0, point))
                        + [entry[0] for entry in containing(wire_grids.get(layer0, {}), *point)])
                    for point in (a, b)]
            if whole:
                kind, best = "cell pin", max(whole)
            elif all(ends):
                kind, best = "cell pin", widths[layer0] * dbu
            else:
                unmatched[layer0] += 1
                best = widths[layer0] * dbu
        density = current * 1e3 / (best / dbu)
        results.append((100.0 * density / limits[layer0], kind, layer0, (x0, y0, x1, y1),
                        f"{current * 1e3:.4f} mA over {best / dbu:.3f} um"))

    # vias: the solver moves a via's ends to grid nodes up to half its node pitch away and joins
    # the vias that meet there, so a row takes the cuts of every via near both of its ends
    owners = []
    claims = defaultdict(int)
    for layer0, layer1, a, b, current, where in via_rows:
        cut = cut_between.get((layer0, layer1)) or cut_between.get((layer1, layer0))
        if cut is None or cut not in limits:
            raise Unreadable(f"{net}: no cut layer with a DC limit between {layer0} and {layer1}")
        reaches = [round(min(10.0, 10 * pitches[layer]) / 2 * dbu) + 2 for layer in (layer0, layer1)]
        found = {}
        for point in (a, b):
            gx, gy = point[0] // BUCKET, point[1] // BUCKET
            for key in ((gx + i, gy + j) for i in (-1, 0, 1) for j in (-1, 0, 1)):
                for entry in via_grid.get(key, ()):
                    box, layer, count = entry
                    if layer not in (cut, None):
                        continue
                    if all(max(box[0] - p[0], p[0] - box[2], 0) <= reach and max(box[1] - p[1], p[1] - box[3], 0) <= reach
                           for p, reach in zip((a, b), reaches)):
                        found[id(entry)] = count
        owners.append((cut, current, where, found))
        for key in found:
            claims[key] += 1
    for cut, current, where, found in owners:
        if found:
            count = sum(found.values())
            sharing = max(claims[key] for key in found)
            per_cut = current * sharing / count
            text = f"{current * 1e3:.4f} mA, {count} cuts near, shared by {sharing} rows"
        else:
            unmatched[cut] += 1
            per_cut = current
            text = f"{current * 1e3:.4f} mA, taken as one cut"
        results.append((100.0 * per_cut * 1e3 / limits[cut], "via", cut, where, text))
    return results, unmatched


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
    parser.add_argument("--def", dest="def_file", required=True, help="the sign-off run's copy of the layout")
    parser.add_argument("--layout", help="the project's routed DEF, which must be the one the run read")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", nargs="+", required=True, help="LEFs of the cells and macros")
    parser.add_argument("--ir", required=True, help="the sign-off run's ir folder")
    parser.add_argument("--report", required=True, help="the sign-off run's report.json")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--limit-pct", type=float, default=35.0)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pending", default="signoff/pending", help="open items; rows whose key has no colon")
    parser.add_argument("--key", default="supply-em")
    args = parser.parse_args()

    try:
        for path in [args.def_file, args.tech_lef, args.report, *args.cell_lef]:
            if not Path(path).is_file():
                raise Unreadable(f"{path} is missing")
        report = json.loads(Path(args.report).read_text())
        ir = report.get("checks", {}).get("ir")
        if not ir or ir.get("status") not in ("pass", "fail"):
            raise Unreadable(f"{args.report} has no finished ir check")
        # the run's own copy of the layout holds what its grid solver read
        own_copy = Path(args.report).parent / "layout" / "final.def"
        recorded = [digest for name, digest in report.get("inputs", {}).items() if name.endswith(".def")]
        if Path(args.def_file).resolve() != own_copy.resolve() \
                and hashlib.sha256(Path(args.def_file).read_bytes()).hexdigest() not in recorded:
            raise Unreadable(f"{args.def_file} is not the layout that the sign-off run of {args.report} read")
        if args.layout and hashlib.sha256(Path(args.layout).read_bytes()).hexdigest() not in recorded:
            raise Unreadable(f"{args.layout} has changed since the sign-off run of {args.report}")

        widths, pitches, limits, tech_vias, cut_between = read_tech_lef(args.tech_lef)
        macros = read_macro_lefs(args.cell_lef)
        dbu, wires, cuts, cells, pin_nets = read_def(args.def_file, macros, tech_vias)
        layout = (dbu, macros, cells, pin_nets)
        failures = 0
        with open(args.out, "w") as out:
            out.write("net\tkind\tlayer\tpct_of_limit\twhere_um\tdetail\n")
            for net in args.nets:
                path = Path(args.ir) / f"{net}.current.csv"
                if not path.is_file():
                    raise Unreadable(f"{path} is missing")
                if not cuts[net] or not any(name == net for name, _ in wires):
                    raise Unreadable(f"{args.def_file} has no special wiring for {net}")
                results, unmatched = check_net(net, read_currents(path), layout, wires, cuts, widths, pitches, limits,
                                               cut_between)
                results.sort(key=lambda entry: entry[0], reverse=True)
                # the worst of each layer, then the fifty worst
                firsts = {}
                for entry in results:
                    firsts.setdefault((entry[1], entry[2]), entry)
                for pct, kind, layer, where, detail in list(firsts.values()) + results[:50]:
                    out.write(f"{net}\t{kind}\t{layer}\t{pct:.2f}\t{' '.join(f'{v:.2f}' for v in where)}\t{detail}\n")
                cell_pins = next((entry for entry in results if entry[1] == "cell pin"), None)
                if cell_pins:
                    pct, _, layer, where, detail = cell_pins
                    print(f"note: {net} inside standard-cell supply pins, not judged: worst {pct:.1f}% on {layer} at "
                          f"({where[0]:.2f}, {where[1]:.2f}) um, {detail}")
                for kind in ("wire", "via"):
                    worst = next((entry for entry in results if entry[1] == kind), None)
                    if worst is None:
                        raise Unreadable(f"{path}: no {kind} segments")
                    pct, _, layer, where, detail = worst
                    status = "PASS" if pct <= args.limit_pct else "FAIL"
                    failures += status == "FAIL"
                    print(f"{status} {net} worst {kind}: {pct:.1f}% of the DC limit on {layer} at "
                          f"({where[0]:.2f}, {where[1]:.2f}) um, {detail}; limit {args.limit_pct:g}%")
                if unmatched:
                    print(f"note: {net} segments with no shape found, taken at the least width or as one cut: "
                          + ", ".join(f"{layer} {count}" for layer, count in sorted(unmatched.items())))
    except (Unreadable, OSError, json.JSONDecodeError) as error:
        print(f"FAIL supply EM cannot run: {error}")
        return 1
    reason = open_item(args.pending, args.key)
    if failures and reason:
        print(f"supply EM: {failures} failed, OPEN ({args.key}: {reason})")
        return 0
    if reason:
        print(f"FAIL supply EM passes, but {args.key} is still listed as open")
        return 1
    print(f"supply EM: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
