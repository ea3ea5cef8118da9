#!/usr/bin/env python3
import argparse
import re
import sys


# output pins of each cell, with their functions
def read_liberty(paths):
    outputs = {}
    cell = None
    pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                line = line.strip()
                match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    outputs.setdefault(cell, {})
                    pin = None
                    continue
                match = re.match(r'(?:pin|bus)\s*\(\s*"?([\w$\[\]]+)"?\s*\)', line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r'direction\s*:\s*"?(\w+)"?', line)
                if match and cell and pin and match.group(1) == "output":
                    outputs[cell].setdefault(pin, None)
                    continue
                match = re.match(r'function\s*:\s*"([^"]*)"', line)
                if match and cell and pin and pin in outputs[cell]:
                    outputs[cell][pin] = re.sub(r"[\s()]", "", match.group(1))
    return outputs


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)

    # escaped names end at white space and may hold any other character
    escaped = {}

    def hide(match):
        key = "\x00%d\x00" % len(escaped)
        escaped[key] = match.group(0)[1:]
        return key + " "

    text = re.sub(r"\\\S+", hide, text)

    def show(name):
        name = name.strip()
        return escaped.get(name, name)

    instances = {}
    assigns = []
    inputs = set()
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word == "endmodule":
            statement = statement[len(word):].strip()
            if not statement:
                continue
            word = statement.split(None, 1)[0]
        if word in ("module", "output", "wire", "inout", "supply0", "supply1"):
            continue
        if word == "input":
            body = statement[len(word):]
            width = re.match(r"\s*\[(\d+):(\d+)\]", body)
            names = [show(name) for name in re.sub(r"\[\d+:\d+\]", "", body).split(",")]
            for name in names:
                if width:
                    high, low = int(width.group(1)), int(width.group(2))
                    for index in range(min(high, low), max(high, low) + 1):
                        inputs.add("%s[%d]" % (name, index))
                else:
                    inputs.add(name)
            continue
        if word == "assign":
            left, right = statement[len(word):].split("=", 1)
            assigns.append((show(left), show(right)))
            continue
        match = re.match(r"(\S+)\s+(\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            raise ValueError("cannot read statement: %s" % statement[:120])
        cell, name, body = match.groups()
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
            net = net.strip()
            if net and not net.startswith("{"):
                connections[pin] = show(net)
        instances[show(name)] = (cell, connections)
    return instances, assigns, inputs


def trace(instances, assigns, inputs, outputs, chains):
    drivers = {}
    for name, (cell, connections) in instances.items():
        for pin, net in connections.items():
            if pin in outputs.get(cell, {}):
                drivers.setdefault(net, []).append((name, pin))
    for left, right in assigns:
        drivers.setdefault(left, []).append((None, right))

    scan_registers = {name for name, (cell, connections) in instances.items()
                      if "SCD" in connections or cell.startswith("sg13g2_sdf")}

    results = []
    problems = []
    seen = set()
    for chain in range(chains):
        net = "scan_out[%d]" % chain
        start = "scan_in[%d]" % chain
        registers = []
        inverted = 0
        visited = set()
        problem = None
        while net != start:
            if net in inputs:
                problem = "reaches input %s" % net
                break
            found = drivers.get(net, [])
            if len(found) != 1:
                problem = "net %s has %d drivers" % (net, len(found))
                break
            name, pin = found[0]
            if name is None:
                net = pin
                continue
            if name in visited:
                problem = "loops at %s" % name
                break
            visited.add(name)
            cell, connections = instances[name]
            function = outputs[cell].get(pin)
            if name in scan_registers and pin == "Q":
                registers.append(name)
                net = connections.get("SCD", "")
            elif function == "A":
                net = connections.get("A", "")
            elif function == "!A":
                inverted ^= 1
                net = connections.get("A", "")
            else:
                problem = "passes through %s (%s, pin %s)" % (name, cell, pin)
                break
        registers.reverse()
        twice = seen.intersection(registers)
        if problem is None and twice:
            problem = "shares %d registers with an earlier chain" % len(twice)
        seen.update(registers)
        results.append((chain, len(registers), inverted, registers, problem))
        if problem:
            problems.append("chain %d %s" % (chain, problem))

    unchained = scan_registers - seen
    if unchained:
        problems.append("%d scan registers on no chain, such as %s" % (len(unchained), sorted(unchained)[0]))
    return results, problems, len(scan_registers)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--out", required=True, help="one line a chain: index, length, inversion")
    args = parser.parse_args()

    outputs = read_liberty(args.liberty)
    instances, assigns, inputs = read_netlist(args.netlist)
    for name, (cell, _) in instances.items():
        if cell not in outputs:
            print("scan chains: cell %s of %s is in no Liberty file" % (cell, name), file=sys.stderr)
            return 1

    results, problems, total = trace(instances, assigns, inputs, outputs, args.chains)
    with open(args.out, "w") as handle:
        for chain, length, inverted, registers, problem in results:
            handle.write("%d %d %d\n" % (chain, length, inverted))
            ends = "%s to %s" % (registers[0], registers[-1]) if registers else "no register"
            print("scan chain %d: %d registers%s, %s" % (chain, length, ", inverted" if inverted else "", ends))
    print("scan chains: %d scan registers, %d on chains" % (total, sum(r[1] for r in results if not r[4])))
    for problem in problems:
        print("scan chains: %s" % problem, file=sys.stderr)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
