#!/usr/bin/env python3
"""Cells and area of a flat netlist, by top-level unit, with the Vt mix and the gated share of flops."""

import argparse
import gzip
import re
import sys
from collections import Counter, defaultdict


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def liberty_areas(paths):
    areas = {}
    for path in paths:
        cell = None
        for line in read_text(path).splitlines():
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
            if match and cell and cell not in areas:
                areas[cell] = float(match.group(1))
    return areas


def instances(path):
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    skip = {"module", "input", "output", "inout", "wire", "assign", "reg"}
    for line in read_text(path).splitlines():
        match = pattern.match(line)
        if match and match.group(1) not in skip:
            yield match.group(1), match.group(2).lstrip("\\")


def unit_of(name):
    head = re.split(r"[./]", name)[0] if re.search(r"[./]", name) else "(top)"
    return re.sub(r"\[\d+\]$", "[*]", head)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--slvt-limit", type=float, default=35.0)
    args = parser.parse_args()

    areas = liberty_areas(args.lib)
    count = Counter()
    area = defaultdict(float)
    flops = Counter()
    kinds = Counter()
    unknown = set()
    for master, name in instances(args.netlist):
        if re.match(r"(TAPCELL|FILLER|DECAP)", master):
            kinds["tap, fill and decap"] += 1
            continue
        unit = unit_of(name)
        count[unit] += 1
        if master not in areas:
            unknown.add(master)
        area[unit] += areas.get(master, 0.0)
        if re.match(r"(DFF|SDF|ASYNC_DFF)", master):
            flops[unit] += 1
        if master.startswith("fakeram"):
            kinds["macro"] += 1
        elif master.startswith("ICG"):
            kinds["clock gate"] += 1
        elif re.match(r"(DFF|SDF|ASYNC_DFF|DHL|DLL)", master):
            kinds["flop"] += 1
        elif master.startswith(("BUF", "INV", "HB")):
            kinds["buffer"] += 1
        elif master.startswith("TIE"):
            kinds["tie"] += 1
        else:
            kinds["logic"] += 1
        if master.endswith("_SL"):
            kinds["SLVT"] += 1

    total = sum(count.values())
    standard = total - kinds["macro"]
    print(f"netlist {args.netlist}")
    print(f"{'unit':<24}{'cells':>9}{'flops':>8}{'area um2':>12}")
    for unit in sorted(count, key=lambda key: -area[key]):
        print(f"{unit:<24}{count[unit]:>9}{flops[unit]:>8}{area[unit]:>12.1f}")
    print(f"{'total':<24}{total:>9}{sum(flops.values()):>8}{sum(area.values()):>12.1f}")
    print()
    for kind in ("logic", "buffer", "tie", "flop", "clock gate", "macro", "tap, fill and decap"):
        print(f"{kind:<24}{kinds[kind]:>9}")
    share = 100.0 * kinds["SLVT"] / standard if standard else 0.0
    print(f"{'SLVT share':<24}{share:>8.1f}% of {standard} standard cells (limit {args.slvt_limit:.0f}%)")
    if unknown:
        print(f"cells without Liberty area: {' '.join(sorted(unknown))}")
    return 1 if unknown or share > args.slvt_limit else 0


if __name__ == "__main__":
    sys.exit(main())
