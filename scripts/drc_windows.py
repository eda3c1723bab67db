#!/usr/bin/env python3
"""Which of the die's 10 um windows the sign-off's drc runs checked, and the markers that each run judged.

With --def and --nets, also which windows hold the routed wires of those nets, and whether each was checked;
--all-nets takes every net of the DEF's NETS section, the signal nets.
"""

import argparse
import collections
import glob
import json
import math
import os
import sys

import klayout.db as db

WINDOW_UM = 10.0
# shapes no longer than this lie near the window, where a long strap or macro pin row would not
SMALL_UM = 2.0


def window_of(path, columns, lines, width, height):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    box = db.DBox()
    for index in layout.layer_indexes():
        for shape in top.each_shape(index):
            each = shape.dbbox()
            if each.width() <= SMALL_UM and each.height() <= SMALL_UM:
                box += each
    if box.empty():
        raise SystemExit(f"{path}: no small shapes to place the window by")
    centre = box.center()
    column = min(columns - 1, max(0, int(centre.x / (width / columns))))
    line = min(lines - 1, max(0, int(centre.y / (height / lines))))
    return column, line


def net_windows(path, names, columns, lines):
    """{net: set of windows} that the net's routed segments cross, read from a DEF's NETS section; every net
    when names is None."""
    wanted = None if names is None else set(names)
    found = {}
    units = None
    net = None
    inside = False
    routing = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "NETS":
                inside = True
            elif words[:2] == ["END", "NETS"]:
                break
            elif inside and words[0] == "-":
                net = words[1] if wanted is None or words[1] in wanted else None
                if net is not None:
                    found[net] = set()
                previous = None
                routing = False
            if not inside or net is None:
                continue
            tokens = line.replace("(", " ( ").replace(")", " ) ").split()
            for index, token in enumerate(tokens):
                # a wire path starts at ROUTED or NEW and its layer, and goes on through its points
                if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                    previous = None
                    routing = True
                elif token in ("+", ";"):
                    routing = False
                # a RECT's parentheses hold offsets from the point before it, not a point
                if not routing or token != "(" or index + 2 >= len(tokens) or tokens[index - 1] == "RECT":
                    continue
                x, y = tokens[index + 1], tokens[index + 2]
                if not all(value == "*" or value.lstrip("-").isdigit() for value in (x, y)):
                    continue
                if previous is None and "*" in (x, y):
                    continue
                point = (previous[0] if x == "*" else float(x), previous[1] if y == "*" else float(y))
                start_point = previous or point
                steps = max(1, int(max(abs(point[0] - start_point[0]), abs(point[1] - start_point[1])) / units))
                for step in range(steps + 1):
                    u = start_point[0] + (point[0] - start_point[0]) * step / steps
                    v = start_point[1] + (point[1] - start_point[1]) * step / steps
                    found[net].add((min(columns - 1, int(u / units / WINDOW_UM)),
                                    min(lines - 1, int(v / units / WINDOW_UM))))
                previous = point
    if units is None:
        raise SystemExit(f"{path}: no UNITS line")
    missing = set() if wanted is None else wanted - set(found)
    if missing:
        raise SystemExit(f"{path}: nets not found: {' '.join(sorted(missing))}")
    empty = [name for name, windows in found.items() if not windows]
    if empty and wanted is not None:
        raise SystemExit(f"{path}: nets without routed wires: {' '.join(sorted(empty))}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="sign-off output folders, each with drc/ and report.json")
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    parser.add_argument("--def", dest="layout", help="a routed DEF whose nets --nets names")
    parser.add_argument("--nets", nargs="*", default=[], help="nets whose windows are reported")
    parser.add_argument("--all-nets", action="store_true", help="report the windows of every signal net together")
    args = parser.parse_args()

    columns, lines = (math.ceil(size / WINDOW_UM) for size in (args.width, args.height))
    total = columns * lines
    seen = collections.Counter()
    failed = False
    for run in args.runs:
        files = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        report = json.load(open(os.path.join(run, "report.json")))
        checks = dict(report["checks"]) if isinstance(report["checks"], list) else report["checks"]
        if "drc" not in checks or not files:
            print(f"{run}: no drc result")
            failed = True
            continue
        drc = checks["drc"]
        windows = {window_of(path, columns, lines, args.width, args.height) for path in files}
        if len(windows) != len(files):
            print(f"{run}: {len(files)} window files map to {len(windows)} windows")
            failed = True
        new = len(windows - set(seen))
        seen.update(windows)
        violations = drc["figures"].get("drc_violations", {}).get("value")
        print(f"{run}: {drc['status']}, {len(windows)} windows, {new} not seen before, "
              f"{violations} markers beyond the stock rules, {len(seen)} of {total} seen so far")
        failed |= drc["status"] != "pass"
    print(f"windows checked at least once: {len(seen)} of {total}")
    print("checked (column, line from the lower left): " + " ".join(f"{c},{l}" for c, l in sorted(seen)))
    missing = sorted(set(collections.Counter({(c, l): 1 for c in range(columns) for l in range(lines)})) - set(seen))
    if missing:
        print("never checked (column, line from the lower left): " + " ".join(f"{c},{l}" for c, l in missing))
    if args.all_nets:
        if not args.layout:
            raise SystemExit("--all-nets needs --def")
        nets = net_windows(args.layout, None, columns, lines)
        wired = set().union(*nets.values()) if nets else set()
        if not wired:
            raise SystemExit(f"{args.layout}: no routed signal wire")
        print(f"signal nets: {len(nets)}, in {len(wired)} windows; checked {len(wired & set(seen))}, "
              f"never checked {len(wired - set(seen))}")
    if args.nets:
        if not args.layout:
            raise SystemExit("--nets needs --def")
        touched = set()
        for name, windows in sorted(net_windows(args.layout, args.nets, columns, lines).items()):
            touched |= windows
            checked = windows & set(seen)
            print(f"net {name}: {len(windows)} windows, {len(checked)} checked")
        checked = touched & set(seen)
        print(f"windows holding the nets' wires: {len(touched)}, checked {len(checked)}, not checked {len(touched - checked)}")
        print("holding the nets' wires, checked: " + " ".join(f"{c},{l}" for c, l in sorted(checked)))
        print("holding the nets' wires, not checked: " + " ".join(f"{c},{l}" for c, l in sorted(touched - checked)))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
