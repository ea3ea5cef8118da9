#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
EDGES = ["west", "north", "east", "south"]
RAILS = ("VDD", "VSS")
CLOCK_PORTS = ("clk", "ring_clk", "tck")
RESET_PORTS = ("rst_n", "ring_rst_n", "trst_n")
CORNER_ORDER = {"slow": 0, "typ": 1, "fast": 2}
MODE_ORDER = ["func", "shift", "bist"]
POINT_ORDER = ["light", "heavy", "edge"]
SCALE = 1.25
VIEW_SUFFIXES = [".gds", ".lef", ".v", "_slow.lib", "_typ.lib", "_fast.lib", "_slow.spef", "_typ.spef", "_fast.spef",
                 "_func.sdc", "_shift.sdc", "_bist.sdc", "_mbist.svf", "_mbist_chain3.svf", "_ir.rpt", "_em.rpt"]

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK"}
TREE_CELL = re.compile(r"sg13g2_(buf|inv)_")
CLOCK_GATE = re.compile(r"sg13g2_slgcp_")
RESET_MUX = re.compile(r"sg13g2_mux2_")
REGISTER = re.compile(r"sg13g2_s?df")
SCAN_REGISTER = re.compile(r"sg13g2_sdf")
CHAIN_BUFFER = re.compile(r"sg13g2_(buf_|dlygate)")
CHAIN_INVERTER = re.compile(r"sg13g2_inv_")

# the TAP of one block (interface reference, section TAP)
IR_LENGTH = 4
IR_CAPTURE = 0b0001
BYPASS_CODE = 0b1111
INSTRUCTIONS = {0b1000: ("MBIST_CTRL", 16), 0b1001: ("MBIST_STATUS", 16), 0b1010: ("ERROR_STATUS", 48)}
BYPASS = ("BYPASS", 1)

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


def need(path):
    if not os.path.isfile(path):
        raise Unreadable("%s is missing" % relative(path))
    return path


def relative(path):
    full = os.path.abspath(path)
    return os.path.relpath(full, ROOT) if full.startswith(ROOT + os.sep) else path


def digest(path, size=12):
    checksum = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                checksum.update(block)
    except OSError as error:
        raise Unreadable("cannot read %s: %s" % (path, error.strerror))
    return checksum.hexdigest()[:size]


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

ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def def_pin(statement, path, line_number):
    head = re.match(r"- (\S+) \+ NET \S+(.*);$", statement)
    if not head:
        cannot_parse(path, line_number, statement)
    name, rest = head.groups()
    direction = re.search(r"\+ DIRECTION (\S+)", rest)
    use = re.search(r"\+ USE (\S+)", rest)
    ports = re.split(r"\+ PORT\b", rest)
    ports = ports[1:] if len(ports) > 1 else ports
    shapes = []
    for port in ports:
        rects = re.findall(r"\+ LAYER (\S+) (?:\+ \S+ \S+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
        if not rects or not place or place.group(3) not in ORIENTATIONS:
            raise Unreadable("%s:%d: pin %s has a port without a placed shape" % (path, line_number, name))
        x, y = int(place.group(1)), int(place.group(2))
        turn = ORIENTATIONS[place.group(3)]
        for layer, *corners in rects:
            a = turn(int(corners[0]), int(corners[1]))
            b = turn(int(corners[2]), int(corners[3]))
            shapes.append((layer, (x + min(a[0], b[0]), y + min(a[1], b[1]), x + max(a[0], b[0]), y + max(a[1], b[1]))))
    return name, {"direction": direction.group(1) if direction else None,
                  "use": use.group(1) if use else "SIGNAL", "shapes": shapes}


def read_def(path):
    units = None
    die = None
    declared = {}
    components = {}
    nets = {}
    net_rules = {}
    pins = {}
    grid = Counter()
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
            if text.startswith("DIEAREA"):
                match = re.fullmatch(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", text)
                if not match:
                    cannot_parse(path, line_number, line)
                die = (int(match.group(1)), int(match.group(2)))
            continue

        if text == "END " + section:
            for name, found in (("COMPONENTS", components), ("NETS", nets), ("PINS", pins)):
                if section == name and len(found) != declared[section]:
                    raise Unreadable("%s:%d: %d %s read, %d declared" % (path, line_number, len(found),
                                                                        name.lower(), declared[section]))
            section = None
            continue

        if section in ("COMPONENTS", "PINS"):
            if text.startswith("- "):
                if statement:
                    cannot_parse(path, statement_line, statement)
                statement = text
                statement_line = line_number
            elif statement:
                statement += " " + text
            else:
                cannot_parse(path, line_number, line)
            if statement.endswith(";"):
                if section == "PINS":
                    name, pin = def_pin(statement, path, statement_line)
                    if name in pins:
                        raise Unreadable("%s:%d: pin %s appears twice" % (path, statement_line, name))
                    pins[name] = pin
                else:
                    match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) \S+",
                                     statement)
                    if not match:
                        cannot_parse(path, statement_line, statement)
                    components[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
                statement = ""

        elif section == "SPECIALNETS":
            for layer in re.findall(r"(?:\+ ROUTED|\bNEW|\+ RECT|\+ POLYGON) (\S+)", text):
                grid[layer] += 1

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
    if die is None:
        raise Unreadable("%s: no DIEAREA line" % path)
    for name in ("COMPONENTS", "NETS", "PINS", "SPECIALNETS"):
        if name not in declared:
            raise Unreadable("%s: no %s section" % (path, name))
    for layer in grid:
        if layer not in LAYERS:
            raise Unreadable("%s: the supply grid names layer %s, which is no metal layer of the kit" % (path, layer))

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
    for name, pin in pins.items():
        if pin["use"] not in ("POWER", "GROUND") and name not in port_nets:
            raise Unreadable("%s: pin %s is on no net" % (path, name))
    for name in port_nets:
        if name not in pins:
            raise Unreadable("%s: port %s is on a net but has no pin" % (path, name))
    return {"units": units, "die": die, "components": components, "nets": nets, "rules": net_rules,
            "ports": port_nets, "pins_of": pins_of, "drivers": drivers, "pins": pins, "grid": grid}


# the routed layout's pins in the form of an abstract, for a level whose abstract is not built yet
def def_abstract(layout):
    units = layout["units"]
    pins = {}
    for name, pin in layout["pins"].items():
        shapes = [(layer, tuple(value / units for value in rect)) for layer, rect in pin["shapes"]]
        for layer, _ in shapes:
            if layer not in LAYERS:
                raise Unreadable("DEF pin %s is on %s, which is no metal layer of the kit" % (name, layer))
        pins[name] = {"direction": pin["direction"], "use": pin["use"], "shapes": shapes}
    for name in ("VDD", "VSS"):
        if name not in pins or not pins[name]["shapes"]:
            raise Unreadable("the DEF has no %s pin shapes" % name)
    return {"macro": None, "size": tuple(value / units for value in layout["die"]), "pins": pins,
            "obstructions": []}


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


STATE_NAMES = {"RESET": "Test-Logic-Reset", "IDLE": "Run-Test/Idle", "DRPAUSE": "Pause-DR", "IRPAUSE": "Pause-IR"}
OFFSETS = ("HIR", "TIR", "HDR", "TDR")


def hex_text(value, bits):
    return "%0*X" % (max(1, (bits + 3) // 4), value)


def block_list(blocks):
    names = [str(block) for block in sorted(blocks)]
    return names[0] if len(names) == 1 else ", ".join(names[:-1]) + " and " + names[-1]


# A sequence is walked statement by statement through one TAP state machine, which every block of the chain
# follows, and through the instruction that each block holds, so that every scan is split into the blocks'
# own registers. Header bits are shifted first and end in the blocks nearest tdo.
class Sequence:
    def __init__(self, path):
        self.path = path
        self.tap = Tap()
        self.end = {"SIR": "IDLE", "SDR": "IDLE"}
        self.run_state = self.run_end = "IDLE"
        self.last = {}
        self.offsets = {name: {"bits": 0, "tdi": 0, "tdo": None, "mask": 0} for name in OFFSETS}
        self.blocks = None
        self.selected = None
        self.steps = []
        self.statements = 0
        self.compares = 0
        self.offsets_by_block = defaultdict(list)
        self.waits = []

    def bad(self, reason):
        raise Unreadable("%s: %s: %s" % (self.where, reason, self.text[:80]))

    def count(self, word):
        if not word.isdigit():
            self.bad("%s is no count" % word)
        return int(word)

    def state(self, word):
        if word not in TAP_NEXT:
            self.bad("unknown state %s" % word)
        return word

    def shift(self, command, words):
        bits = self.count(words[1]) if len(words) > 1 else self.bad("no length")
        fields = {}
        rest = words[2:]
        if len(rest) % 2:
            self.bad("fields do not pair")
        for key, value in zip(rest[::2], rest[1::2]):
            if key not in ("TDI", "TDO", "MASK", "SMASK") or key in fields:
                self.bad("unexpected field %s" % key)
            match = re.fullmatch(r"\(([0-9A-F]+)\)", value)
            if not match:
                self.bad("%s is no hexadecimal field" % value)
            number = int(match.group(1), 16)
            if number >> bits:
                self.bad("%s is wider than %d bits" % (key, bits))
            fields[key] = number
        prior = self.last.get(command)
        same = prior is not None and prior["bits"] == bits
        if "TDI" in fields:
            tdi = fields["TDI"]
        elif bits == 0:
            tdi = 0
        elif same:
            tdi = prior["tdi"]
        else:
            self.bad("no TDI, and no earlier %s of %d bits to take it from" % (command, bits))
        mask = fields.get("MASK", prior["mask"] if same else (1 << bits) - 1)
        self.last[command] = {"bits": bits, "tdi": tdi, "mask": mask}
        return {"bits": bits, "tdi": tdi, "tdo": fields.get("TDO"), "mask": mask}

    def joined(self, header, scan, trailer):
        value = expected = care = 0
        for part in (trailer, scan, header):
            value = value << part["bits"] | part["tdi"]
            expected = expected << part["bits"] | (part["tdo"] or 0)
            care = care << part["bits"] | (part["mask"] if part["tdo"] is not None else 0)
        return header["bits"] + scan["bits"] + trailer["bits"], value, expected, care

    def reset(self):
        if self.blocks:
            self.selected = [BYPASS_CODE] * self.blocks

    def label(self, block):
        return "" if self.blocks == 1 else " of block %d" % block

    def instruction_scan(self, scan, step):
        total, value, expected, care = self.joined(self.offsets["HIR"], scan, self.offsets["TIR"])
        if total % IR_LENGTH:
            self.bad("%d instruction bits with header and trailer are no whole number of %d-bit registers"
                     % (total, IR_LENGTH))
        if self.blocks is None:
            self.blocks = total // IR_LENGTH
        elif total // IR_LENGTH != self.blocks:
            self.bad("the scan reaches %d blocks, earlier scans %d" % (total // IR_LENGTH, self.blocks))
        capture = sum(IR_CAPTURE << (block * IR_LENGTH) for block in range(self.blocks))
        if (expected ^ capture) & care:
            self.bad("expects %s where every instruction register captures %s"
                     % (hex_text(expected & care, total), format(IR_CAPTURE, "04b")))
        field = (1 << IR_LENGTH) - 1
        self.selected = [value >> ((self.blocks - 1 - block) * IR_LENGTH) & field for block in range(self.blocks)]
        chosen = [block for block, code in enumerate(self.selected) if code in INSTRUCTIONS]
        if chosen:
            step["pending"] = ["%s selected%s" % (INSTRUCTIONS[self.selected[block]][0],
                                                  "" if self.blocks == 1 else " in block %d" % block)
                               for block in chosen]
            step["blocks"].update(chosen)
        else:
            step["pending"] = ["BYPASS selected" + (" in every block" if self.blocks > 1 else "")]

    def data_scan(self, scan, step):
        if self.selected is None:
            self.bad("a data scan before any instruction scan leaves the chain's length unknown")
        total, value, expected, care = self.joined(self.offsets["HDR"], scan, self.offsets["TDR"])
        registers = [INSTRUCTIONS.get(code, BYPASS) for code in self.selected]
        if total != sum(length for _, length in registers):
            self.bad("%d data bits with header and trailer, where the chain holds %s" % (total, ", ".join(
                "%s (%d)%s" % (name, length, self.label(block)) for block, (name, length) in enumerate(registers))))
        step["pending"] = None
        offset = 0
        addressed = []
        actions = []
        for block in reversed(range(self.blocks)):
            name, length = registers[block]
            field = (1 << length) - 1
            tdi, tdo, mask = value >> offset & field, expected >> offset & field, care >> offset & field
            offset += length
            if (name, length) == BYPASS:
                if tdo & mask:
                    self.bad("expects 1 from the bypass register%s, which captures 0" % self.label(block))
                continue
            addressed.append(block)
            if scan["tdo"] is None:
                action = "%s%s written with %s" % (name, self.label(block), hex_text(tdi, length))
            elif not mask:
                action = "%s%s read, unchecked" % (name, self.label(block))
            else:
                action = "%s%s read, %s expected" % (name, self.label(block), hex_text(tdo, length))
                if mask != field:
                    action += " under mask %s" % hex_text(mask, length)
            actions.append((block, action))
        step["actions"] += sorted(actions)
        step["blocks"].update(addressed)
        if len(addressed) == 1 and self.blocks > 1:
            entry = tuple(self.offset_text(name) for name in OFFSETS)
            if entry not in self.offsets_by_block[addressed[0]]:
                self.offsets_by_block[addressed[0]].append(entry)

    def offset_text(self, name):
        part = self.offsets[name]
        if not part["bits"]:
            return "0"
        text = "%d, %s, %s" % (part["bits"], hex_text(part["tdi"], part["bits"]),
                               "none" if part["tdo"] is None else hex_text(part["tdo"], part["bits"]))
        if part["tdo"] is not None and part["mask"] != (1 << part["bits"]) - 1:
            text += ", mask %s" % hex_text(part["mask"], part["bits"])
        return text

    def read(self):
        for line_number, text, label in svf_statements(self.path):
            self.where = "%s:%d" % (self.path, line_number)
            words = re.sub(r"\(([^)]*)\)", lambda match: " (%s) " % "".join(match.group(1).split()), text).split()
            self.text = " ".join(words)
            command = words[0]
            self.statements += 1
            if not self.steps or self.steps[-1]["label"] != label:
                self.close()
                self.steps.append({"label": label, "actions": [], "blocks": set(), "cycles": 0, "pending": None})
            step = self.steps[-1]
            cycles = 0

            if command == "TRST":
                if len(words) != 2 or words[1] not in ("ON", "OFF", "Z", "ABSENT"):
                    self.bad("unknown TRST mode")
                if words[1] == "ON":
                    self.tap.state = "RESET"
                    self.reset()
                step["actions"].append((None, {"ON": "``trst_n`` low", "OFF": "``trst_n`` high"}.get(
                    words[1], "``trst_n`` released")))
            elif command in ("ENDIR", "ENDDR"):
                if len(words) != 2 or self.state(words[1]) not in STABLE:
                    self.bad("no stable end state")
                self.end["SIR" if command == "ENDIR" else "SDR"] = words[1]
            elif command in OFFSETS:
                self.offsets[command] = self.shift(command, words)
            elif command in ("SIR", "SDR"):
                scan = self.shift(command, words)
                if scan["bits"] < 1:
                    self.bad("an empty scan")
                if scan["tdo"] is not None:
                    self.compares += 1
                if command == "SIR":
                    self.instruction_scan(scan, step)
                    bits = scan["bits"] + self.offsets["HIR"]["bits"] + self.offsets["TIR"]["bits"]
                else:
                    self.data_scan(scan, step)
                    bits = scan["bits"] + self.offsets["HDR"]["bits"] + self.offsets["TDR"]["bits"]
                cycles = self.tap.scan("IRSHIFT" if command == "SIR" else "DRSHIFT", bits, self.end[command])
                if self.end[command] == "RESET":
                    self.reset()
            elif command == "RUNTEST":
                rest = words[1:]
                if rest and rest[0] in TAP_NEXT:
                    if rest[0] not in STABLE:
                        self.bad("no stable run state")
                    self.run_state = self.run_end = rest.pop(0)
                if len(rest) < 2 or rest[1] != "TCK":
                    self.bad("only a count of TCK cycles can be counted")
                count = self.count(rest[0])
                rest = rest[2:]
                if rest:
                    if len(rest) != 2 or rest[0] != "ENDSTATE" or self.state(rest[1]) not in STABLE:
                        self.bad("no stable end state")
                    self.run_end = rest[1]
                cycles = self.tap.settle(self.run_state) + count + self.tap.settle(self.run_end)
                if "RESET" in (self.run_state, self.run_end):
                    self.reset()
                action = "%s TCK in %s" % (grouped(count), STATE_NAMES[self.run_state])
                if self.run_end != self.run_state:
                    action += ", then %s" % STATE_NAMES[self.run_end]
                step["actions"].append((None, action))
                if self.run_state == "IDLE":
                    self.waits.append(count)
            elif command == "STATE":
                path_states = [self.state(word) for word in words[1:]]
                if not path_states or path_states[-1] not in STABLE:
                    self.bad("no stable end state")
                if len(path_states) == 1:
                    cycles = self.tap.settle(path_states[0])
                else:
                    for target in path_states:
                        if target not in TAP_NEXT[self.tap.state]:
                            self.bad("%s is not one step from %s" % (target, self.tap.state))
                        self.tap.state = target
                        cycles += 1
                if "RESET" in path_states:
                    self.reset()
                step["actions"].append((None, "TAP to %s" % STATE_NAMES[path_states[-1]]))
            elif command == "FREQUENCY":
                pass
            else:
                self.bad("unknown statement")
            step["cycles"] += cycles
        self.close()
        if self.blocks is None:
            raise Unreadable("%s: no instruction scan" % self.path)
        return self

    def close(self):
        if self.steps and self.steps[-1]["pending"]:
            self.steps[-1]["actions"] += [(None, action) for action in self.steps[-1]["pending"]]
            self.steps[-1]["pending"] = None

    def total(self):
        return sum(step["cycles"] for step in self.steps)


# reset trees

RESET_SINK_PINS = ("RESET_B", "SET_B")


def reset_tree(layout, port):
    components = layout["components"]
    synchronizer = 0
    mux = None
    sinks = Counter()
    buffers = Counter()
    pending = [(port_net(layout, port), None)]
    seen = set()
    while pending:
        net, depth = pending.pop()
        if net in seen:
            raise Unreadable("reset net %s of %s is reached twice" % (net, port))
        seen.add(net)
        for instance, pin in layout["nets"][net]:
            if instance == "PIN" or pin in OUTPUT_PINS:
                continue
            cell = components[instance][0]
            outputs = [next_net for output, next_net in layout["pins_of"][instance].items() if output in OUTPUT_PINS]
            if TREE_CELL.match(cell) and pin == "A":
                if depth is not None:
                    buffers[depth + 1] += 1
                pending += [(next_net, None if depth is None else depth + 1) for next_net in outputs]
            elif RESET_MUX.match(cell) and pin in ("A0", "A1") and depth is None:
                if mux is not None and mux[0] != instance:
                    raise Unreadable("reset %s reaches two test-mode muxes, %s and %s" % (port, mux[0], instance))
                mux = (instance, cell)
                pending += [(next_net, 0) for next_net in outputs]
            elif REGISTER.match(cell) and pin in RESET_SINK_PINS:
                if depth is None:
                    synchronizer += 1
                else:
                    sinks[depth] += 1
            elif not cell.startswith("sg13g2_antenna"):
                raise Unreadable("reset %s reaches pin %s of %s (%s), which is no reset pin, buffer or test-mode mux"
                                 % (port, pin, instance, cell))
    if mux is None:
        raise Unreadable("reset %s reaches no test-mode mux" % port)
    if not sinks:
        raise Unreadable("reset %s reaches no reset pin below its mux" % port)
    return {"synchronizer": synchronizer, "mux": mux, "sinks": sinks, "buffers": buffers}


# sign-off run

def read_json(path):
    try:
        with open(need(path)) as handle:
            return json.load(handle)
    except json.JSONDecodeError as error:
        raise Unreadable("%s: %s" % (path, error))


def figure(report, path, name):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)) or isinstance(value, bool):
        raise Unreadable("%s: no figure %s" % (path, name))
    return float(value)


def item(report, path, check, name):
    for entry in report.get("checks", {}).get(check, {}).get("items", []):
        if entry.get("name") == name:
            return entry
    raise Unreadable("%s: no item %s in check %s" % (path, name, check))


# Every source file that the run recorded must be that of the named commit, so that a caption names
# the commit that the figures belong to.
def commit_check(report, path, commit, def_path):
    try:
        full = subprocess.run(["git", "-C", ROOT, "rev-parse", "--verify", "--quiet", commit + "^{commit}"],
                              capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        raise Unreadable("commit %s is not in the repository" % commit)
    inputs = report.get("inputs")
    if not isinstance(inputs, dict) or not inputs:
        raise Unreadable("%s: no inputs recorded" % path)
    differing = []
    for name, recorded in sorted(inputs.items()):
        if name.startswith("build/"):
            continue
        shown = subprocess.run(["git", "-C", ROOT, "show", "%s:%s" % (full, name)], capture_output=True)
        if shown.returncode or hashlib.sha256(shown.stdout).hexdigest() != recorded:
            differing.append(name)
    if differing:
        raise Unreadable("the run in %s read %s other than at commit %s" % (relative(os.path.dirname(path)), ", ".join(
            differing[:6]) + (" and %d more" % (len(differing) - 6) if len(differing) > 6 else ""), commit))
    if digest(def_path, 64) not in inputs.values():
        raise Unreadable("%s is not the layout that the run in %s signed off" % (relative(def_path),
                                                                                relative(os.path.dirname(path))))
    if report.get("verdict") not in ("PASS", "FAIL"):
        raise Unreadable("%s: no verdict" % path)
    return full


def read_clock_table(path):
    header = ["corner", "mode", "clock", "sinks", "macro_pins", "early_min_ns", "late_max_ns", "skew_ns",
              "late_spread_ns"]
    rows = []
    for line_number, line in open_lines(need(path)):
        fields = line.rstrip("\n").split("\t")
        if line_number == 1:
            if fields != header:
                raise Unreadable("%s: header is not %s" % (path, " ".join(header)))
            continue
        if len(fields) != len(header) or fields[2] not in CLOCK_PORTS:
            cannot_parse(path, line_number, line)
        values = [number(value, path, line_number) for value in fields[3:]]
        rows.append({"corner": fields[0], "mode": fields[1], "clock": fields[2], "sinks": int(values[0]),
                     "macro_pins": int(values[1]), "early": values[2], "late": values[3], "skew": values[4]})
    if not rows:
        raise Unreadable("%s: no rows" % path)
    return rows


def read_em_table(path):
    header = ["net", "kind", "layer", "pct_of_limit", "where_um", "detail"]
    worst = {}
    for line_number, line in open_lines(need(path)):
        fields = line.rstrip("\n").split("\t")
        if line_number == 1:
            if fields != header:
                raise Unreadable("%s: header is not %s" % (path, " ".join(header)))
            continue
        if len(fields) != len(header) or fields[0] not in RAILS or fields[1] not in ("wire", "via", "cell pin"):
            cannot_parse(path, line_number, line)
        where = [number(value, path, line_number) for value in fields[4].split()]
        if len(where) not in (2, 4):
            cannot_parse(path, line_number, line)
        key = (fields[0], fields[1])
        entry = (number(fields[3], path, line_number), fields[2], where)
        if key not in worst or entry[0] > worst[key][0]:
            worst[key] = entry
    for rail in RAILS:
        for kind in ("wire", "via"):
            if (rail, kind) not in worst:
                raise Unreadable("%s: no %s row for %s" % (path, kind, rail))
    return worst


def read_drop(report, path, rail):
    text = item(report, path, "ir", "drop/" + rail).get("text", "")
    match = re.match(r"(\d+(?:\.\d+)?) % \(at most (\d+(?:\.\d+)?)\), (\d+(?:\.\d+)?) mV at (\S+) \((\S+), (\S+)\)$",
                     text)
    if not match:
        raise Unreadable("%s: IR item for %s not understood: %s" % (path, rail, text))
    return {"pct": float(match.group(1)), "limit": float(match.group(2)), "instance": match.group(4),
            "place": (float(match.group(5)), float(match.group(6)))}


# The hand-off reports are written from the same run. Where they exist they must name this layout
# and give the same figures, or the views were written from another run.
def handoff_check(views, level, def_digest, drops, em):
    reports = {kind: os.path.join(views, "%s_%s.rpt" % (level, kind)) for kind in ("ir", "em")}
    present = [path for path in reports.values() if os.path.isfile(path)]
    if not present:
        return None
    for path in reports.values():
        with open(need(path)) as handle:
            text = handle.read()
        match = re.search(r"layout \S+ sha256 ([0-9a-f]{16})", text)
        if not match or not def_digest.startswith(match.group(1)):
            raise Unreadable("%s was written from another layout than the routed DEF" % path)
        if path == reports["ir"]:
            for rail in RAILS:
                found = re.search(r"^%s\s+peak\s+\S+\s+(\d+\.\d+)\s" % rail, text, re.M)
                if not found or abs(float(found.group(1)) - drops[rail]["pct"]) > 6e-4:
                    raise Unreadable("%s: the %s drop differs from the sign-off run's" % (path, rail))
        else:
            for rail in RAILS:
                for kind in ("wire", "via"):
                    found = re.search(r"^%s\s+%s\s+\S+\s+(\d+\.\d+)\s" % (rail, kind), text, re.M)
                    if not found or abs(float(found.group(1)) - em[(rail, kind)][0]) > 6e-3:
                        raise Unreadable("%s: the %s %s figure differs from supply_em.tsv" % (path, rail, kind))
    return [os.path.basename(path) for path in reports.values()]


# bench logs of the sign-off run

def bench_log(signoff, test):
    path = os.path.join(signoff, "bench", "run.test=%s.log" % test)
    lines = [line.rstrip("\n") for _, line in open_lines(need(path))]
    if "BENCH PASS" not in lines:
        raise Unreadable("%s: the bench run did not pass" % path)
    return path, lines


def ring_wait(signoff):
    path, lines = bench_log(signoff, "ring_wait")
    cases = []
    for line in lines:
        match = re.search(r"ring busy for at most (\d+) ring_clk cycles over (\d+) offsets, (.+)$", line)
        if match:
            cases.append((match.group(3), int(match.group(2)), int(match.group(1))))
    if not cases:
        raise Unreadable("%s: no line of the longest ring wait" % path)
    return path, cases


def bist_runs(signoff):
    path, lines = bench_log(signoff, "bist,bist_pending")
    runs = []
    for line in lines:
        match = re.search(r"BIST run of (.+): cand_ready low for (\d+) cycles over (\d+) of (\d+) groups$", line)
        if match:
            runs.append((match.group(1), int(match.group(2)), int(match.group(3)), int(match.group(4))))
    if not runs:
        raise Unreadable("%s: no line of a BIST run's length" % path)
    return path, runs


# netlist simulations of the routed netlist

def replay(folder, netlist_digest):
    log = [line.rstrip("\n") for _, line in open_lines(need(os.path.join(folder, "sim.log")))]
    found = {"statuses": {}}
    for line in log:
        match = re.match(r"svf \S+: (\d+) statements, (\d+) compares, (\d+) errors$", line)
        if match:
            found["statements"], found["compares"], found["errors"] = map(int, match.groups())
        match = re.match(r"svf replay: (\d+) copies, the sequence played (\d+) tck cycles$", line)
        if match:
            found["copies"], found["played"] = map(int, match.groups())
        match = re.match(r"svf replay: (\d+) passed, (\d+) failed$", line)
        if match:
            found["passed"] = match.group(2) == "0" and match.group(1) != "0"
        match = re.search(r"copy (\d+) MBIST_STATUS ([0-9a-f]{4}):", line)
        if match:
            found["statuses"][int(match.group(1))] = match.group(2).upper()
        match = re.match(r"netlist \S+ ([0-9a-f]{64})$", line)
        if match and match.group(1) != netlist_digest:
            raise Unreadable("%s ran on another netlist than the routed one" % relative(folder))
    for key, what in (("statements", "statement count"), ("copies", "cycle count"), ("passed", "verdict")):
        if key not in found:
            raise Unreadable("%s/sim.log: no %s" % (relative(folder), what))
    if len(found["statuses"]) != found["copies"]:
        raise Unreadable("%s/sim.log: %d MBIST_STATUS lines for %d copies" % (relative(folder),
                                                                           len(found["statuses"]), found["copies"]))
    return found


def scan_shift(folder):
    result = [line.strip() for _, line in open_lines(need(os.path.join(folder, "result.txt")))]
    verdict = re.fullmatch(r"scan shift: (\d+) passed, (\d+) failed", result[0] if result else "")
    if not verdict:
        raise Unreadable("%s/result.txt: no verdict" % folder)
    lengths = {}
    path = os.path.join(folder, "chains.txt")
    for line_number, line in open_lines(need(path)):
        fields = line.split()
        if len(fields) != 3 or not all(field.isdigit() for field in fields):
            cannot_parse(path, line_number, line)
        lengths[int(fields[0])] = int(fields[1])
    return int(verdict.group(1)), int(verdict.group(2)), lengths


def shift_period(path):
    for line_number, line in open_lines(need(path)):
        match = re.fullmatch(r"set core_period (\d+(?:\.\d+)?)\s*", line)
        if match:
            return float(match.group(1))
    raise Unreadable("%s: no core_period" % path)


# hand-off views

def view_names(views, level):
    names = {}
    for suffix in VIEW_SUFFIXES:
        path = os.path.join(views, level + suffix)
        if not os.path.isfile(path):
            continue
        found = set()
        if suffix.endswith(".lib"):
            found = {match for _, line in open_lines(path) for match in re.findall(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)}
        elif suffix == ".v":
            found = {match for _, line in open_lines(path) for match in re.findall(r"^\s*module\s+(\w+)", line)}
        elif suffix.endswith(".spef"):
            for _, line in open_lines(path):
                match = re.match(r'\*DESIGN "(\S+)"', line)
                if match:
                    found = {match.group(1)}
                    break
        elif suffix == ".lef":
            found = {match for _, line in open_lines(path) for match in re.findall(r"^\s*MACRO\s+(\S+)", line)}
        elif suffix.endswith(".sdc"):
            found = {match for _, line in open_lines(path) for match in re.findall(r"^current_design (\S+)", line)}
        else:
            names[level + suffix] = None
            continue
        if found != {level}:
            raise Unreadable("%s names the cell %s, where level %s hands off the cell %s"
                             % (path, ", ".join(sorted(found)) or "nowhere", level, level))
        names[level + suffix] = level
    return names


# every port's buffer from the project's port check (make port-buffers)
def read_port_table(path):
    rows = []
    header = None
    for line_number, line in open_lines(need(path)):
        fields = line.rstrip("\n").split("\t")
        if header is None:
            header = fields
            if header[:5] != ["port", "direction", "cell", "master", "distance_um"] or "result" not in header:
                cannot_parse(path, line_number, line)
            continue
        if len(fields) != len(header):
            cannot_parse(path, line_number, line)
        rows.append(dict(zip(header, fields)))
    ports = [row for row in rows if row["direction"] in ("input", "output")]
    if not ports:
        raise Unreadable("%s lists no signal ports" % relative(path))
    failed = [row["port"] for row in ports if row["result"] != "pass"]
    if failed:
        raise Unreadable("%s: the port check failed on %s" % (relative(path), ", ".join(failed[:8])))
    return rows


# tdo against tck in the sign-off timing, every mode and corner
def tdo_timing(signoff):
    found = {}
    root = os.path.join(signoff, "timing")
    modes = sorted(os.listdir(root)) if os.path.isdir(root) else []
    for mode in modes:
        for corner in sorted(os.listdir(os.path.join(root, mode))):
            path = os.path.join(root, mode, corner, "sta.tsv")
            entry = {}
            for line_number, line in open_lines(need(path)):
                if not line.startswith(("slack\t", "sdc\tset_output_delay")):
                    continue
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "sdc" and fields[-1] == "ports:tdo" and "-max" in fields:
                    entry["budget"] = number(fields[2], path, line_number)
                elif fields[0] == "slack" and len(fields) == 7 and fields[5] == "tdo":
                    if fields[2] not in ("output setup", "output hold"):
                        cannot_parse(path, line_number, line)
                    entry[fields[2]] = number(fields[4], path, line_number)
            for key in ("budget", "output setup", "output hold"):
                if key not in entry:
                    raise Unreadable("%s: no %s of tdo" % (relative(path), key.replace("output ", "")))
            found[(mode, corner)] = entry
    if not found:
        raise Unreadable("%s holds no sign-off timing" % relative(root))
    return found


# hand-off Liberty models against flat timing (make views-timing)
def model_timing(views):
    folder = os.path.join(views, "timing")
    if not os.path.isdir(folder):
        return None
    found = {}
    for name in sorted(os.listdir(folder)):
        match = re.fullmatch(r"model_(\w+?)_(\w+)\.log", name)
        if not match:
            continue
        entry = {}
        path = os.path.join(folder, name)
        for line_number, line in open_lines(path):
            ranged = re.match(r"(\w+) (\w+) (setup|hold): model minus flat from (-?\d+\.\d+) ns \(\S+\) to "
                              r"(-?\d+\.\d+) ns \(\S+\)$", line)
            if ranged:
                entry[ranged.group(3)] = (float(ranged.group(4)), float(ranged.group(5)))
            verdict = re.match(r"(PASS|FAIL|OPEN) (\w+) (\w+): (\d+) ports, (\d+) of (\d+) slacks outside", line)
            if verdict:
                entry["verdict"] = verdict.group(1)
                entry["ports"] = int(verdict.group(4))
                entry["outside"] = (int(verdict.group(5)), int(verdict.group(6)))
        for key in ("setup", "hold", "verdict"):
            if key not in entry:
                raise Unreadable("%s: no %s line" % (relative(path), key))
        found[match.groups()] = entry
    if not found:
        raise Unreadable("%s holds no model comparison" % relative(folder))
    return found


# restructured text

def grouped(value):
    return "{:,}".format(value)


def length(value):
    text = "{:,.2f}".format(value)
    return text.rstrip("0").rstrip(".") if "." in text else text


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


def sentence_case(text):
    return text[0].upper() + text[1:] if text else text


class Tables:
    def __init__(self, args, abstract, lef_used, layout, report):
        self.args = args
        self.level = args.level
        self.abstract = abstract
        self.lef_used = lef_used
        self.layout = layout
        self.report = report
        self.report_path = os.path.join(args.signoff, "report.json")
        self.stamp = "run %s, commit %s" % (args.run, args.commit)

    def caption(self, title):
        return "%s (%s)" % (title, self.stamp)

    def pin_source(self):
        if self.lef_used:
            return "the LEF abstract"
        return "the routed DEF"

    def outline_part(self, views):
        width, height = self.abstract["size"]
        report, path = self.report, self.report_path
        core = (figure(report, path, "core_width_um"), figure(report, path, "core_height_um"))
        if (figure(report, path, "die_width_um"), figure(report, path, "die_height_um")) != (width, height):
            raise Unreadable("the outline %s x %s um differs from the die that %s gives" % (width, height, path))
        expected = [self.level + suffix for suffix in VIEW_SUFFIXES]
        present = [name for name in expected if name in views]
        if not present:
            view_text = "none"
        elif len(present) == len(expected):
            view_text = "all %d" % len(expected)
        else:
            view_text = "%d of %d, without %s" % (len(present), len(expected), ", ".join(
                literal(name) for name in expected if name not in views))
        kinds = []
        for suffix, kind in ((".lef", "abstract"), (".v", "netlist"), (".lib", "Liberty models"), (".spef", "SPEF"),
                             (".sdc", "SDC")):
            if any(views[name] and name.endswith(suffix) for name in present):
                kinds.append(kind)
        if kinds:
            view_text += ". The %s name the cell %s" % (", ".join(kinds[:-1]) + " and " + kinds[-1] if len(kinds) > 1
                                                       else kinds[0], literal(self.level))
        rows = [
            ["Cell", literal(self.level)],
            ["Pair lanes", "%d" % figure(report, path, "bench_lanes")],
            ["Outline", "%s x %s um, %.3f mm2, %.3f:1" % (length(width), length(height), width * height / 1e6,
                                                        width / height)],
            ["Core", "%s x %s um" % (length(core[0]), length(core[1]))],
            ["Routed cells, utilization", "%.3f mm2, %.1f%%" % (figure(report, path, "cell_area_um2") / 1e6,
                                                               figure(report, path, "utilisation_pct"))],
            ["Sign-off verdict", report["verdict"]],
            ["Outline and pins read from", "%s (%s)" % (self.pin_source(), literal(relative(
                self.args.lef if self.lef_used else self.args.def_file)))],
            ["Hand-off views in %s" % literal(relative(self.args.views)), view_text],
        ]
        return table(self.caption("Outline of %s" % literal(self.level)), ["Item", "Figure"], rows, [30, 60])

    def supply_taps_part(self):
        rows = []
        for rail in RAILS:
            shapes = sorted(self.abstract["pins"][rail]["shapes"], key=lambda shape: shape[1][0])
            for index, (layer, (x0, y0, x1, y1)) in enumerate(shapes, 1):
                rows.append((x0, [rail, str(index), "%.2f" % ((x0 + x1) / 2), "%.2f" % ((y0 + y1) / 2), layer,
                                  "%g x %g" % (x1 - x0, y1 - y0)]))
        rows = [row for _, row in sorted(rows, key=lambda row: row[0])]
        return table(self.caption("Supply taps of %s, centres in um, from %s" % (literal(self.level), self.pin_source())),
                     ["Rail", "Tap", "x", "y", "Layer", "Size (um)"], rows, [10, 8, 14, 14, 16, 16])

    def supply_figures_part(self, drops, em, handoff):
        report, path = self.report, self.report_path
        supply = figure(report, path, "ir_drop_mv") / figure(report, path, "ir_drop_pct") / 10.0
        power = figure(report, path, "power_mw")
        text = item(report, path, "power", "total").get("text", "")
        condition = re.search(r"on the run (\S+), mode (\S+), corner (\S+)$", text)
        if not condition:
            raise Unreadable("%s: power total not understood: %s" % (path, text))
        rows = []
        for rail in RAILS:
            drop = drops[rail]
            cells = [rail]
            for scale in (1.0, SCALE):
                cells.append("%.3f%% (%.2f mV)" % (drop["pct"] * scale, drop["pct"] * scale * supply * 10))
            cells.append("%s at (%s, %s)" % (literal(drop["instance"]), length(drop["place"][0]),
                                             length(drop["place"][1])))
            for kind in ("wire", "via"):
                pct, layer, where = em[(rail, kind)]
                cells.append("%.2f%%, %s at (%s)" % (pct, layer, ", ".join(length(value) for value in where[:2])))
            rows.append(cells)
        lines = table(self.caption("Supply figures of %s per rail" % literal(self.level)),
                      ["Rail", "IR drop at peak power", "IR drop at %g times" % SCALE, "Worst cell supply pin (um)",
                       "Worst wire, share of the DC limit", "Worst via, share of the DC limit"],
                      rows, [8, 16, 16, 20, 20, 20])
        lines.append("")
        source = ("the sign-off run's report (%s) and %s" % (literal(relative(path)),
                                                            literal(relative(self.args.supply_em))))
        if handoff:
            source += ", which the hand-off reports %s repeat" % " and ".join(literal(name) for name in handoff)
        lines.append("The figures rest on the peak workload, %.2f mW at %s (bench run %s, mode %s), with the "
                     "taps held at %.3f V. They are taken from %s." % (power, condition.group(3), condition.group(1),
                                                                    condition.group(2), supply, source))
        return lines

    def layers_part(self):
        report, path = self.report, self.report_path
        signal = Counter()
        supply = Counter()
        for pin in self.abstract["pins"].values():
            for layer, _ in pin["shapes"]:
                (supply if pin["use"] in ("POWER", "GROUND") else signal)[layer] += 1
        covered = defaultdict(list)
        for layer, rect in self.abstract["obstructions"]:
            covered[layer].append(rect)
        width, height = self.abstract["size"]
        rows = []
        used = []
        for layer in LAYERS:
            wire = figure(report, path, "wire_length_%s_um" % layer) / 1000
            grid = self.layout["grid"].get(layer, 0)
            row = [layer, grouped(signal[layer]) if signal[layer] else "none",
                   grouped(supply[layer]) if supply[layer] else "none", "{:,.1f}".format(wire) if wire else "none",
                   grouped(grid) if grid else "none"]
            if self.lef_used:
                rects = covered.get(layer, [])
                if (0, 0, width, height) in rects:
                    row.append("whole outline")
                else:
                    row.append("%d rectangles" % len(rects) if rects else "none")
            if signal[layer] or supply[layer] or wire or grid or covered.get(layer):
                used.append(layer)
            rows.append(row)
        headers = ["Layer", "Signal pins", "Supply taps", "Signal wire (mm)", "Supply grid, shapes and vias"]
        widths = [16, 12, 12, 16, 18]
        if self.lef_used:
            headers.append("Obstruction in the abstract")
            widths.append(20)
        source = "the routed DEF and the sign-off run's wire lengths"
        if self.lef_used:
            source = "the LEF abstract, " + source
        lines = table(self.caption("Layers of %s, from %s" % (literal(self.level), source)), headers, rows, widths)
        lines.append("")
        free = [layer for layer in LAYERS if layer not in used]
        text = "The block draws on %s" % (", ".join(used[:-1]) + " and " + used[-1] if len(used) > 1 else used[0])
        if free:
            text += ", and on nothing of %s, so the chip may route over it on %s alone." % (
                " or ".join(free), " and ".join(free))
        else:
            text += ", every metal layer, so the chip must not route over it."
        if not self.lef_used:
            text += " The abstract, which will obstruct the layers that the block uses, is not built yet."
        lines.append(text)
        return lines

    def pins_part(self):
        size = self.abstract["size"]
        groups = defaultdict(list)
        sizes = Counter()
        pin_sizes = []
        for name, pin in self.abstract["pins"].items():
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
        if not groups:
            raise Unreadable("no signal pins")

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
                lines += table(self.caption("Pins on the %s edge of %s, from %s" % (edge, literal(self.level),
                                                                                 self.pin_source())),
                               ["Port", "Bits", "Layer", "From (um)", "To (um)", "Pitch (um)", "Bit order"], rows,
                               [26, 8, 12, 12, 12, 14, 14])
                lines.append("")

        common, _ = sizes.most_common(1)[0]
        exceptions = sorted("%s (%g um wide, %g um deep)" % (literal(name), *shape)
                            for name, shape in pin_sizes if shape != common)
        text = "Every signal pin is %g um wide along the edge and %g um deep" % common
        if exceptions:
            text += ", except %s" % ", ".join(exceptions)
        lines.append(text + ".")
        return lines

    def clock_trees_part(self, trunk_levels):
        layout = self.layout
        units = layout["units"]
        components = layout["components"]
        trees = {port: clock_tree(layout, port) for port in CLOCK_PORTS}
        for port, tree in trees.items():
            if tree["depths"] is None:
                raise Unreadable("clock %s reaches no register or macro clock pin" % port)
        cell_names = sorted({cell for tree in trees.values() for cell in tree["cells"]},
                            key=lambda cell: (cell.split("_")[1], int(cell.rsplit("_", 1)[1])))
        rows = [["Buffers and inverters"] + [grouped(sum(trees[port]["cells"].values())) for port in trees]]
        for cell in cell_names:
            rows.append([literal(cell)] + [grouped(trees[port]["cells"][cell]) if trees[port]["cells"][cell] else ""
                                           for port in trees])
        rows.append(["Buffer levels"] + [str(trees[port]["levels"]) for port in trees])
        rows.append(["Leaf buffers (drive a sink or a clock gate)"] + [grouped(trees[port]["leaves"])
                                                                       for port in trees])
        rows.append([literal("clkbuf_leaf_*") + " buffers"] + [grouped(trees[port]["named_leaves"]) for port in trees])
        rows.append(["Clock gates"] + [grouped(trees[port]["gates"]) for port in trees])
        rows.append(["Registers"] + [grouped(trees[port]["registers"]) for port in trees])
        rows.append(["Macro clock pins"] + [grouped(trees[port]["macro_pins"]) for port in trees])
        rows.append(["Levels at which sinks hang"] + ["%d to %d" % trees[port]["depths"] for port in trees])
        lines = table(self.caption("Clock trees of %s in the routed layout" % literal(self.level)),
                      ["Item"] + [literal(port) for port in trees], rows, [40, 16, 16, 16])
        lines.append("")

        rows = []
        for depth, net, driver, loads in clock_trunk(layout, "clk", trunk_levels):
            if driver is None:
                x0, y0, x1, y1 = self.abstract["pins"]["clk"]["shapes"][0][1]
                source, cell, place = "pin " + literal("clk"), "", "(%.2f, %.2f)" % ((x0 + x1) / 2, (y0 + y1) / 2)
            else:
                cell, x, y = components[driver]
                source, cell, place = literal(driver), literal(cell), "(%.2f, %.2f)" % (x / units, y / units)
            loaded = ["%s at (%.2f, %.2f)" % (literal(load), components[load][1] / units,
                                              components[load][2] / units) for load in loads]
            rows.append([str(depth), literal(net), source, cell, place, loaded or ["none"],
                         layout["rules"].get(net, "none")])
        lines += table(self.caption("Trunk of ``clk`` in %s" % literal(self.level)),
                       ["Level", "Net", "Driver", "Cell", "Driver at (um)", "Loads at (um)", "Rule"], rows,
                       [7, 16, 16, 14, 14, 30, 12])
        return lines

    def clock_insertion_part(self, rows):
        report, path = self.report, self.report_path
        arrivals = {}
        for name, value in report.get("figures", {}).items():
            match = re.fullmatch(r"clock_arrival_(\w+?)_(func|shift|bist)_(\w+?)_ns", name)
            if match and isinstance(value, (int, float)):
                arrivals[(match.group(1), match.group(2), match.group(3).split("_")[0])] = value
        groups = defaultdict(list)
        for row in rows:
            key = (row["clock"], row["corner"], row["sinks"], row["macro_pins"], row["early"], row["late"], row["skew"])
            groups[key].append(row["mode"])
        corners = sorted({row["corner"] for row in rows}, key=lambda corner: CORNER_ORDER.get(corner, 9))
        body = []
        for clock in CLOCK_PORTS:
            for corner in corners:
                keys = [key for key in groups if key[0] == clock and key[1] == corner]
                if not keys:
                    raise Unreadable("%s: no row for %s at %s" % (relative(self.args.clock_tree), clock, corner))
                for key in keys:
                    modes = groups[key]
                    arrival = arrivals.get((clock, modes[0], corner))
                    if arrival is None:
                        raise Unreadable("%s: no mean clock arrival of %s in mode %s at %s" % (path, clock, modes[0],
                                                                                             corner))
                    sinks = grouped(key[2]) + (" (%d macro pins)" % key[3] if key[3] else "")
                    modes = sorted(modes, key=MODE_ORDER.index)
                    body.append([literal(clock), corner, ", ".join(modes), sinks, "%.3f to %.3f" % key[4:6],
                                 "%.3f" % key[6], "%.3f" % arrival])
        return table(self.caption("Insertion delay and skew of %s, with the derates of the constraints" %
                                  literal(self.level)),
                     ["Clock", "Corner", "Modes", "Sinks", "Insertion (ns)", "Skew (ns)",
                      "Mean arrival at the registers (ns)"], body, [12, 10, 16, 16, 16, 10, 16])

    def reset_part(self):
        rows = []
        for port in RESET_PORTS:
            tree = reset_tree(self.layout, port)
            levels = max(tree["sinks"])
            counts = [tree["buffers"][depth] for depth in range(1, levels + 1)]
            rows.append([literal(port), str(tree["synchronizer"]), literal(tree["mux"][0]),
                         grouped(sum(tree["sinks"].values())),
                         ", ".join(grouped(count) for count in counts) if counts else "none",
                         str(levels) if min(tree["sinks"]) == levels else "%d to %d" % (min(tree["sinks"]), levels)])
        lines = table(self.caption("Reset trees of %s in the routed layout" % literal(self.level)),
                      ["Reset", "Synchronizer registers", "Test-mode mux", "Reset pins below the mux",
                       "Buffers per level below the mux", "Buffers between mux and pin"], rows,
                      [12, 14, 16, 14, 24, 14])
        lines.append("")
        worst = {}
        for entry in self.report.get("checks", {}).get("slack", {}).get("items", []):
            parts = entry.get("name", "").split("/")
            if len(parts) != 3 or parts[0] not in ("recovery", "removal"):
                continue
            match = re.match(r"(-?\d+(?:\.\d+)?) ns \(at least \S+\), (\S+) to (\S+)$", entry.get("text", ""))
            if not match:
                raise Unreadable("%s: slack item %s not understood" % (self.report_path, entry.get("name")))
            key = (parts[0], parts[1])
            value = float(match.group(1))
            if key not in worst or value < worst[key][0]:
                worst[key] = (value, parts[2], match.group(2), match.group(3))
        if not any(key[0] == "recovery" for key in worst) or not any(key[0] == "removal" for key in worst):
            raise Unreadable("%s: no recovery or no removal slack" % self.report_path)
        rows = [[check, mode, "%+.3f" % value, corner, literal(start), literal(end)]
                for (check, mode), (value, corner, start, end) in sorted(worst.items())]
        lines += table(self.caption("Worst recovery and removal slack of %s by mode, sign-off timing" %
                                    literal(self.level)),
                       ["Check", "Mode", "Slack (ns)", "Corner", "From", "To"], rows, [10, 8, 10, 16, 26, 30])
        return lines

    def tdo_part(self, timing):
        groups = defaultdict(list)
        for (mode, corner), entry in timing.items():
            groups[(corner, entry["budget"], entry["output setup"], entry["output hold"])].append(mode)
        rows = []
        for (corner, budget, setup, hold), modes in sorted(groups.items(), key=lambda group: (
                CORNER_ORDER.get(group[0][0].split("_")[0], 9), group[0])):
            rows.append([corner, ", ".join(sorted(modes, key=lambda mode: MODE_ORDER.index(mode)
                                                  if mode in MODE_ORDER else 9)),
                         "%g" % budget, "%.2f" % setup, "%.2f" % hold])
        return table(self.caption("``tdo`` of %s against ``tck`` in sign-off timing" % literal(self.level)),
                     ["Corner", "Modes", "Budget (ns)", "Valid before the next rising edge (ns)",
                      "Earliest change after the falling edge (ns)"], rows, [18, 18, 12, 22, 22])

    def model_part(self, found):
        if found is None:
            return ["The Liberty models of %s have not been compared with flat timing yet." % literal(self.level)]
        def spread(values):
            return " to ".join("%+.3f" % (value if abs(value) >= 5e-4 else 0.0) for value in values)

        rows = []
        for (corner, point), entry in sorted(found.items(), key=lambda item: (
                CORNER_ORDER.get(item[0][0], 9), POINT_ORDER.index(item[0][1]) if item[0][1] in POINT_ORDER else 9)):
            rows.append([corner, point, grouped(entry["ports"]), spread(entry["setup"]), spread(entry["hold"]),
                         "%d of %d" % entry["outside"], entry["verdict"]])
        return table(self.caption("Liberty models of %s against flat timing (``make views-timing``)" %
                                  literal(self.level)),
                     ["Corner", "Point", "Ports", "Setup, model minus flat (ns)", "Hold, model minus flat (ns)",
                      "Slacks outside", "Verdict"], rows, [10, 10, 8, 20, 20, 12, 10])

    def port_buffer_part(self, rows):
        def port_key(row):
            match = re.fullmatch(r"(\w+)\[(\d+)\]", row["port"])
            return (match.group(1), int(match.group(2))) if match else (row["port"], -1)

        lines = []
        body = []
        for row in sorted(rows, key=port_key):
            load = ("%s fF" % grouped(round(float(row["load_pf"]) * 1000))) if row["load_pf"] not in ("", "0") else ""
            body.append([literal(row["port"]), row["direction"], literal(row["cell"]), row["master"],
                         row["distance_um"], "%.1f" % (float(row["block_capacitance_pf"]) * 1000), load,
                         row["transition_ns"]])
        lines.append(".. csv-table:: %s" % self.caption(
            "Port buffers of %s, from the port check on the routed layout at the slow corner" % literal(self.level)))
        lines.append('   :header: "Port", "Direction", "Cell", "Master", "Distance (um)", "Pin capacitance (fF)", '
                     '"Load", "Transition (ns)"')
        lines.append("   :widths: 18, 8, 22, 14, 10, 12, 8, 10")
        lines.append("")
        for fields in body:
            lines.append("   " + ", ".join('"%s"' % field.replace('"', "'") for field in fields))
        return lines

    def ring_part(self, cases):
        rows = [[sentence_case(case), grouped(offsets), str(busy)] for case, offsets, busy in cases]
        return table(self.caption("Longest ring wait of %s after ``ring_update``, sign-off run's bench "
                                  "(``test=ring_wait``)" % literal(self.level)),
                     ["Case", "Offsets timed", "Longest busy time (``ring_clk`` cycles)"], rows, [50, 16, 20])

    def scan_part(self, count, shift, period):
        chains, scan, on_chains, plain, plain_clocks = scan_chains(self.layout, count)
        passed, failed, simulated = shift
        lengths = {chain["chain"]: chain["length"] for chain in chains}
        if simulated != lengths:
            raise Unreadable("the scan shift simulation's chain lengths %s differ from the routed DEF's %s"
                             % (simulated, lengths))
        rows = []
        for chain in chains:
            clocks = ", ".join(literal(clock) for clock in sorted(chain["clocks"]))
            rows.append([str(chain["chain"]), literal("scan_in[%d]" % chain["chain"]),
                         literal("scan_out[%d]" % chain["chain"]), clocks or "none", grouped(chain["length"]),
                         "yes" if chain["inverted"] else "no"])
        lines = table(self.caption("Scan chains of %s in the routed layout" % literal(self.level)),
                      ["Chain", "Input", "Output", "Clock", "Flip-flops", "Inverted"], rows, [8, 16, 16, 14, 14, 12])
        lines.append("")
        longest = max(chain["length"] for chain in chains)
        text = ("The layout holds %s scan flip-flops, %s of them on the chains. "
                % (grouped(scan), grouped(on_chains)))
        if plain:
            text += ("The other %s flip-flops (clock %s) are not scan flip-flops. "
                     % (grouped(plain), ", ".join(literal(clock) for clock in sorted(plain_clocks))))
        text += ("The scan shift simulation of the routed netlist passed %d of %d chains at these lengths. "
                 "A full load takes %s shift cycles, %.2f us at %g ns." % (
                     passed, passed + failed, grouped(longest), longest * period / 1000, period))
        lines.append(text)
        return lines

    def bist_run_part(self, runs, sequences, tck_mhz):
        period = figure(self.report, self.report_path, "period_clk_ns")
        rows = []
        for what, cycles, groups, all_groups in runs:
            rows.append([sentence_case(what), "%d of %d" % (groups, all_groups), grouped(cycles),
                         "%.1f" % (cycles * period / 1000)])
        lines = table(self.caption("BIST runs of %s, ``cand_ready`` low in the sign-off run's bench (``test=bist,bist_pending``), "
                                   "``clk`` at %g ns" % (literal(self.level), period)),
                      ["Run", "Groups", "Core cycles", "Time (us)"], rows, [40, 12, 16, 16])
        lines.append("")
        whole = max(runs, key=lambda run: run[1])
        run_us = whole[1] * period / 1000
        texts = []
        for name, sequence in sequences:
            if not sequence.waits:
                raise Unreadable("%s: no wait in Run-Test/Idle" % sequence.path)
            wait = max(sequence.waits)
            texts.append("the %s waits %s TCK (%.1f us at %g MHz), %.2f times as long" % (
                name, grouped(wait), wait / tck_mhz, tck_mhz, wait / tck_mhz / run_us))
        lines.append("The longest run, of %s, takes %.1f us. For it %s." % (whole[0], run_us, ", and ".join(texts)))
        return lines

    def sequence_part(self, sequence, title, tck_mhz):
        chained = sequence.blocks > 1
        rows = []
        for step in sequence.steps:
            label = sentence_case(step["label"] or "(no comment)")
            actions = [action for _, action in step["actions"]] or ["none"]
            row = [label]
            if chained:
                row.append(block_list(step["blocks"]) if step["blocks"] else "every block")
            rows.append(row + [actions, grouped(step["cycles"]), "%.1f" % (step["cycles"] / tck_mhz)])
        total = sequence.total()
        rows.append(["Whole sequence"] + ([""] if chained else []) + ["", grouped(total), "%.1f" % (total / tck_mhz)])
        headers = ["Step"] + (["Block"] if chained else []) + ["Actions", "TCK cycles", "Time (us)"]
        widths = [30] + ([10] if chained else []) + [40, 10, 10]
        caption = "%s, %s, at TCK = %g MHz" % (title, literal(relative(sequence.path)), tck_mhz)
        lines = []
        if chained:
            offset_rows = []
            for block in sorted(sequence.offsets_by_block):
                for entry in sequence.offsets_by_block[block]:
                    offset_rows.append([str(block)] + list(entry))
            lines += table(self.caption("Header and trailer for each addressed block of %s, as length, TDI and TDO" %
                                        literal(relative(sequence.path))),
                           ["Block"] + [literal(name) for name in OFFSETS], offset_rows, [12, 22, 22, 22, 22])
            lines.append("")
        lines += table(self.caption(caption), headers, rows, widths)
        lines.append("")
        lines.append("The sequence holds %d statements, %d of them with a compare, and addresses %s." % (
            sequence.statements, sequence.compares, "a chain of %d blocks" % sequence.blocks if chained
            else "one block"))
        return lines

    def copy_part(self, sequence, copy):
        if copy is None:
            return ["The hand-off views of %s are not built, so they carry no copy of %s yet." % (
                literal(self.level), literal(relative(sequence.path)))]
        if copy:
            return ["The hand-off views of %s carry %s as %s." % (literal(self.level), literal(relative(sequence.path)),
                                                                 literal(copy))]
        return ["The copy of %s in the hand-off views of %s differs from it, so the views predate it." % (
            literal(relative(sequence.path)), literal(self.level))]

    def replay_part(self, results, sequences):
        rows = []
        notes = []
        for name, design, case, found in results:
            statuses = ", ".join("%s in %d" % (status, copy) for copy, status in sorted(found["statuses"].items()))
            rows.append([sentence_case(name), design, case, "%d, %d, %d" % (found["statements"], found["compares"], found["errors"]),
                         grouped(found["played"]), statuses if found["copies"] > 1 else statuses.split(" in ")[0],
                         found["passed"]])
            sequence = sequences[name]
            if (found["statements"], found["compares"]) != (sequence.statements, sequence.compares):
                notes.append(name)
        lines = table(self.caption("BIST replays of %s in the netlist simulations of the routed netlist and the RTL" %
                                   literal(self.level)),
                      ["Sequence", "Design", "Case", "Statements, compares, errors", "TCK played",
                       "MBIST_STATUS by block", "Replay"], rows, [14, 12, 16, 14, 10, 22, 10])
        lines.append("")
        if notes:
            lines.append("The replays of the %s ran a sequence of another length than the one above, so they "
                         "predate it." % " and the ".join(notes))
        else:
            lines.append("Each replay ran the sequence above, with as many statements and compares.")
        return lines


REPLAYS = [("svf_replay", "one block", "routed netlist"), ("svf_chain", "chain of three", "routed netlist"),
           ("svf_chain_rtl", "chain of three", "RTL")]


def replays(netsim, netlist_digest):
    results = []
    for folder, name, design in REPLAYS:
        for stuck in (False, True):
            path = os.path.join(netsim, folder, "stuck") if stuck else os.path.join(netsim, folder)
            found = replay(path, netlist_digest)
            if stuck:
                injected = [match for _, line in open_lines(os.path.join(path, "sim.log"))
                            for match in re.findall(r"stuck sram: bit \d+ of (\S+) stuck at [01]", line)]
                if len(injected) != 1:
                    raise Unreadable("%s/sim.log: %d stuck cells named, one expected" % (path, len(injected)))
                copy = re.search(r"g_copy\[(\d+)\]", injected[0])
                case = "macro stuck in block %s" % (copy.group(1) if copy else "0")
                outcome = "fails, as it must" if not found["passed"] else "PASSES, as it must not"
            else:
                case = "every macro sound"
                outcome = "passes" if found["passed"] else "FAILS"
            found["passed"] = outcome
            results.append((name, design, case, found))
    return results


def same_file(first, second):
    if not os.path.isfile(second):
        return None
    with open(first, "rb") as one, open(second, "rb") as other:
        return os.path.basename(second) if one.read() == other.read() else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, help="the level, which is also the hand-off cell's name")
    parser.add_argument("--run", required=True, help="the name of the run that built the level")
    parser.add_argument("--commit", required=True, help="the commit that the run built")
    parser.add_argument("--build", help="the level's build folder, build/LEVEL by default")
    parser.add_argument("--def", dest="def_file", help="the routed DEF")
    parser.add_argument("--lef", help="the LEF abstract; the routed DEF stands in where it is missing")
    parser.add_argument("--views")
    parser.add_argument("--signoff")
    parser.add_argument("--clock-tree")
    parser.add_argument("--supply-em")
    parser.add_argument("--netsim")
    parser.add_argument("--netlist")
    parser.add_argument("--port-buffers")
    parser.add_argument("--svf", default=os.path.join(ROOT, "tests/cases/mbist.svf"))
    parser.add_argument("--chain-svf", default=os.path.join(ROOT, "tests/cases/mbist_chain3.svf"))
    parser.add_argument("--shift-sdc", default=os.path.join(ROOT, "constraints/spc_shift.sdc"))
    parser.add_argument("--out")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--trunk-levels", type=int, default=2)
    parser.add_argument("--tck-mhz", type=float, default=10.0)
    args = parser.parse_args()

    build = args.build or os.path.join(ROOT, "build", args.level)
    defaults = {
        "def_file": "flow/results/ihp-sg13g2/spc/eco1/6_final.def", "lef": "views/%s.lef" % args.level,
        "views": "views", "signoff": "signoff_full", "clock_tree": "owncheck/clock_tree/clock_tree.tsv",
        "supply_em": "owncheck/supply_em.tsv", "netsim": "owncheck/netsim", "netlist": "owncheck/final_netlist/spc.v",
        "port_buffers": "owncheck/port_buffers.tsv",
    }
    for name, path in defaults.items():
        if getattr(args, name) is None:
            setattr(args, name, os.path.join(build, path))
    args.out = args.out or os.path.join(ROOT, "doc", "integration_tables_%s.rst" % args.level)

    try:
        if not re.fullmatch(r"[A-Za-z0-9][\w.+-]*", args.run):
            raise Unreadable("run name %r is empty or not one word" % args.run)
        if not re.fullmatch(r"[0-9a-f]{7,40}", args.commit):
            raise Unreadable("commit %r is not an abbreviated hash" % args.commit)

        layout = read_def(need(args.def_file))
        lef_used = os.path.isfile(args.lef)
        if lef_used:
            abstract = read_lef(args.lef)
            if abstract["macro"] != args.level:
                raise Unreadable("%s names the macro %s, where level %s hands off the cell %s"
                                 % (args.lef, abstract["macro"], args.level, args.level))
            if set(abstract["pins"]) != set(layout["pins"]):
                raise Unreadable("the pins of %s and %s differ: %s" % (relative(args.lef), relative(args.def_file),
                                 ", ".join(sorted(set(abstract["pins"]) ^ set(layout["pins"]))[:8])))
            if tuple(value / layout["units"] for value in layout["die"]) != abstract["size"]:
                raise Unreadable("the outline of %s differs from the routed DEF's" % relative(args.lef))
        else:
            abstract = def_abstract(layout)

        report_path = os.path.join(args.signoff, "report.json")
        report = read_json(report_path)
        commit_check(report, report_path, args.commit, args.def_file)
        views = view_names(args.views, args.level) if os.path.isdir(args.views) else {}

        drops = {rail: read_drop(report, report_path, rail) for rail in RAILS}
        em = read_em_table(args.supply_em)
        handoff = handoff_check(args.views, args.level, digest(args.def_file, 64), drops, em)
        clock_rows = read_clock_table(args.clock_tree)
        ring_path, cases = ring_wait(args.signoff)
        bist_path, runs = bist_runs(args.signoff)
        single = Sequence(need(args.svf)).read()
        chain = Sequence(need(args.chain_svf)).read()
        if single.blocks != 1 or chain.blocks < 2:
            raise Unreadable("%s addresses %d blocks and %s %d, where one and a chain are expected"
                             % (args.svf, single.blocks, args.chain_svf, chain.blocks))
        results = replays(args.netsim, digest(need(args.netlist), 64))
        shift = scan_shift(os.path.join(args.netsim, "scan_shift"))
        period = shift_period(args.shift_sdc)
        timing = tdo_timing(args.signoff)
        models = model_timing(args.views)
        ports = read_port_table(args.port_buffers)

        tables = Tables(args, abstract, lef_used, layout, report)
        copies = {name: same_file(path, os.path.join(args.views, args.level + suffix)) if views else None
                  for name, path, suffix in (("single", args.svf, "_mbist.svf"),
                                             ("chain", args.chain_svf, "_mbist_chain3.svf"))}
        parts = [
            ("outline", tables.outline_part(views)),
            ("pins", tables.pins_part()),
            ("supply taps", tables.supply_taps_part()),
            ("supply figures", tables.supply_figures_part(drops, em, handoff)),
            ("layers", tables.layers_part()),
            ("clock trees", tables.clock_trees_part(args.trunk_levels)),
            ("clock insertion", tables.clock_insertion_part(clock_rows)),
            ("reset", tables.reset_part()),
            ("port buffers", tables.port_buffer_part(ports)),
            ("tdo", tables.tdo_part(timing)),
            ("liberty", tables.model_part(models)),
            ("ring wait", tables.ring_part(cases)),
            ("scan chains", tables.scan_part(args.chains, shift, period)),
            ("bist runs", tables.bist_run_part(runs, [("single-block sequence", single),
                                                      ("chained sequence", chain)], args.tck_mhz)),
            ("bist sequence", tables.sequence_part(single, "BIST sequence of one block", args.tck_mhz)),
            ("bist sequence copy", tables.copy_part(single, copies["single"])),
            ("bist chain", tables.sequence_part(chain, "BIST sequence through the chain", args.tck_mhz)),
            ("bist chain copy", tables.copy_part(chain, copies["chain"])),
            ("bist replays", tables.replay_part(results, {"one block": single, "chain of three": chain})),
        ]
        inputs = [path for path in (args.lef if lef_used else None, args.def_file, report_path, args.clock_tree,
                                    args.supply_em, args.port_buffers, ring_path, bist_path, args.svf, args.chain_svf)
                  if path]
        hashes = ["%s %s" % (relative(path), digest(path)) for path in inputs]
    except Unreadable as error:
        print("integration tables: %s" % error, file=sys.stderr)
        return 1

    lines = [".. Generated by scripts/integration_tables.py for the level %s from %s, run %s, commit %s."
             % (args.level, relative(build), args.run, args.commit),
             "   Not edited by hand. Inputs with the first digits of their sha256:"]
    lines += ["   %s" % text for text in hashes] + [""]
    for name, part in parts:
        lines += [".. begin %s" % name, ""] + part + ["", ".. end %s" % name, ""]
    temporary = args.out + ".tmp"
    with open(temporary, "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")
    os.replace(temporary, args.out)
    print("integration tables: %s written for %s (%s), pins from %s, %s" % (
        relative(args.out), args.level, tables.stamp, "the LEF abstract" if lef_used else "the routed DEF",
        ", ".join("%s %d lines" % (name, len(part)) for name, part in parts)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
