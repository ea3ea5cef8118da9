# The kit's extra DRC rules, run flat over the whole die, take hours in the latch-up deck, because
# the abutted tie strips of each row merge into polygons as long as the core is wide. Here the
# deck runs on vertical windows, each a strip of the die plus a margin wider than the rules'
# longest reach, and each window keeps the markers whose centre lies in its own strip. Markers
# inside a memory macro are counted apart, as the kit's macros are black boxes to sign-off.
import argparse
import concurrent.futures
import os
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def fail(text):
    print(f"FAIL drc extra windows: {text}")
    sys.exit(1)


def run_window(deck, gds, top, window, folder, timeout):
    report = os.path.join(folder, "extra.lyrdb")
    log = os.path.join(folder, "extra.log")
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"log={log}", "-rd", "run_mode=flat",
               "-rd", "threads=1", "-rd", "no_recommended=false"]
    start = time.time()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                timeout=timeout, text=True)
    except subprocess.TimeoutExpired:
        return window, None, f"not finished after {timeout} s"
    with open(os.path.join(folder, "klayout.out"), "w") as out:
        out.write(result.stdout)
    if result.returncode != 0:
        return window, None, f"klayout exit {result.returncode}"

    # klayout can stop on a deck error and still exit 0
    if "ERROR" in result.stdout or "maximum ruleSet completed" not in result.stdout:
        return window, None, "the deck did not run to its end"
    if not os.path.isfile(report):
        return window, None, "no report written"
    return window, report, f"{time.time() - start:.0f} s"


SHAPES = {"polygon": db.DPolygon, "box": db.DBox, "edge-pair": db.DEdgePair, "edge": db.DEdge, "path": db.DPath}


def markers(report):
    """(rule, box) of every marker, in um."""
    found = []
    items = ElementTree.parse(report).getroot().find("items")
    if items is None:
        raise ValueError(f"{report} has no items section")
    for item in items.findall("item"):
        rule = item.findtext("category", "").strip("'")
        value = item.findtext("values/value", "")
        kind, _, text = value.partition(":")
        if kind not in SHAPES:
            raise ValueError(f"{report}: marker of {rule} with no readable shape: {value!r}")
        found.append((rule, SHAPES[kind].from_s(text.strip()).bbox()))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="spc")
    parser.add_argument("--deck", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--windows", type=int, default=10)
    parser.add_argument("--margin", type=float, default=50.0)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=5400)
    parser.add_argument("--macro", default="RM_IHPSG13_2P_")
    args = parser.parse_args()

    for path in (args.gds, args.deck):
        if not os.path.isfile(path):
            fail(f"cannot read {path}")

    # the deck writes its report beside the input unless the path is absolute
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        fail(f"{args.gds} has no cell {args.top}")
    die = top.dbbox()
    macros = [instance.dbbox() for instance in top.each_inst() if instance.cell.name.startswith(args.macro)]
    print(f"die {die.width():.1f} x {die.height():.1f} um, {len(macros)} macros, "
          f"{args.windows} windows with {args.margin} um margins")

    # windows: strips of equal width, each written with its margins
    step = die.width() / args.windows
    windows = []
    for index in range(args.windows):
        left = die.left + index * step
        right = die.right if index == args.windows - 1 else left + step
        strip = db.DBox(left, die.bottom, right, die.top)
        frame = db.DBox(max(die.left, left - args.margin), die.bottom,
                        min(die.right, right + args.margin), die.top)
        folder = os.path.join(args.out, f"window{index}")
        os.makedirs(folder, exist_ok=True)
        clipped = layout.clip(top.cell_index(), frame)
        name = f"{args.top}_window{index}"
        layout.rename_cell(clipped, name)
        options = db.SaveLayoutOptions()
        options.select_cell(clipped)
        path = os.path.join(folder, "window.gds")
        layout.write(path, options)
        windows.append((index, strip, folder, path, name))

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_window, args.deck, path, name, index, folder, args.timeout)
                   for index, strip, folder, path, name in windows]
        for future in concurrent.futures.as_completed(futures):
            index, report, text = future.result()
            results[index] = report
            print(f"window {index}: {text}")

    broken = [index for index, report in results.items() if report is None]
    if broken:
        fail(f"windows {broken} did not finish")

    counted = {}
    in_macros = {}
    for index, strip, folder, path, name in windows:
        try:
            found = markers(results[index])
        except (ValueError, ElementTree.ParseError) as error:
            fail(str(error))
        for rule, box in found:
            x = box.center().x
            last = index == len(windows) - 1
            if not (strip.left <= x < strip.right or (last and x == strip.right)):
                continue
            table = in_macros if any(box.inside(macro) for macro in macros) else counted
            table.setdefault(rule, []).append(box.center())

    for rule, places in sorted(in_macros.items()):
        print(f"note: {len(places)} markers of {rule} inside memory macros, not judged")
    for rule, places in sorted(counted.items()):
        first = places[0]
        print(f"FAIL {rule}: {len(places)} markers, first at ({first.x:.2f}, {first.y:.2f}) um")
    total = sum(len(places) for places in counted.values())
    summary = f"drc extra windows: {total} markers outside the memory macros in {len(windows)} windows"
    print(summary)
    if total:
        sys.exit(1)
    with open(os.path.join(args.out, "summary.txt"), "w") as out:
        out.write(summary + "\n")


if __name__ == "__main__":
    main()
