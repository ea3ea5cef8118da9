#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

CHECKS = {f"{kind}_{edge}" for kind in ("setup", "hold", "recovery", "removal") for edge in ("rising", "falling")}
EDGES = {"rising_edge": 0, "falling_edge": 1}
TREES = {"min_clock_tree_path", "max_clock_tree_path"}
TOKEN = re.compile(r'\s*(?:/\*.*?\*/|("(?:[^"\\]|\\.)*")|([(){}:;,])|([^\s(){}:;,"]+))', re.S)


class Unusable(Exception):
    pass


class Group:
    def __init__(self, name, args, items):
        self.name, self.args, self.items = name, args, items

    def groups(self, name=None):
        return [item for item in self.items if isinstance(item, Group) and name in (None, item.name)]

    def attribute(self, name):
        values = [item.value for item in self.items if isinstance(item, Attribute) and item.name == name]
        return values[0] if values else None


class Attribute:
    def __init__(self, name, value):
        self.name, self.value = name, value


class Complex:
    def __init__(self, name, args):
        self.name, self.args = name, args


def tokens(text, path):
    position = 0
    found = []
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise Unusable(f"{path}: cannot read from {text[position:position + 60]!r}")
            return found
        position = match.end()
        token = next((part for part in match.groups() if part is not None), None)
        if token is not None:
            found.append(token)


# The writer ends the cell's area without a semicolon, so a simple attribute may also end at the
# next name.
def parse(path):
    found = tokens(Path(path).read_text(), path)
    position = 0

    def peek():
        if position >= len(found):
            raise Unusable(f"{path}: file ends early")
        return found[position]

    def take(expected=None):
        nonlocal position
        token = peek()
        if expected is not None and token != expected:
            raise Unusable(f"{path}: {expected!r} expected, {token!r} found")
        position += 1
        return token

    def statement():
        name = take()
        if peek() == ":":
            take(":")
            value = take()
            if position < len(found) and found[position] == ";":
                take(";")
            return Attribute(name, value)
        take("(")
        args = []
        while peek() != ")":
            if take() != ",":
                args.append(found[position - 1])
        take(")")
        if position < len(found) and found[position] == "{":
            take("{")
            items = []
            while peek() != "}":
                items.append(statement())
            take("}")
            return Group(name, args, items)
        take(";")
        return Complex(name, args)

    library = statement()
    if position != len(found) or not isinstance(library, Group) or library.name != "library":
        raise Unusable(f"{path}: not one library group")
    return library


def write(item, lines, depth=0):
    indent = "  " * depth
    if isinstance(item, Attribute):
        lines.append(f"{indent}{item.name} : {item.value};")
    elif isinstance(item, Complex):
        lines.append(f"{indent}{item.name}({', '.join(item.args)});")
    else:
        lines.append(f"{indent}{item.name}({', '.join(item.args)}) {{")
        for child in item.items:
            write(child, lines, depth + 1)
        lines.append(f"{indent}}}")


def numbers(text):
    return [float(value) for value in text.strip('"').split(",")]


def quoted(values):
    return '"' + ", ".join(f"{value:.5f}" for value in values) + '"'


def table(group, path):
    try:
        index = [numbers(item.args[0]) for item in group.items if isinstance(item, Complex) and item.name == "index_1"]
        rows = [numbers(arg) for item in group.items if isinstance(item, Complex) and item.name == "values"
                for arg in item.args]
    except (ValueError, IndexError):
        index, rows = [], []
    if len(rows) != 1 or (index and len(index[0]) != len(rows[0])) or (not index and len(rows[0]) != 1):
        raise Unusable(f"{path}: table {group.name}({', '.join(group.args)}) is not a scalar or a load table")
    return (index[0] if index else None), rows[0]


def new_table(name, template, indices, rows):
    items = [Complex(f"index_{number}", [quoted(index)]) for number, index in enumerate(indices, 1)]
    items.append(Complex("values", [quoted(row) for row in rows]))
    return Group(name, [template], items)


def template(name, variables, indices):
    items = [Attribute(f"variable_{number}", variable) for number, variable in enumerate(variables, 1)]
    items += [Complex(f"index_{number}", [quoted(index)]) for number, index in enumerate(indices, 1)]
    return Group("lu_table_template", [name], items)


def cell(library, path):
    cells = library.groups("cell")
    if len(cells) != 1:
        raise Unusable(f"{path}: {len(cells)} cells, one expected")
    return cells[0]


# the library and its cell as the views name them
def named(library, path, cell_name, corner):
    names = (library.args[0].strip('"') if library.args else "", cell(library, path).args[0].strip('"'))
    if names != (f"{cell_name}_{corner}", cell_name):
        raise Unusable(f"{path}: library {names[0]} with cell {names[1]}, {cell_name}_{corner} with {cell_name} due")
    return library


def pins(library, path):
    found = []
    for item in cell(library, path).items:
        if isinstance(item, Group) and item.name == "pin":
            found.append(item)
        elif isinstance(item, Group) and item.name == "bus":
            found += item.groups("pin")
    return {pin.args[0].strip('"'): pin for pin in found}


def arcs(pin):
    return [((arc.attribute("related_pin") or "").strip('"'), arc.attribute("timing_type"), arc)
            for arc in pin.groups("timing")]


def same(first, second, what, path):
    if len(first) != len(second) or any(abs(a - b) > 1e-5 for a, b in zip(first, second)):
        raise Unusable(f"{path}: {what} differs from the first model")


def read_loads(path):
    clocks, timed = {}, {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] == "clock" and len(fields) == 4:
                clocks[fields[1]] = (float(fields[2]), float(fields[3]))
            elif fields[0] == "load" and len(fields) == 8:
                timed[(fields[1], int(fields[2]))] = [float(value) for value in fields[3:]]
            else:
                raise ValueError
        except ValueError:
            raise Unusable(f"{path}:{number}: line not understood: {line}")
    if not clocks or not timed:
        raise Unusable(f"{path}: no clocks or no timed loads")
    return clocks, timed


# load figures of one output table: the flat timing at every load from the pin's own
# capacitance up, as a change to the first model's values
def load_changes(name, group, edge, pin_name, capacitance, timed, path):
    index, values = table(group, path)
    columns = {"cell_rise": 1, "cell_fall": 2, "rise_transition": 3, "fall_transition": 4}
    changes = []
    for point, (load, value) in enumerate(zip(index, values)):
        figures = timed.get((pin_name, point))
        if figures is None:
            if load >= capacitance + 1e-6:
                raise Unusable(f"{path}: {pin_name} was not timed at {load} pF")
            changes.append(0.0)
            continue
        if abs(figures[0] - load) > 1e-6:
            raise Unusable(f"{path}: {pin_name} timed at {figures[0]} pF, its table has {load} pF")
        flat = figures[columns[name]] - (edge if name.startswith("cell") else 0.0)
        # A table over 0.5 ns off flat timing belongs to another pin or corner. The first models
        # leave out the block's wire to the pin, which port buffers beside the pins keep short.
        if abs(flat - value) > 0.5:
            raise Unusable(f"{path}: {pin_name} {name} at {load} pF: {flat:.3f} ns flat, {value:.3f} ns in the model")
        changes.append(flat - value)
    return changes


class Grid:
    def __init__(self, cell_name, corner, work, transitions):
        self.transitions = transitions
        self.slews = [float(value) for value in transitions]
        self.files = {}
        for data in transitions:
            for clock in transitions:
                path = Path(work) / f"{cell_name}_{corner}_{data}_{clock}.lib"
                if not path.is_file():
                    raise Unusable(f"{path} is missing")
                library = named(parse(path), path, cell_name, corner)
                self.files[(data, clock)] = (path, library, pins(library, path))
        self.path, self.library, self.pins = self.files[(transitions[0], transitions[0])]
        for path, _, found in self.files.values():
            if list(found) != list(self.pins):
                raise Unusable(f"{path}: other pins than {self.path}")

    # one table of the arc numbered within its pin, from the model at one pair of transitions
    def table(self, data, clock, pin_name, number, group):
        path, _, found = self.files[(data, clock)]
        own = arcs(self.pins[pin_name])
        other = arcs(found[pin_name])
        if len(other) != len(own) or other[number][:2] != own[number][:2]:
            raise Unusable(f"{path}: {pin_name} has other arcs than {self.path}")
        groups = [item for item in other[number][2].groups(group.name) if item.args == group.args]
        if len(groups) != 1:
            raise Unusable(f"{path}: {pin_name} {own[number][1]} has no single {group.name}")
        return table(groups[0], path)

    # a table that only the clock transition moves, checked alike at every data transition
    def clock_rows(self, pin_name, number, group):
        rows = []
        for clock in self.transitions:
            index, values = self.table(self.transitions[0], clock, pin_name, number, group)
            for data in self.transitions[1:]:
                same(self.table(data, clock, pin_name, number, group)[1], values, f"{pin_name} {group.name}",
                     self.files[(data, clock)][0])
            rows.append(values)
        return index, rows


class Loads:
    def __init__(self, cell_name, corner, work):
        self.path = Path(work) / f"{cell_name}_{corner}_loads.lib"
        self.pins = pins(named(parse(self.path), self.path, cell_name, corner), self.path)
        self.clocks, self.timed = read_loads(Path(work) / f"{cell_name}_{corner}_loads.tsv")

    def changes(self, pin_name, related, kind, group, values):
        if pin_name not in self.pins or related not in self.clocks:
            raise Unusable(f"{self.path}: no output {pin_name} timed from clock {related}")
        found = [item for arc in arcs(self.pins[pin_name]) if arc[:2] == (related, kind)
                 for item in arc[2].groups(group.name) if item.args == group.args]
        if len(found) != 1:
            raise Unusable(f"{self.path}: {pin_name} has no single {kind} {group.name}")
        same(table(found[0], self.path)[1], values, f"{pin_name} {group.name}", self.path)
        capacitance = float(self.pins[pin_name].attribute("capacitance"))
        return load_changes(group.name, found[0], self.clocks[related][EDGES[kind]], pin_name, capacitance,
                            self.timed, self.path)


def merge(cell_name, corner, work, transitions):
    grid = Grid(cell_name, corner, work, transitions)
    loads = Loads(cell_name, corner, work)
    slews = grid.slews
    load_index = None
    counts = {"check": 0, "edge": 0, "tree": 0}
    timed_pins = set()
    largest = (0.0, "")
    for pin_name, pin in grid.pins.items():
        for number, (related, kind, arc) in enumerate(arcs(pin)):
            items = []
            for item in arc.items:
                if not isinstance(item, Group):
                    items.append(item)
                elif kind in CHECKS:
                    rows = []
                    for data in transitions:
                        row = []
                        for clock in transitions:
                            index, values = grid.table(data, clock, pin_name, number, item)
                            if index is not None:
                                raise Unusable(f"{grid.files[(data, clock)][0]}: {pin_name} {kind} is not a scalar")
                            row.append(values[0])
                        rows.append(row)
                    items.append(new_table(item.name, "transition_check", [slews, slews], rows))
                elif kind in EDGES:
                    index, rows = grid.clock_rows(pin_name, number, item)
                    if index is None:
                        raise Unusable(f"{grid.path}: {pin_name} {kind} has no load table")
                    load_index = load_index or index
                    changes = loads.changes(pin_name, related, kind, item, rows[0])
                    rows = [[value + change for value, change in zip(row, changes)] for row in rows]
                    items.append(new_table(item.name, "clock_transition_load", [slews, index], rows))
                    if item.name.startswith("cell") and any(changes):
                        timed_pins.add(pin_name)
                        worst = max(changes, key=abs)
                        if abs(worst) >= abs(largest[0]):
                            largest = (worst, pin_name)
                elif kind in TREES:
                    index, rows = grid.clock_rows(pin_name, number, item)
                    if index is not None:
                        raise Unusable(f"{grid.path}: {pin_name} {kind} is not a scalar")
                    items.append(new_table(item.name, "clock_transition", [slews], [[row[0] for row in rows]]))
                else:
                    raise Unusable(f"{grid.path}: {pin_name} has a {kind} arc, which the merge does not handle")
            arc.items = items
            counts["check" if kind in CHECKS else "edge" if kind in EDGES else "tree"] += 1

    if load_index is None:
        raise Unusable(f"{grid.path}: no output arcs")
    templates = [template("transition_check", ["constrained_pin_transition", "related_pin_transition"], [slews, slews]),
                 template("clock_transition", ["input_net_transition"], [slews]),
                 template("clock_transition_load", ["input_net_transition", "total_output_net_capacitance"],
                          [slews, load_index])]
    library = grid.library
    place = next(number for number, item in enumerate(library.items) if isinstance(item, Group))
    library.items = [item for item in library.items if not (isinstance(item, Group) and item.name == "lu_table_template")]
    library.items[place:place] = templates
    counts["timed"] = len(timed_pins)
    return library, counts, largest


def main():
    parser = argparse.ArgumentParser(description="one Liberty model with transition tables from a grid of written models")
    parser.add_argument("--cell", required=True, help="the hand-off cell's name")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--transitions", required=True, help="transitions in ns, as in the models' file names")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    transitions = args.transitions.split()
    try:
        library, counts, largest = merge(args.cell, args.corner, args.work, transitions)
        lines = []
        write(library, lines)
        Path(args.out).write_text("\n".join(lines) + "\n")
        named(parse(args.out), args.out, args.cell, args.corner)
    except (Unusable, OSError) as error:
        print(f"FAIL model {args.corner}: {error}")
        Path(args.out).unlink(missing_ok=True)
        return 1
    size = len(transitions)
    print(f"model {args.corner}: cell {args.cell}, {counts['check']} check arcs on {size} x {size} data and clock transitions, "
          f"{counts['edge']} output arcs on {size} clock transitions by load, {counts['tree']} clock tree arcs, "
          f"{counts['timed']} outputs timed flat, which moved their delays by up to {largest[0]:+.3f} ns ({largest[1]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
