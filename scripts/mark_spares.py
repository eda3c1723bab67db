#!/usr/bin/env python3
"""Marks the spare islands of a layout, and any other named cells, on a picture of its whole die."""
import argparse
import re
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--picture", required=True, help="a picture of exactly the die area")
    parser.add_argument("--out", required=True)
    parser.add_argument("--used", nargs="*", default=[], help="spares in use, marked in another colour")
    parser.add_argument("--mark", nargs="*", default=[], help="regular expressions of other cells, marked by a square")
    args = parser.parse_args()

    text = open(args.layout).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        sys.exit(f"{args.layout}: no UNITS or DIEAREA line")
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    islands = {}
    for name, island, x, y in re.findall(r"^\s*- (spare_i(\d+)_\w+) \S+ .*?\( (-?\d+) (-?\d+) \)", text, re.M):
        islands.setdefault(island, []).append((int(x), int(y), name in args.used))
    if not islands:
        sys.exit(f"{args.layout}: no spare cells")

    size = subprocess.run(["identify", "-format", "%w %h", args.picture], capture_output=True, text=True, check=True)
    width, height = (int(value) for value in size.stdout.split())
    draw = []
    for cells in islands.values():
        x = sum(cell[0] for cell in cells) / len(cells)
        y = sum(cell[1] for cell in cells) / len(cells)
        column = (x - x0) / (x1 - x0) * width
        row = height - (y - y0) / (y1 - y0) * height
        colour = "blue" if any(cell[2] for cell in cells) else "red"
        radius = width / 120
        draw += ["-fill", "none", "-stroke", colour, "-strokewidth", f"{width / 300:.0f}",
                 "-draw", f"circle {column:.0f},{row:.0f} {column + radius:.0f},{row:.0f}"]
    marked = []
    for pattern in args.mark:
        found = [(name, int(x), int(y)) for name, x, y in
                 re.findall(r"^\s*- (\S+) \S+ .*?\( (-?\d+) (-?\d+) \)", text, re.M)
                 if re.search(pattern, name.replace("\\", ""))]
        if not found:
            sys.exit(f"{args.layout}: no cell matches {pattern}")
        marked += found
    for name, x, y in marked:
        column = (x - x0) / (x1 - x0) * width
        row = height - (y - y0) / (y1 - y0) * height
        side = width / 80
        draw += ["-fill", "none", "-stroke", "lime", "-strokewidth", f"{width / 250:.0f}",
                 "-draw", f"rectangle {column - side:.0f},{row - side:.0f} {column + side:.0f},{row + side:.0f}"]
    subprocess.run(["convert", args.picture] + draw + [args.out], check=True)
    print(f"{args.out}: {len(islands)} islands marked, "
          f"{sum(any(cell[2] for cell in cells) for cells in islands.values())} with a spare in use, "
          f"{len(marked)} other cells marked ({', '.join(name for name, _, _ in marked)})")


if __name__ == "__main__":
    main()
