#!/usr/bin/env python3
"""Starting and final utilization of the core, and the outline's aspect, from DEF and LEF."""

import argparse
import re
import sys

import readers

PHYSICAL = re.compile(r"^(FILLER|DECAP)")


def measure(path, macros):
    layout = readers.read_def(path)
    scale = float(layout["units"])
    if not layout["rows"]:
        readers.fail(f"DEF {path}: no ROW, so no core")
    left = min(row["x"] for row in layout["rows"])
    bottom = min(row["y"] for row in layout["rows"])
    right = 0
    top = 0
    for row in layout["rows"]:
        site = macros.get(row["site"])
        if site is None:
            readers.fail(f"site {row['site']} is not in the LEF")
        width = (row["count_x"] - 1) * row["step_x"] + site["width"] * scale
        height = (row["count_y"] - 1) * row["step_y"] + site["height"] * scale
        right = max(right, row["x"] + width)
        top = max(top, row["y"] + height)
    core = ((right - left) / scale, (top - bottom) / scale)
    die = ((layout["die"][2] - layout["die"][0]) / scale, (layout["die"][3] - layout["die"][1]) / scale)
    area = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "fill": 0.0}
    count = {key: 0 for key in area}
    unplaced = 0
    for component in layout["components"]:
        master = macros.get(component["master"])
        if master is None:
            readers.fail(f"{component['master']} ({component['name']}) is not in the LEF")
        kind = master["class"]
        if kind.startswith("BLOCK"):
            key = "macros"
        elif kind == "CORE WELLTAP":
            key = "taps"
        elif kind == "CORE SPACER" or PHYSICAL.match(component["master"]):
            key = "fill"
        else:
            key = "cells"
        area[key] += master["width"] * master["height"]
        count[key] += 1
        if component["status"] in (None, "UNPLACED"):
            unplaced += 1
    return {"path": path, "core": core, "die": die, "area": area, "count": count, "unplaced": unplaced}


def show(label, figures):
    core_area = figures["core"][0] * figures["core"][1]
    area = figures["area"]
    count = figures["count"]
    used = 100.0 * (area["cells"] + area["macros"]) / core_area
    with_taps = 100.0 * (area["cells"] + area["macros"] + area["taps"]) / core_area
    print(f"{label}: {figures['path']}")
    print(f"  die               {figures['die'][0]:.3f} x {figures['die'][1]:.3f} um, "
          f"aspect {figures['die'][0] / figures['die'][1]:.3f}")
    print(f"  core              {figures['core'][0]:.3f} x {figures['core'][1]:.3f} um = {core_area:.1f} um2, "
          f"aspect {figures['core'][0] / figures['core'][1]:.3f}")
    print(f"  standard cells    {count['cells']} cells, {area['cells']:.1f} um2 (fill, decap and taps apart)")
    print(f"  macros            {count['macros']} macros, {area['macros']:.1f} um2")
    print(f"  taps              {count['taps']} cells, {area['taps']:.1f} um2")
    print(f"  fill and decap    {count['fill']} cells, {area['fill']:.1f} um2 (not counted)")
    print(f"  utilization       {used:.2f}% (cells and macros over the core), {with_taps:.2f}% with taps")
    if figures["unplaced"]:
        print(f"  unplaced          {figures['unplaced']} components")
    return used


def targets(args):
    """The starting utilization target and tolerance: the command line's, else the settings', else 53% within 2."""
    settings = readers.read_settings(args.settings) if args.settings else {}
    if args.target is None:
        args.target = round(float(settings["core_utilization"][0]) * 100, 6) if "core_utilization" in settings \
            else 53.0
    if args.tolerance is None:
        args.tolerance = float(settings["utilization_tolerance"][0]) if "utilization_tolerance" in settings else 2.0
    if args.settings:
        print(f"settings          {' then '.join(args.settings)}: target {args.target:g}%, "
              f"tolerance {args.tolerance:g} points")


def check(args):
    targets(args)
    macros = readers.read_lef_macros(args.lef)
    if not macros:
        readers.fail("no MACRO read from the LEF files")
    problems = []
    start = None
    final = None
    for label, path in (("floorplan", args.floorplan), ("final", args.final)):
        try:
            figures = measure(path, macros)
        except readers.CheckError as error:
            problems.append(f"{label}: {error}")
            continue
        if label == "floorplan":
            start = figures
        else:
            final = figures
    low = args.target - args.tolerance
    high = args.target + args.tolerance
    if start:
        used = show("starting", start)
        aspect = start["die"][0] / start["die"][1]
        error = 100.0 * (aspect / args.aspect - 1.0)
        print(f"  target            {args.target:g}% starting utilization, accepted {low:g} to {high:g}%")
        print(f"  outline aspect    {aspect:.3f} against {args.aspect:.2f}:1, off by {error:+.2f}% "
              f"(accepted {args.aspect_tolerance:.0f}%)")
        if not low <= used <= high:
            problems.append(f"starting utilization {used:.2f}% outside {low:g} to {high:g}%")
        if abs(error) > args.aspect_tolerance:
            problems.append(f"outline aspect {aspect:.3f} is {error:+.2f}% off {args.aspect}:1")
    if final:
        show("final", final)
        if final["unplaced"]:
            problems.append(f"final layout has {final['unplaced']} unplaced components")
        if start and any(abs(a - b) > 1e-6 for a, b in zip(start["die"], final["die"])):
            problems.append("the final die differs from the floorplan's")
    for problem in problems:
        print(f"miss: {problem}")
    summary = f"starting {100.0 * (start['area']['cells'] + start['area']['macros']) / (start['core'][0] * start['core'][1]):.2f}%" if start else "no starting figure"
    return readers.verdict("utilization", not problems, summary)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan")
    parser.add_argument("--final", required=True, help="DEF of the final layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", nargs="+", help="the flow's settings files, later ones overriding, which give "
                        "core_utilization and utilization_tolerance")
    parser.add_argument("--target", type=float, help="percent; 53 where neither it nor the settings give one")
    parser.add_argument("--tolerance", type=float, help="percentage points either side; 2 where neither it nor the "
                        "settings give one")
    parser.add_argument("--aspect", type=float, default=1.4)
    parser.add_argument("--aspect-tolerance", type=float, default=2.0, help="percent of the aspect")
    args = parser.parse_args()
    return readers.run_check("utilization", lambda: check(args))


if __name__ == "__main__":
    sys.exit(main())
