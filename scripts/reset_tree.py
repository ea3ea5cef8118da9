#!/usr/bin/env python3
"""Trace a reset net through its buffers in a routed DEF and report the tree."""

import argparse
import collections
import fnmatch
import re
import sys

PASS_CELLS = ["sg13g2_buf_*", "sg13g2_inv_*", "sg13g2_mux2_*"]
PASS_OUTPUTS = {"X", "Y"}


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    components = {}
    pins = {}
    nets = {}
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    for block in re.finditer(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M):
        for record in block.group(1).split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", record, re.S)
            if match:
                name, master, x, y, orient = match.groups()
                components[unescape(name)] = (master, int(x) / units, int(y) / units, orient)

    for block in re.finditer(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M):
        for record in block.group(1).split(";\n"):
            match = re.search(r"-\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record, re.S)
            if match:
                pins[unescape(match.group(1))] = (int(match.group(2)) / units, int(match.group(3)) / units)

    block = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for record in re.split(r"\n\s*-\s+", "\n" + block):
        record = record.strip()
        if not record:
            continue
        name = unescape(record.split()[0])
        head, _, routing = record.partition("+ ROUTED")
        connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                       if not re.fullmatch(r"-?\d+", inst)]
        lengths = collections.Counter()
        for part in re.split(r"\bNEW\b", routing):
            tokens = part.split()
            if not tokens:
                continue
            layer = tokens[0]
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part)
            last = None
            for x, y in points:
                if last is None:
                    last = (int(x), int(y))
                    continue
                point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                lengths[layer] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / units
                last = point
        nets[name] = (connections, lengths)
    return components, pins, nets


def is_pass(master):
    return any(fnmatch.fnmatch(master, pattern) for pattern in PASS_CELLS)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--root", required=True, help="driver as INST/PIN, or a port name")
    parser.add_argument("--label", default="")
    parser.add_argument("--sinks", help="write one line per sink: depth, distance, name")
    args = parser.parse_args()

    components, pins, nets = read_def(args.def_path)
    driver_of = {}
    loads_of = collections.defaultdict(list)
    for name, (connections, _) in nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                loads_of[name].append(("PIN", pin))
                driver_of[("PIN", pin)] = name
            else:
                loads_of[name].append((inst, pin))
                driver_of[(inst, pin)] = name

    if "/" in args.root:
        inst, pin = args.root.rsplit("/", 1)
        if inst not in components:
            sys.exit(f"reset tree: no instance {inst}")
        root_net = driver_of.get((inst, pin))
        origin = components[inst][1:3]
    else:
        root_net = driver_of.get(("PIN", args.root))
        origin = pins.get(args.root)
    if root_net is None or origin is None:
        sys.exit(f"reset tree: no net on {args.root}")

    # breadth first through buffers, inverters and the test-mode mux
    levels = []
    layers = collections.Counter()
    cells = []
    sinks = []
    frontier = [(root_net, 0)]
    seen = set()
    while frontier:
        next_frontier = []
        for net, depth in frontier:
            if net in seen:
                continue
            seen.add(net)
            connections, lengths = nets[net]
            layers.update(lengths)
            for inst, pin in connections:
                if inst == "PIN":
                    continue
                master, x, y, _ = components[inst]
                if pin in PASS_OUTPUTS:
                    continue
                if is_pass(master) and pin in {"A", "A0", "A1"}:
                    out = driver_of.get((inst, "X")) or driver_of.get((inst, "Y"))
                    if out is None:
                        continue
                    cells.append((depth + 1, inst, master, x, y, len(nets[out][0]) - 1,
                                  sum(nets[out][1].values())))
                    next_frontier.append((out, depth + 1))
                else:
                    distance = abs(x - origin[0]) + abs(y - origin[1])
                    sinks.append((depth, distance, inst, pin, master, x, y))
        frontier = next_frontier

    depths = [sink[0] for sink in sinks]
    masters = collections.Counter(cell[2] for cell in cells)
    label = args.label or args.root
    print(f"reset tree {label}: root {args.root} at ({origin[0]:.1f}, {origin[1]:.1f})")
    print(f"reset tree {label}: {len(sinks)} sinks, {len(cells)} tree cells, depth {min(depths)} to {max(depths)}")
    print(f"reset tree {label}: cells " + ", ".join(f"{count} {name}" for name, count in sorted(masters.items())))
    print(f"reset tree {label}: wire " + ", ".join(f"{layer} {length:.0f} um" for layer, length in sorted(layers.items()))
          + f", total {sum(layers.values()):.0f} um")
    if sinks:
        xs = [sink[5] for sink in sinks]
        ys = [sink[6] for sink in sinks]
        far = max(sinks, key=lambda sink: sink[1])
        print(f"reset tree {label}: sinks span x {min(xs):.0f} to {max(xs):.0f}, y {min(ys):.0f} to {max(ys):.0f}; "
              f"farthest {far[2]} at {far[1]:.0f} um (Manhattan) with depth {far[0]}")
    histogram = collections.Counter(depths)
    print(f"reset tree {label}: sinks by depth " + ", ".join(f"{d}:{histogram[d]}" for d in sorted(histogram)))
    for depth in range(1, 6):
        row = [cell for cell in cells if cell[0] == depth]
        if row:
            print(f"reset tree {label}: level {depth}: " + "; ".join(
                f"{cell[1]} {cell[2]} ({cell[3]:.0f}, {cell[4]:.0f}) fanout {cell[5]} wire {cell[6]:.0f}" for cell in row[:8])
                + (f"; and {len(row) - 8} more" if len(row) > 8 else ""))
    if args.sinks:
        with open(args.sinks, "w") as out:
            for sink in sorted(sinks):
                out.write(f"{sink[0]}\t{sink[1]:.1f}\t{sink[2]}/{sink[3]}\t{sink[4]}\t{sink[5]:.1f}\t{sink[6]:.1f}\n")


if __name__ == "__main__":
    main()
