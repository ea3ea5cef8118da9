#!/usr/bin/env python3

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

HEADER_LINES = 200


class Wrong(Exception):
    pass


# the design line of a DEF or SPEF header, which must stand there exactly once
def rename_header(source, out, pattern, line_for, cell):
    with open(source) as reader:
        head = [reader.readline() for _ in range(HEADER_LINES)]
        found = [number for number, line in enumerate(head) if re.match(pattern, line)]
        if len(found) != 1:
            raise Wrong(f"{source}: {len(found)} design lines in its first {HEADER_LINES} lines, one expected")
        old = re.match(pattern, head[found[0]]).group(1)
        head[found[0]] = line_for(cell)
        with open(out, "w") as writer:
            writer.writelines(head)
            shutil.copyfileobj(reader, writer, 1 << 24)
    return old


def rename_def(source, out, cell):
    old = rename_header(source, out, r"^DESIGN (\S+) ;$", lambda name: f"DESIGN {name} ;\n", cell)
    print(f"def: design {old} written as {cell} in {out}")


def rename_spef(source, out, cell):
    old = rename_header(source, out, r'^\*DESIGN "([^"]+)"$', lambda name: f'*DESIGN "{name}"\n', cell)
    print(f"spef: design {old} written as {cell} in {out}")


# The top cell is renamed in place and the layout written again, which is then read back and
# compared shape by shape with the source, because the writer orders cells its own way.
def rename_gds(source, out, cell):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(source))
    tops = [top.name for top in layout.top_cells()]
    if len(tops) != 1:
        raise Wrong(f"{source}: top cells {tops}, one expected")
    if tops[0] == cell:
        shutil.copyfile(source, out)
        print(f"gds: top cell {cell} already, copied as it is to {out}")
        return
    if layout.has_cell(cell):
        raise Wrong(f"{source}: already holds a cell {cell} below {tops[0]}")
    layout.top_cell().name = cell
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_libname = layout.meta_info_value("libname") or "LIB"
    # no dates, so that the file depends on its source alone
    options.gds2_write_timestamps = False
    layout.write(str(out), options)

    before = db.Layout()
    before.read(str(source))
    after = db.Layout()
    after.read(str(out))
    if [top.name for top in after.top_cells()] != [cell] or after.cells() != before.cells():
        raise Wrong(f"{out}: read back with top cells {[top.name for top in after.top_cells()]} and "
                    f"{after.cells()} cells, {before.cells()} in {source}")
    after.top_cell().name = tops[0]
    if not db.LayoutDiff().compare(before, after, db.LayoutDiff.Silent):
        raise Wrong(f"{out}: differs from {source} in more than the top cell's name")
    print(f"gds: top cell {tops[0]} written as {cell} in {out}, {after.cells()} cells, the same shapes as the source")


# names as read back from each view
def gds_names(path):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    return [top.name for top in layout.top_cells()], {item.name for item in layout.each_cell()}


def lef_names(path):
    text = path.read_text()
    macros = re.findall(r"^MACRO\s+(\S+)", text, re.M)
    foreign = re.findall(r"^\s*FOREIGN\s+(\S+)", text, re.M)
    ends = [name for name in re.findall(r"^END\s+(\S+)", text, re.M) if name not in ("UNITS", "LIBRARY")]
    return macros, foreign, ends


def liberty_names(path):
    text = path.read_text()
    libraries = re.findall(r'^library\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.M)
    cells = re.findall(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.M)
    return libraries, cells


def netlist_names(path):
    text = path.read_text()
    modules = re.findall(r"^\s*module\s+\\?([^\s(;]+)", text, re.M)
    used = {name for name in modules if re.search(r"^\s*\\?" + re.escape(name) + r"\s+\S+\s*\(", text, re.M)}
    return [name for name in modules if name not in used], modules


def spef_names(path):
    names = []
    with open(path) as handle:
        for _, line in zip(range(HEADER_LINES), handle):
            if line.startswith("*NAME_MAP") or line.startswith("*D_NET"):
                break
            match = re.match(r'^\*DESIGN\s+"([^"]*)"', line)
            if match:
                names.append(match.group(1))
    return names


def sdc_names(path):
    return re.findall(r"^\s*current_design\s+(\S+)", path.read_text(), re.M)


def report_names(path, title):
    return re.findall(r"^" + title + r" of (\S+),", path.read_text(), re.M)


def check(views, cell, others, corners, modes):
    failures = []
    lines = []

    def judge(view, path, what, names, single=True):
        if not path.is_file():
            failures.append(f"{view}: {path.name} is missing")
            return
        if not names:
            failures.append(f"{view}: no {what} read from {path.name}")
            return
        wrong = [name for name in names if name != cell]
        if wrong or (single and len(names) != 1):
            failures.append(f"{view}: {what} {', '.join(names)} in {path.name}, {cell} due")
            return
        lines.append(f"{view}: {what} {cell} in {path.name}")

    gds = views / f"{cell}.gds"
    if gds.is_file():
        tops, cells = gds_names(gds)
        judge("gds", gds, "top cell", tops)
        for other in others:
            if other in cells:
                failures.append(f"gds: {gds.name} holds a cell {other}")
    else:
        judge("gds", gds, "top cell", [])

    lef = views / f"{cell}.lef"
    macros, foreign, ends = lef_names(lef) if lef.is_file() else ([], [], [])
    judge("lef", lef, "macro", macros)
    if lef.is_file():
        judge("lef", lef, "foreign cell", foreign)
    if macros and ends != macros:
        failures.append(f"lef: macro {', '.join(macros)} ends as {', '.join(ends) or 'nothing'} in {lef.name}")

    netlist = views / f"{cell}.v"
    tops, modules = netlist_names(netlist) if netlist.is_file() else ([], [])
    judge("netlist", netlist, "top module", tops)
    for other in others:
        if other in modules:
            failures.append(f"netlist: {netlist.name} holds a module {other}")

    for corner in corners:
        liberty = views / f"{cell}_{corner}.lib"
        libraries, cells = liberty_names(liberty) if liberty.is_file() else ([], [])
        judge(f"liberty {corner}", liberty, "cell", cells)
        if libraries != [f"{cell}_{corner}"] and liberty.is_file():
            failures.append(f"liberty {corner}: library {', '.join(libraries) or 'none'} in {liberty.name}, "
                            f"{cell}_{corner} due")
        elif liberty.is_file():
            lines.append(f"liberty {corner}: library {cell}_{corner} in {liberty.name}")

        spef = views / f"{cell}_{corner}.spef"
        judge(f"spef {corner}", spef, "design", spef_names(spef) if spef.is_file() else [])

    for mode in modes:
        sdc = views / f"{cell}_{mode}.sdc"
        judge(f"sdc {mode}", sdc, "current design", sdc_names(sdc) if sdc.is_file() else [], single=False)

    for view, title in (("ir", "Static IR drop"), ("em", "Supply EM")):
        report = views / f"{cell}_{view}.rpt"
        judge(f"{view} report", report, "cell", report_names(report, title) if report.is_file() else [])

    for name in ("mbist", "mbist_chain3"):
        if not (views / f"{cell}_{name}.svf").is_file():
            failures.append(f"svf: {cell}_{name}.svf is missing")

    # a file left from the other level's views, such as spc.lef among spc8's
    for path in sorted(views.iterdir()):
        for other in others:
            if path.is_file() and re.match(re.escape(other) + r"[._]", path.name):
                failures.append(f"files: {path.name} is named after {other}")

    for line in lines:
        print(line)
    for failure in failures:
        print(f"FAIL names {failure}")
    if failures:
        print(f"names: {len(failures)} faults in the views of {cell}")
        return 1
    read = len({line.split(":")[0] for line in lines})
    print(f"names: {len(lines)} names read back from {read} views, each {cell}, none {' or '.join(others) or 'another'}")
    return 0


def replace_once(path, out, old, new):
    text = path.read_text()
    if text.count(old) != 1:
        raise Wrong(f"{path}: '{old.strip()}' found {text.count(old)} times, once expected")
    out.write_text(text.replace(old, new))


# Copies of the views with the other level's name in the GDS, the abstract, the netlist, the slow
# model and the slow SPEF, and a stray file named after it, beside links to the rest. The check
# must fail on each of them with its own message.
def bad(views, cell, others, corners, modes, out):
    if not others:
        raise Wrong("no other cell name to break the views with")
    other = others[0]
    corner = corners[0]
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for path in views.iterdir():
        if path.is_file():
            (out / path.name).symlink_to(path.resolve())

    def broken(name):
        (out / name).unlink()
        return out / name

    rename_gds(views / f"{cell}.gds", broken(f"{cell}.gds"), other)
    rename_spef(views / f"{cell}_{corner}.spef", broken(f"{cell}_{corner}.spef"), other)
    lef = views / f"{cell}.lef"
    text = lef.read_text()
    for keyword in ("MACRO", "FOREIGN", "END"):
        pattern = rf"^(\s*{keyword}) {re.escape(cell)}\b"
        if len(re.findall(pattern, text, re.M)) != 1:
            raise Wrong(f"{lef}: no single {keyword} {cell}")
        text = re.sub(pattern, rf"\1 {other}", text, flags=re.M)
    broken(lef.name).write_text(text)
    replace_once(views / f"{cell}.v", broken(f"{cell}.v"), f"module {cell} (", f"module {other} (")
    replace_once(views / f"{cell}_{corner}.lib", broken(f"{cell}_{corner}.lib"), f'cell("{cell}")', f'cell("{other}")')
    shutil.copyfile(lef, out / f"{other}.lef")

    expected = [
        f"FAIL names gds: top cell {other} in {cell}.gds, {cell} due",
        f"FAIL names gds: {cell}.gds holds a cell {other}",
        f"FAIL names lef: macro {other} in {cell}.lef, {cell} due",
        f"FAIL names lef: foreign cell {other} in {cell}.lef, {cell} due",
        f"FAIL names netlist: top module {other} in {cell}.v, {cell} due",
        f"FAIL names netlist: {cell}.v holds a module {other}",
        f"FAIL names liberty {corner}: cell {other} in {cell}_{corner}.lib, {cell} due",
        f"FAIL names spef {corner}: design {other} in {cell}_{corner}.spef, {cell} due",
        f"FAIL names files: {other}.lef is named after {other}",
    ]
    print(f"broken copies in {out}, read back:")
    result = subprocess.run([sys.executable, __file__, "check", "--views", str(out), "--cell", cell,
                             "--others", " ".join(others), "--corners", " ".join(corners), "--modes", " ".join(modes)],
                            capture_output=True, text=True)
    text = result.stdout + result.stderr
    (out / "check.log").write_text(text)
    print(text, end="")
    lines = text.splitlines()
    missing = [line for line in expected if line not in lines]
    failures = [line for line in lines if line.startswith("FAIL")]
    if result.returncode == 0 or missing or len(failures) != len(expected):
        verdict = (f"WRONG  names check on broken views: exit {result.returncode}, {len(failures)} failures, "
                   f"{len(expected)} expected, missing {missing}")
    else:
        verdict = f"failed as it must  names check on broken views: {len(failures)} of {len(expected)} faults found"
    (out / "summary.txt").write_text(verdict + "\n")
    print(verdict)
    return 0 if verdict.startswith("failed") else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for kind in ("def", "spef", "gds"):
        rename = commands.add_parser(kind, help=f"write a {kind.upper()} with its design or top cell renamed")
        rename.add_argument("--source", required=True, type=Path)
        rename.add_argument("--cell", required=True)
        rename.add_argument("--out", required=True, type=Path)
    for kind, text in (("check", "read every view back and compare the names in it"),
                       ("bad", "run the check on broken copies of the views, which it must fail")):
        read_back = commands.add_parser(kind, help=text)
        read_back.add_argument("--views", required=True, type=Path)
        read_back.add_argument("--cell", required=True)
        read_back.add_argument("--others", default="", help="cell names of the other levels")
        read_back.add_argument("--corners", required=True)
        read_back.add_argument("--modes", required=True)
        if kind == "bad":
            read_back.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    try:
        if args.command in ("check", "bad"):
            if not args.views.is_dir():
                raise Wrong(f"{args.views} is not a folder")
            names = (args.views, args.cell, args.others.split(), args.corners.split(), args.modes.split())
            return check(*names) if args.command == "check" else bad(*names, args.out)
        if args.source.resolve() == args.out.resolve():
            raise Wrong(f"{args.out} would overwrite its source")
        {"def": rename_def, "spef": rename_spef, "gds": rename_gds}[args.command](args.source, args.out, args.cell)
    except (Wrong, OSError, RuntimeError, UnicodeDecodeError) as error:
        print(f"FAIL names: {error}")
        if args.command in ("def", "spef", "gds") and args.out.resolve() != args.source.resolve():
            args.out.unlink(missing_ok=True)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
