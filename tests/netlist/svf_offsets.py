#!/usr/bin/env python3
import argparse
import re
import sys

IR_WIDTH = 4
OFFSET = re.compile(r"^(\s*)(HIR|TIR|HDR|TDR)\s+(\d+)\s*(.*?);(.*)$", re.IGNORECASE | re.DOTALL)


class Unusable(Exception):
    pass


def field_values(text, where):
    words = re.sub(r"\(\s*([0-9A-Fa-f\s]*?)\s*\)", lambda match: " (%s) " % "".join(match.group(1).split()),
                   text).split()
    if len(words) % 2:
        raise Unusable("%s: cannot read the fields '%s'" % (where, text))
    fields = {}
    for key, value in zip(words[::2], words[1::2]):
        key = key.upper()
        if key not in ("TDI", "TDO", "MASK", "SMASK") or not re.fullmatch(r"\([0-9A-Fa-f]+\)", value):
            raise Unusable("%s: cannot read the field %s %s" % (where, key, value))
        fields[key] = int(value[1:-1], 16)
    return fields


def hex_field(value, length):
    return "(%0*X)" % ((length + 3) // 4, value)


# only offsets of blocks in BYPASS can be resized: each block's instruction register is
# written 1111 and captures 0001, and its bypass bit captures 0
def blocks_of(kind, length, fields, where):
    width = IR_WIDTH if kind in ("HIR", "TIR") else 1
    if length % width:
        raise Unusable("%s: %s %d is not a whole number of blocks" % (where, kind, length))
    blocks = length // width
    if blocks == 0:
        return 0, 0
    ones = (1 << length) - 1
    if set(fields) - {"SMASK"} != {"TDI", "TDO", "MASK"} or fields["MASK"] != ones:
        raise Unusable("%s: %s %d needs TDI, TDO and a full MASK" % (where, kind, length))
    if width == IR_WIDTH:
        if fields["TDI"] != ones or fields["TDO"] != int("1" * blocks, 16):
            raise Unusable("%s: %s %d does not hold BYPASS in every block" % (where, kind, length))
        return blocks, 1
    if fields["TDO"] != 0 or fields["TDI"] not in (0, ones):
        raise Unusable("%s: %s %d is not a row of bypass bits" % (where, kind, length))
    return blocks, fields["TDI"] & 1


def resized(kind, blocks, fill):
    if blocks == 0:
        return "%s 0;" % kind
    if kind in ("HIR", "TIR"):
        length = IR_WIDTH * blocks
        tdi, tdo = (1 << length) - 1, int("1" * blocks, 16)
    else:
        length = blocks
        tdi, tdo = ((1 << length) - 1) * fill, 0
    return "%s %d TDI %s TDO %s MASK %s;" % (kind, length, hex_field(tdi, length), hex_field(tdo, length),
                                           hex_field((1 << length) - 1, length))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("change", choices=["short", "long"])
    parser.add_argument("source")
    parser.add_argument("out")
    parser.add_argument("--line", type=int, help="resize only the offset statement on this line")
    args = parser.parse_args()
    step = -1 if args.change == "short" else 1

    try:
        with open(args.source) as handle:
            lines = handle.readlines()
    except OSError as error:
        print("svf offsets: cannot read %s: %s" % (args.source, error.strerror), file=sys.stderr)
        return 1

    changed = []
    try:
        for index, line in enumerate(lines):
            code = re.split(r"!|//", line, maxsplit=1)[0]
            if not re.match(r"\s*(HIR|TIR|HDR|TDR)\b", code, re.IGNORECASE):
                continue
            where = "%s:%d" % (args.source, index + 1)

            # one offset statement to a line keeps the rewrite simple
            match = OFFSET.match(line)
            if not match or not re.match(r"\s*(!|//|$)", match.group(5)):
                raise Unusable("%s: an offset statement must stand alone on its line" % where)
            indent, kind, length, rest, tail = match.groups()
            kind = kind.upper()
            blocks, fill = blocks_of(kind, int(length), field_values(rest, where), where)
            if args.line is not None and index + 1 != args.line:
                continue
            if blocks + step < 0:
                if args.line is not None:
                    raise Unusable("%s: %s 0 cannot be one register short" % (where, kind))
                continue
            lines[index] = indent + resized(kind, blocks + step, fill) + tail
            changed.append(index + 1)
    except Unusable as error:
        print("svf offsets: %s" % error, file=sys.stderr)
        return 1

    if not changed:
        print("svf offsets: no offset statement of %s to change" % args.source, file=sys.stderr)
        return 1

    # the note goes last, so that the replay's line numbers are those of the source
    if lines and not lines[-1].endswith("\n"):
        lines[-1] += "\n"
    lines.append("! written by tests/netlist/svf_offsets.py from %s, offsets one register %s on line%s %s\n"
                 % (args.source, args.change, "s" if len(changed) > 1 else "", ", ".join(map(str, changed))))
    with open(args.out, "w") as handle:
        handle.writelines(lines)
    print("svf offsets: %d offset statement%s one register %s, %s"
          % (len(changed), "s" if len(changed) > 1 else "", args.change, args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
