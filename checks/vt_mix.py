#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a netlist or a DEF."""

import argparse
import re
import sys
from collections import Counter

import readers

STANDARD = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FLAVOUR = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


def masters(path, top):
    if path.endswith(".def") or path.endswith(".def.gz"):
        return [component["master"] for component in readers.read_def(path)["components"]]
    return [cell for _, cell, _ in readers.Netlist(path, top).instances]


def check(args):
    cells = masters(args.input, args.top)
    flavours = Counter()
    physical = Counter()
    macros = Counter()
    for master in cells:
        match = STANDARD.search(master)
        if not match:
            if args.macro and re.fullmatch(args.macro, master):
                macros[master] += 1
                continue
            readers.fail(f"cell {master} is neither a standard cell of the kit nor a listed macro")
        if PHYSICAL.match(master):
            physical[master.split("_")[0]] += 1
            continue
        flavours[FLAVOUR[match.group(1)]] += 1
    total = sum(flavours.values())
    if total == 0:
        readers.fail(f"no standard cell in {args.input}")
    slvt = flavours["SLVT"]
    share = 100.0 * slvt / total
    print(f"input             {args.input}")
    print(f"standard cells    {total} (fill, tap and decap cells excluded: {sum(physical.values())}; "
          f"macros excluded: {sum(macros.values())})")
    for name in ("LVT", "RVT", "SLVT", "SRAM"):
        if flavours[name]:
            print(f"  {name:5s} {flavours[name]:8d}  {100.0 * flavours[name] / total:5.1f}%")
    print(f"SLVT share        {share:.1f}% (limit {args.limit:.0f}%)")
    return readers.verdict("vt_mix", share <= args.limit, f"SLVT {share:.1f}% of {total} standard cells")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--input", required=True, help="a Verilog netlist or a DEF")
    parser.add_argument("--top")
    parser.add_argument("--limit", type=float, default=35.0)
    parser.add_argument("--macro", default="fakeram7_256x256", help="regular expression of the macro cells")
    args = parser.parse_args()
    return readers.run_check("vt_mix", lambda: check(args))


if __name__ == "__main__":
    sys.exit(main())
