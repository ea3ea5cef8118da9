#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys
from collections import Counter, defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_LEF = "build/spc/views/spc.lef"
DEFAULT_DEF = "build/spc/flow/results/ihp-sg13g2/spc/base/6_final.def"
DEFAULT_SVF = "tests/cases/mbist.svf"
DEFAULT_OUT = "doc/integration_tables.rst"

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
EDGES = ["west", "north", "east", "south"]
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK"}
TREE_CELL = re.compile(r"sg13g2_(buf|inv)_")
CLOCK_GATE = re.compile(r"sg13g2_slgcp_")
REGISTER = re.compile(r"sg13g2_s?df")
SCAN_REGISTER = re.compile(r"sg13g2_sdf")
CHAIN_BUFFER = re.compile(r"sg13g2_(buf_|dlygate)")
CHAIN_INVERTER = re.compile(r"sg13g2_inv_")


class Unreadable(Exception):
    pass


def open_lines(path):
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable("cannot read %s: %s" % (path, error.strerror))
    with handle:
        for number, line in enumerate(handle, 1):
            yield number, line


def number(text, path, line_number):
    try:
        return float(text)
    except ValueError:
        raise Unreadable("%s:%d: %r is not a number" % (path, line_number, text))


def cannot_parse(path, line_number, line):
    raise Unreadable("%s:%d: cannot parse: %s" % (path, line_number, line.strip()[:120]))


# lef abstract

def read_lef(path):
    size = None
    macro = None
    pins = {}
    obstructions = []
    stack = []
    pin = None
    layer = None
    finished = False
    for line_number, line in open_lines(path):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        context = stack[-1] if stack else None
        key = words[0]

        if context is None:
            if key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE") and words[-1] == ";":
                continue
            if words == ["UNITS"]:
                stack.append("UNITS")
                continue
            if key == "MACRO" and len(words) == 2 and macro is None:
                macro = words[1]
                stack.append("MACRO")
                continue
            if words == ["END", "LIBRARY"]:
                finished = True
                continue

        elif context == "UNITS":
            if key == "DATABASE" and words[-1] == ";":
                continue
            if words == ["END", "UNITS"]:
                stack.pop()
                continue

        elif context == "MACRO":
            if key in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE") and words[-1] == ";":
                continue
            if key == "SIZE" and len(words) == 5 and words[2] == "BY" and words[4] == ";":
                size = (number(words[1], path, line_number), number(words[3], path, line_number))
                continue
            if key == "PIN" and len(words) == 2:
                pin = words[1]
                if pin in pins:
                    raise Unreadable("%s:%d: pin %s appears twice" % (path, line_number, pin))
                pins[pin] = {"direction": None, "use": None, "shapes": []}
                stack.append("PIN")
                continue
            if words == ["OBS"]:
                layer = None
                stack.append("OBS")
                continue
            if words == ["END", macro]:
                stack.pop()
                continue

        elif context == "PIN":
            if key in ("DIRECTION", "USE") and len(words) == 3 and words[2] == ";":
                pins[pin][key.lower()] = words[1]
                continue
            if key.startswith("ANTENNA") or key == "SHAPE":
                continue
            if words == ["PORT"]:
                layer = None
                stack.append("PORT")
                continue
            if words == ["END", pin]:
                stack.pop()
                continue

        elif context in ("PORT", "OBS"):
            if key == "LAYER" and len(words) == 3 and words[2] == ";":
                layer = words[1]
                if layer not in LAYERS:
                    raise Unreadable("%s:%d: layer %s is not a metal layer of the kit" % (path, line_number, layer))
                continue
            if key == "RECT" and len(words) == 6 and words[5] == ";" and layer:
                rect = tuple(number(word, path, line_number) for word in words[1:5])
                if context == "PORT":
                    pins[pin]["shapes"].append((layer, rect))
                else:
                    obstructions.append((layer, rect))
                continue
            if words == ["END"]:
                stack.pop()
                continue

        cannot_parse(path, line_number, line)

    if stack or not finished:
        raise Unreadable("%s: ends inside %s" % (path, stack[-1] if stack else "the library, without END LIBRARY"))
    if size is None:
        raise Unreadable("%s: the macro has no SIZE" % path)
    for name in ("VDD", "VSS"):
        if name not in pins or not pins[name]["shapes"]:
            raise Unreadable("%s: no %s pin shapes" % (path, name))
    if not obstructions:
        raise Unreadable("%s: no OBS section" % path)
    for name, pin_data in pins.items():
        if not pin_data["shapes"] or pin_data["direction"] is None:
            raise Unreadable("%s: pin %s has no shape or no direction" % (path, name))
    return {"macro": macro, "size": size, "pins": pins, "obstructions": obstructions}


def pin_edge(rect, size):
    x0, y0, x1, y1 = rect
    if x0 == 0:
        return "west", (y0 + y1) / 2, y1 - y0, x1 - x0
    if x1 == size[0]:
        return "east", (y0 + y1) / 2, y1 - y0, x1 - x0
    if y0 == 0:
        return "south", (x0 + x1) / 2, x1 - x0, y1 - y0
    if y1 == size[1]:
        return "north", (x0 + x1) / 2, x1 - x0, y1 - y0
    return None


# routed def

def read_def(path):
    units = None
    declared = {}
    components = {}
    nets = {}
    net_rules = {}
    section = None
    statement = ""
    statement_line = 0
    net = None
    connecting = False

    for line_number, line in open_lines(path):
        text = line.strip()
        if not text:
            continue

        if section is None:
            match = re.match(r"(COMPONENTS|NETS|PINS|SPECIALNETS|VIAS|NONDEFAULTRULES|REGIONS|GROUPS|BLOCKAGES"
                             r"|PROPERTYDEFINITIONS|SCANCHAINS|FILLS|STYLES) (\d+ ;)?", text)
            if match and (match.group(2) or match.group(1) == "PROPERTYDEFINITIONS"):
                section = match.group(1)
                if match.group(2):
                    declared[section] = int(match.group(2).split()[0])
                continue
            match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;$", text)
            if match:
                units = int(match.group(1))
            continue

        if text == "END " + section:
            if section == "COMPONENTS" and len(components) != declared[section]:
                raise Unreadable("%s:%d: %d components read, %d declared" % (path, line_number, len(components),
                                                                         declared[section]))
            if section == "NETS" and len(nets) != declared[section]:
                raise Unreadable("%s:%d: %d nets read, %d declared" % (path, line_number, len(nets), declared[section]))
            section = None
            continue

        if section == "COMPONENTS":
            if text.startswith("- "):
                statement = text
                statement_line = line_number
            elif statement:
                statement += " " + text
            else:
                cannot_parse(path, line_number, line)
            if statement.endswith(";"):
                match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) \S+", statement)
                if not match:
                    cannot_parse(path, statement_line, statement)
                components[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
                statement = ""

        elif section == "NETS":
            if text.startswith("- "):
                words = text.split()
                net = words[1]
                if net in nets:
                    raise Unreadable("%s:%d: net %s appears twice" % (path, line_number, net))
                nets[net] = []
                connecting = True
                words = words[2:]
            elif text.startswith("(") and connecting:
                words = text.split()
            elif text.startswith(("+", "NEW", ";")) and net is not None:
                connecting = False
                continue
            else:
                cannot_parse(path, line_number, line)
            while words and connecting:
                if words[0] == "(":
                    if len(words) < 4 or words[3] != ")":
                        cannot_parse(path, line_number, line)
                    nets[net].append((words[1], words[2]))
                    words = words[4:]
                elif words[0].startswith(("+", ";")):
                    connecting = False
                    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", " ".join(words))
                    if rule:
                        net_rules[net] = rule.group(1)
                else:
                    cannot_parse(path, line_number, line)

    if section is not None:
        raise Unreadable("%s: ends inside %s" % (path, section))
    if units is None:
        raise Unreadable("%s: no UNITS DISTANCE MICRONS line" % path)
    for name in ("COMPONENTS", "NETS"):
        if name not in declared:
            raise Unreadable("%s: no %s section" % (path, name))

    port_nets = {}
    pins_of = defaultdict(dict)
    drivers = defaultdict(list)
    for name, connections in nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                port_nets[pin] = name
                continue
            if instance not in components:
                raise Unreadable("%s: net %s connects %s, which is no component" % (path, name, instance))
            pins_of[instance][pin] = name
            if pin in OUTPUT_PINS:
                drivers[name].append((instance, pin))
    return {"units": units, "components": components, "nets": nets, "rules": net_rules,
            "ports": port_nets, "pins_of": pins_of, "drivers": drivers}


def port_net(layout, port):
    if port not in layout["ports"]:
        raise Unreadable("the DEF has no net on port %s" % port)
    return layout["ports"][port]


def clock_tree(layout, port):
    components = layout["components"]
    cells = Counter()
    gates = set()
    leaves = set()
    named_leaves = set()
    registers = 0
    macro_pins = 0
    sink_depths = Counter()
    levels = 0
    pending = [(port_net(layout, port), 0, None)]
    seen = set()
    while pending:
        net, depth, driver = pending.pop()
        if net in seen:
            raise Unreadable("clock net %s of %s is reached twice" % (net, port))
        seen.add(net)
        for instance, pin in layout["nets"][net]:
            if instance == "PIN" or pin in OUTPUT_PINS:
                continue
            cell = components[instance][0]
            if TREE_CELL.match(cell) and pin == "A":
                cells[cell] += 1
                levels = max(levels, depth + 1)
                if instance.startswith("clkbuf_leaf_"):
                    named_leaves.add(instance)
                for output, next_net in layout["pins_of"][instance].items():
                    if output in OUTPUT_PINS:
                        pending.append((next_net, depth + 1, instance))
                continue
            if CLOCK_GATE.match(cell) and pin == "CLK":
                gates.add(instance)
                if driver:
                    leaves.add(driver)
                for output, next_net in layout["pins_of"][instance].items():
                    if output in OUTPUT_PINS:
                        pending.append((next_net, depth, None))
                continue
            if cell.startswith("sg13g2_antenna"):
                continue
            if REGISTER.match(cell) and pin == "CLK":
                registers += 1
            elif not cell.startswith("sg13g2_") and pin.endswith("CLK"):
                macro_pins += 1
            else:
                raise Unreadable("clock %s reaches pin %s of %s (%s), which is no register, macro clock pin or "
                                 "tree cell" % (port, pin, instance, cell))
            sink_depths[depth] += 1
            if driver:
                leaves.add(driver)
    return {"cells": cells, "levels": levels, "leaves": len(leaves), "named_leaves": len(named_leaves),
            "gates": len(gates), "registers": registers, "macro_pins": macro_pins,
            "depths": (min(sink_depths), max(sink_depths)) if sink_depths else None}


def clock_trunk(layout, port, levels):
    components = layout["components"]
    trunk = []
    level = [(port_net(layout, port), None)]
    for depth in range(levels + 1):
        following = []
        for net, driver in level:
            loads = []
            for instance, pin in layout["nets"][net]:
                if instance == "PIN" or pin in OUTPUT_PINS:
                    continue
                if TREE_CELL.match(components[instance][0]) and pin == "A":
                    loads.append(instance)
                    if depth < levels:
                        for output, next_net in layout["pins_of"][instance].items():
                            if output in OUTPUT_PINS:
                                following.append((next_net, instance))
            trunk.append((depth, net, driver, sorted(loads)))
        if depth < levels and not following:
            raise Unreadable("no buffer below trunk level %d of %s" % (depth, port))
        level = following
    return trunk


def clock_root(layout, net, memo):
    path = []
    while net not in memo:
        path.append(net)
        if len(path) > 64:
            raise Unreadable("clock net %s does not lead back to a port" % net)
        ports = [pin for instance, pin in layout["nets"][net] if instance == "PIN"]
        if ports:
            memo[net] = ports[0]
            break
        found = layout["drivers"].get(net, [])
        if len(found) != 1:
            raise Unreadable("clock net %s has %d drivers" % (net, len(found)))
        instance, _ = found[0]
        cell = layout["components"][instance][0]
        if TREE_CELL.match(cell):
            net = layout["pins_of"][instance].get("A")
        elif CLOCK_GATE.match(cell):
            net = layout["pins_of"][instance].get("CLK")
        else:
            raise Unreadable("clock net %s is driven by %s (%s)" % (path[-1], instance, cell))
        if net is None:
            raise Unreadable("clock cell %s has no input net" % instance)
    for name in path:
        memo[name] = memo[net]
    return memo[net]


def scan_chains(layout, count):
    components = layout["components"]
    memo = {}
    chains = []
    on_chains = set()
    for chain in range(count):
        start = port_net(layout, "scan_in[%d]" % chain)
        net = port_net(layout, "scan_out[%d]" % chain)
        registers = []
        inverted = False
        clocks = Counter()
        visited = set()
        while net != start:
            found = layout["drivers"].get(net, [])
            if len(found) != 1:
                raise Unreadable("scan chain %d: net %s has %d drivers" % (chain, net, len(found)))
            instance, pin = found[0]
            if instance in visited:
                raise Unreadable("scan chain %d loops at %s" % (chain, instance))
            visited.add(instance)
            cell = components[instance][0]
            pins = layout["pins_of"][instance]
            if SCAN_REGISTER.match(cell) and pin == "Q":
                registers.append(instance)
                clocks[clock_root(layout, pins["CLK"], memo)] += 1
                net = pins.get("SCD")
            elif CHAIN_BUFFER.match(cell) and pin == "X":
                net = pins.get("A")
            elif CHAIN_INVERTER.match(cell) and pin == "Y":
                inverted = not inverted
                net = pins.get("A")
            else:
                raise Unreadable("scan chain %d passes through %s (%s, pin %s)" % (chain, instance, cell, pin))
            if net is None:
                raise Unreadable("scan chain %d: %s has no input net" % (chain, instance))
        if on_chains.intersection(registers):
            raise Unreadable("scan chain %d shares registers with an earlier chain" % chain)
        on_chains.update(registers)
        chains.append({"chain": chain, "length": len(registers), "inverted": inverted, "clocks": clocks})

    scan = [name for name, (cell, _, _) in components.items() if SCAN_REGISTER.match(cell)]
    plain = [name for name, (cell, _, _) in components.items()
             if REGISTER.match(cell) and not SCAN_REGISTER.match(cell)]
    plain_clocks = Counter(clock_root(layout, layout["pins_of"][name]["CLK"], memo) for name in plain)
    return chains, len(scan), len(on_chains), len(plain), plain_clocks


# serial vector format

TAP_NEXT = {
    "RESET": ("IDLE", "RESET"), "IDLE": ("IDLE", "DRSELECT"),
    "DRSELECT": ("DRCAPTURE", "IRSELECT"), "DRCAPTURE": ("DRSHIFT", "DREXIT1"), "DRSHIFT": ("DRSHIFT", "DREXIT1"),
    "DREXIT1": ("DRPAUSE", "DRUPDATE"), "DRPAUSE": ("DRPAUSE", "DREXIT2"), "DREXIT2": ("DRSHIFT", "DRUPDATE"),
    "DRUPDATE": ("IDLE", "DRSELECT"),
    "IRSELECT": ("IRCAPTURE", "RESET"), "IRCAPTURE": ("IRSHIFT", "IREXIT1"), "IRSHIFT": ("IRSHIFT", "IREXIT1"),
    "IREXIT1": ("IRPAUSE", "IRUPDATE"), "IRPAUSE": ("IRPAUSE", "IREXIT2"), "IREXIT2": ("IRSHIFT", "IRUPDATE"),
    "IRUPDATE": ("IDLE", "DRSELECT"),
}
STABLE = {"RESET", "IDLE", "DRPAUSE", "IRPAUSE"}


# Paths follow the netlist replay bench, which leaves a pause state through update, so that
# a count here matches the cycles that the bench plays.
def tms_toward(state, target):
    if target == "RESET":
        return 1
    if state == "RESET":
        return 0
    if state == "IDLE":
        return 1
    if state == "DRSELECT":
        return int(not target.startswith("DR") and target != "IDLE")
    if state == "IRSELECT":
        return 0
    if state in ("DRCAPTURE", "DRSHIFT"):
        return int(target != "DRSHIFT")
    if state in ("IRCAPTURE", "IRSHIFT"):
        return int(target != "IRSHIFT")
    if state in ("DREXIT1", "DRPAUSE"):
        return int(target != "DRPAUSE")
    if state in ("IREXIT1", "IRPAUSE"):
        return int(target != "IRPAUSE")
    if state in ("DREXIT2", "IREXIT2"):
        return 1
    return int(target != "IDLE")


class Tap:
    def __init__(self):
        self.state = "RESET"

    def move(self, target):
        cycles = 0
        while self.state != target:
            self.state = TAP_NEXT[self.state][tms_toward(self.state, target)]
            cycles += 1
            if cycles > 16:
                raise Unreadable("no path from %s to %s" % (self.state, target))
        return cycles

    def reset(self):
        self.state = "RESET"
        return 5

    def settle(self, target):
        if target == "RESET":
            return 0 if self.state == "RESET" else self.reset()
        return self.move(target)

    def scan(self, shift_state, bits, end):
        cycles = self.move(shift_state) + bits
        self.state = TAP_NEXT[shift_state][1]
        if end == "RESET":
            return cycles + self.reset()
        return cycles + self.move(end)


def svf_statements(path):
    statements = []
    step = None
    comment_block = None
    pending = ""
    pending_line = 0
    for line_number, line in open_lines(path):
        code = re.split(r"!|//", line, maxsplit=1)
        comment = line[len(code[0]):].lstrip("!/").strip() if len(code) > 1 else None
        code = code[0]
        if comment is not None and not code.strip() and not pending.strip():
            if comment_block is None:
                comment_block = comment
            continue
        if not code.strip() and not pending.strip():
            comment_block = None
            continue
        for character in code:
            if character == ";":
                if comment_block is not None:
                    step = comment_block
                    comment_block = None
                statements.append((pending_line, " ".join(pending.split()).upper(), step))
                pending = ""
            else:
                if not pending.strip() and not character.isspace():
                    pending_line = line_number
                pending += character
        pending += " "
    if pending.strip():
        raise Unreadable("%s:%d: statement without a semicolon" % (path, pending_line))
    if not statements:
        raise Unreadable("%s: no statement" % path)
    return statements


def svf_cycles(path):
    tap = Tap()
    end = {"SIR": "IDLE", "SDR": "IDLE"}
    extra = {"HIR": 0, "TIR": 0, "HDR": 0, "TDR": 0}
    run_state = run_end = "IDLE"
    steps = []
    for line_number, text, step in svf_statements(path):
        text = re.sub(r"\(([^)]*)\)", lambda match: " (%s) " % "".join(match.group(1).split()), text)
        words = text.split()
        command = words[0]
        where = "%s:%d" % (path, line_number)

        def bad(reason="cannot count"):
            raise Unreadable("%s: %s: %s" % (where, reason, text[:80]))

        def count_word(word):
            if not word.isdigit():
                bad()
            return int(word)

        def state_word(word):
            if word not in TAP_NEXT:
                bad("unknown state")
            return word

        def data_fields(fields):
            if len(fields) % 2:
                bad()
            for key, value in zip(fields[::2], fields[1::2]):
                if key not in ("TDI", "TDO", "MASK", "SMASK") or not re.fullmatch(r"\([0-9A-F]+\)", value):
                    bad()

        cycles = 0
        if command == "TRST":
            if len(words) != 2 or words[1] not in ("ON", "OFF", "Z", "ABSENT"):
                bad()
            if words[1] == "ON":
                tap.state = "RESET"
        elif command in ("ENDIR", "ENDDR"):
            if len(words) != 2 or state_word(words[1]) not in STABLE:
                bad()
            end["SIR" if command == "ENDIR" else "SDR"] = words[1]
        elif command in extra:
            if len(words) < 2:
                bad()
            extra[command] = count_word(words[1])
            data_fields(words[2:])
        elif command in ("SIR", "SDR"):
            if len(words) < 2:
                bad()
            bits = count_word(words[1])
            if bits < 1:
                bad()
            data_fields(words[2:])
            if command == "SIR":
                bits += extra["HIR"] + extra["TIR"]
            else:
                bits += extra["HDR"] + extra["TDR"]
            cycles = tap.scan("IRSHIFT" if command == "SIR" else "DRSHIFT", bits, end[command])
        elif command == "RUNTEST":
            rest = words[1:]
            if rest and rest[0] in TAP_NEXT:
                if rest[0] not in STABLE:
                    bad()
                run_state = run_end = rest.pop(0)
            if len(rest) < 2 or rest[1] != "TCK":
                bad("only a count of TCK cycles can be counted")
            count = count_word(rest[0])
            rest = rest[2:]
            if rest:
                if len(rest) != 2 or rest[0] != "ENDSTATE" or state_word(rest[1]) not in STABLE:
                    bad()
                run_end = rest[1]
            cycles = tap.settle(run_state) + count + tap.settle(run_end)
        elif command == "STATE":
            path_states = [state_word(word) for word in words[1:]]
            if not path_states or path_states[-1] not in STABLE:
                bad()
            if len(path_states) == 1:
                cycles = tap.settle(path_states[0])
            else:
                for target in path_states:
                    if target not in TAP_NEXT[tap.state]:
                        bad("not one step from %s" % tap.state)
                    tap.state = target
                    cycles += 1
        elif command == "FREQUENCY":
            pass
        else:
            bad("unknown statement")

        listed = command not in extra and command not in ("ENDIR", "ENDDR", "FREQUENCY")
        if not steps or steps[-1]["step"] != step:
            steps.append({"step": step, "statements": [], "cycles": 0})
        if listed:
            steps[-1]["statements"].append(literal(" ".join(text.split())))
        steps[-1]["cycles"] += cycles
    return steps


# restructured text

def grouped(value):
    return "{:,}".format(value)


def table(title, headers, rows, widths=None):
    lines = [".. list-table:: %s" % title if title else ".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [headers] + rows:
        for index, cell in enumerate(row):
            bullet = "   * - " if index == 0 else "     - "
            cell_lines = cell if isinstance(cell, list) else [cell]
            if len(cell_lines) > 1:
                cell_lines = ["| " + text for text in cell_lines]
            lines.append((bullet + cell_lines[0]).rstrip())
            for text in cell_lines[1:]:
                lines.append("       " + text)
    return lines


def literal(name):
    return "``%s``" % name


def supply_part(abstract):
    rows = []
    for rail in ("VDD", "VSS"):
        shapes = sorted(abstract["pins"][rail]["shapes"], key=lambda shape: shape[1][0])
        for index, (layer, (x0, y0, x1, y1)) in enumerate(shapes, 1):
            rows.append((x0, [rail, str(index), "%.2f" % ((x0 + x1) / 2), "%.2f" % ((y0 + y1) / 2), layer,
                              "%g x %g" % (x1 - x0, y1 - y0)]))
    rows = [row for _, row in sorted(rows, key=lambda row: row[0])]
    return table("Supply taps (centres, um)", ["Rail", "Tap", "x", "y", "Layer", "Size (um)"], rows,
                 [10, 8, 14, 14, 16, 16])


def layers_part(abstract):
    width, height = abstract["size"]
    signal = Counter()
    supply = Counter()
    for pin in abstract["pins"].values():
        for layer, _ in pin["shapes"]:
            (supply if pin["use"] in ("POWER", "GROUND") else signal)[layer] += 1
    covered = defaultdict(list)
    for layer, rect in abstract["obstructions"]:
        covered[layer].append(rect)
    rows = []
    for layer in LAYERS:
        rects = covered.get(layer, [])
        if (0, 0, width, height) in rects:
            obstruction = "whole outline"
        elif rects:
            obstruction = "%d rectangles" % len(rects)
        else:
            obstruction = "none"
        rows.append([layer, grouped(signal[layer]) if signal[layer] else "none",
                     grouped(supply[layer]) if supply[layer] else "none", obstruction])
    return table("Layers in the abstract", ["Layer", "Signal pins", "Supply taps", "Obstruction"], rows,
                 [18, 16, 16, 30])


def pins_part(abstract):
    size = abstract["size"]
    groups = defaultdict(list)
    sizes = Counter()
    pin_sizes = []
    for name, pin in abstract["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        for layer, rect in pin["shapes"]:
            placed = pin_edge(rect, size)
            if placed is None:
                raise Unreadable("pin %s is not on an edge of the outline" % name)
            edge, position, along, depth = placed
            groups[(base, edge, layer)].append((bit, position))
            sizes[(round(along, 3), round(depth, 3))] += 1
            pin_sizes.append((name, (round(along, 3), round(depth, 3))))

    lines = []
    for edge in EDGES:
        rows = []
        for (base, group_edge, layer), members in groups.items():
            if group_edge != edge:
                continue
            positions = sorted(position for _, position in members)
            bits = sorted(bit for bit, _ in members if bit is not None)
            if bits:
                if bits == list(range(bits[0], bits[-1] + 1)):
                    label = "%s[%d:%d]" % (base, bits[-1], bits[0])
                else:
                    label = "%s (%d bits)" % (base, len(bits))
                steps = sorted({round(b - a, 3) for a, b in zip(positions, positions[1:])})
                if not steps:
                    pitch = ""
                elif len(steps) == 1:
                    pitch = "%.2f" % steps[0]
                else:
                    pitch = "%.2f to %.2f" % (steps[0], steps[-1])
                by_bit = [position for _, position in sorted(members, key=lambda member: member[0])]
                if all(a < b for a, b in zip(by_bit, by_bit[1:])):
                    order = "ascending"
                elif all(a > b for a, b in zip(by_bit, by_bit[1:])):
                    order = "descending"
                else:
                    order = "mixed"
                rows.append((positions[0], [literal(label), str(len(members)), layer, "%.2f" % positions[0],
                                            "%.2f" % positions[-1], pitch, order]))
            else:
                rows.append((positions[0], [literal(base), "1", layer, "%.2f" % positions[0], "", "", ""]))
        if rows:
            rows = [row for _, row in sorted(rows, key=lambda row: row[0])]
            lines += table("%s edge" % edge.capitalize(),
                           ["Port", "Bits", "Layer", "From (um)", "To (um)", "Pitch (um)", "Bit order"], rows,
                           [26, 8, 12, 12, 12, 14, 14])
            lines.append("")

    common, _ = sizes.most_common(1)[0]
    exceptions = sorted("%s (%g um wide, %g um deep)" % (literal(name), *shape)
                        for name, shape in pin_sizes if shape != common)
    sentence = "Every signal pin is %g um wide along the edge and %g um deep" % common
    if exceptions:
        sentence += ", except %s" % ", ".join(exceptions)
    lines.append(sentence + ".")
    return lines


def clock_part(layout, abstract, trunk_levels):
    units = layout["units"]
    components = layout["components"]
    trees = {port: clock_tree(layout, port) for port in ("clk", "ring_clk", "tck")}
    cell_names = sorted({cell for tree in trees.values() for cell in tree["cells"]},
                        key=lambda cell: (cell.split("_")[1], int(cell.rsplit("_", 1)[1])))
    rows = [["Buffers and inverters"] + [grouped(sum(trees[port]["cells"].values())) for port in trees]]
    for cell in cell_names:
        rows.append([literal(cell)] + [grouped(trees[port]["cells"][cell]) if trees[port]["cells"][cell] else ""
                                       for port in trees])
    rows.append(["Buffer levels"] + [str(trees[port]["levels"]) for port in trees])
    rows.append(["Leaf buffers (drive a sink or a clock gate)"] + [grouped(trees[port]["leaves"]) for port in trees])
    rows.append([literal("clkbuf_leaf_*") + " buffers"] + [grouped(trees[port]["named_leaves"]) for port in trees])
    rows.append(["Clock gates"] + [grouped(trees[port]["gates"]) for port in trees])
    rows.append(["Registers"] + [grouped(trees[port]["registers"]) for port in trees])
    rows.append(["Macro clock pins"] + [grouped(trees[port]["macro_pins"]) for port in trees])
    rows.append(["Levels at which sinks hang"] + ["%d to %d" % trees[port]["depths"] for port in trees])
    lines = table("Clock trees in the routed layout", ["Item"] + [literal(port) for port in trees], rows,
                  [40, 16, 16, 16])
    lines.append("")

    rows = []
    for depth, net, driver, loads in clock_trunk(layout, "clk", trunk_levels):
        if driver is None:
            x0, y0, x1, y1 = abstract["pins"]["clk"]["shapes"][0][1]
            source, cell, place = "pin " + literal("clk"), "", "(%.2f, %.2f)" % ((x0 + x1) / 2, (y0 + y1) / 2)
        else:
            cell, x, y = components[driver]
            source, cell, place = literal(driver), literal(cell), "(%.2f, %.2f)" % (x / units, y / units)
        loaded = ["%s at (%.2f, %.2f)" % (literal(load), components[load][1] / units, components[load][2] / units)
                  for load in loads]
        rows.append([str(depth), literal(net), source, cell, place, loaded or ["none"],
                     layout["rules"].get(net, "none")])
    lines += table("Trunk of clk", ["Level", "Net", "Driver", "Cell", "Driver at (um)", "Loads at (um)", "Rule"], rows,
                   [7, 16, 16, 14, 14, 30, 12])
    return lines


def scan_part(layout, count):
    chains, scan, on_chains, plain, plain_clocks = scan_chains(layout, count)
    rows = []
    for chain in chains:
        clocks = ", ".join(literal(clock) for clock in sorted(chain["clocks"]))
        rows.append([str(chain["chain"]), literal("scan_in[%d]" % chain["chain"]),
                     literal("scan_out[%d]" % chain["chain"]), clocks or "none", grouped(chain["length"]),
                     "yes" if chain["inverted"] else "no"])
    lines = table("Scan chains in the routed layout", ["Chain", "Input", "Output", "Clock", "Flip-flops", "Inverted"],
                  rows, [8, 16, 16, 14, 14, 12])
    lines.append("")
    longest = max(chain["length"] for chain in chains)
    sentence = ("The layout holds %s scan flip-flops, %s of them on the chains, and the longest chain has %s. "
                % (grouped(scan), grouped(on_chains), grouped(longest)))
    if plain:
        sentence += ("The other %s flip-flops (clock %s) are not scan flip-flops."
                     % (grouped(plain), ", ".join(literal(clock) for clock in sorted(plain_clocks))))
    lines.append(sentence.strip())
    return lines


def bist_part(steps, tck_mhz):
    rows = []
    total = 0
    for step in steps:
        total += step["cycles"]
        label = step["step"] or "(no comment)"
        rows.append([label[0].upper() + label[1:], step["statements"] or ["none"], grouped(step["cycles"]),
                     "%.1f" % (step["cycles"] / tck_mhz)])
    rows.append(["Whole sequence", "", grouped(total), "%.1f" % (total / tck_mhz)])
    lines = table("BIST sequence at TCK = %g MHz" % tck_mhz, ["Step", "Statements", "TCK cycles", "Time (us)"],
                  rows, [30, 44, 12, 12])
    lines.append("")
    lines.append("Statements that only set header, trailer or end-state values take no cycle and are not listed.")
    return lines


def relative(path):
    full = os.path.abspath(path)
    return os.path.relpath(full, ROOT) if full.startswith(ROOT + os.sep) else path


def digest(path):
    checksum = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                checksum.update(block)
    except OSError as error:
        raise Unreadable("cannot read %s: %s" % (path, error.strerror))
    return checksum.hexdigest()[:12]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", default=os.path.join(ROOT, DEFAULT_LEF))
    parser.add_argument("--def", dest="def_file", default=os.path.join(ROOT, DEFAULT_DEF))
    parser.add_argument("--svf", default=os.path.join(ROOT, DEFAULT_SVF))
    parser.add_argument("--out", default=os.path.join(ROOT, DEFAULT_OUT))
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--trunk-levels", type=int, default=2)
    parser.add_argument("--tck-mhz", type=float, default=10.0)
    args = parser.parse_args()

    try:
        abstract = read_lef(args.lef)
        steps = svf_cycles(args.svf)
        layout = read_def(args.def_file)
        parts = [
            ("supply taps", supply_part(abstract)),
            ("layers", layers_part(abstract)),
            ("pins", pins_part(abstract)),
            ("scan chains", scan_part(layout, args.chains)),
            ("bist sequence", bist_part(steps, args.tck_mhz)),
            ("clock trees", clock_part(layout, abstract, args.trunk_levels)),
        ]
        hashes = [digest(path) for path in (args.lef, args.def_file, args.svf)]
    except Unreadable as error:
        print("integration tables: %s" % error, file=sys.stderr)
        return 1

    lines = [".. Generated by scripts/integration_tables.py from %s, %s and %s. Not edited by hand."
             % (relative(args.lef), relative(args.def_file), relative(args.svf)),
             "   sha256 of the inputs, in that order: %s" % ", ".join(hashes), ""]
    for name, part in parts:
        lines += [".. begin %s" % name, ""] + part + ["", ".. end %s" % name, ""]
    temporary = args.out + ".tmp"
    with open(temporary, "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")
    os.replace(temporary, args.out)
    print("integration tables: %s written, %s" % (relative(args.out), ", ".join(
        "%s %d lines" % (name, len(part)) for name, part in parts)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
