#!/usr/bin/env python3
"""The hold-gap comparison on a finished output folder, then on copies with one fault each, which must fail."""
import argparse
import pathlib
import shutil
import subprocess
import sys

COMPARE = pathlib.Path(__file__).with_name("compare.py")
INPUTS = [f"{side}_{mode}.{kind}" for side in ("flow", "signoff") for mode in ("func", "shift") for kind in ("tsv",)]
INPUTS += [f"signoff_{mode}.rpt" for mode in ("func", "shift")]


def worse_worst(folder):
    """Lowers the sign-off session's worst endpoint by 5 ps, so that it no longer gives the run's own worst."""
    table = folder / "signoff_func.tsv"
    lines = table.read_text().splitlines()
    rows = [line.split("\t") for line in lines[1:]]
    worst = min(range(len(rows)), key=lambda index: float(rows[index][1]))
    rows[worst][1] = f"{float(rows[worst][1]) - 5.0:.4f}"
    table.write_text("\n".join([lines[0]] + ["\t".join(row) for row in rows]) + "\n")
    return rows[worst][0]


def unparsed_line(folder):
    table = folder / "flow_shift.tsv"
    lines = table.read_text().splitlines()
    fields = lines[1].split("\t")
    fields[1] = "nan ps"
    lines[1] = "\t".join(fields)
    table.write_text("\n".join(lines) + "\n")
    return fields[0]


def empty_table(folder):
    table = folder / "flow_func.tsv"
    table.write_text(table.read_text().splitlines()[0] + "\n")
    return table.name


FAULTS = [
    ("sign-off worst changed", worse_worst, "is not the sign-off's"),
    ("unparsed slack", unparsed_line, "is not a number"),
    ("empty table", empty_table, "no endpoints"),
]


def run(folder, arguments):
    command = [sys.executable, str(COMPARE), "--dir", str(folder), "--signoff", str(arguments.signoff),
               "--layout-def", str(arguments.layout_def), "--flow-timing", str(arguments.flow_timing),
               "--level", arguments.level, "--report", str(folder / "hold_gap.txt")]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, type=pathlib.Path, help="a finished hold-gap output folder")
    parser.add_argument("--signoff", required=True, type=pathlib.Path)
    parser.add_argument("--layout-def", required=True, type=pathlib.Path)
    parser.add_argument("--flow-timing", required=True, type=pathlib.Path)
    parser.add_argument("--level", required=True)
    arguments = parser.parse_args()

    work = arguments.dir / "selftest"
    shutil.rmtree(work, ignore_errors=True)
    failures = 0
    for label, fault, expected in [("unchanged", None, None)] + FAULTS:
        folder = work / label.replace(" ", "_")
        folder.mkdir(parents=True)
        for name in INPUTS:
            source = arguments.dir / name
            if not source.is_file():
                print(f"hold-gap selftest: {source} is missing; run make hold-gap first")
                return 1
            shutil.copy(source, folder / name)
        detail = fault(folder) if fault else ""
        status, text = run(folder, arguments)
        if fault is None:
            good = status == 0
        else:
            good = status != 0 and expected in text
        verdict = "as expected" if good else "WRONG"
        print(f"{label:24s} {detail[:60]:60s} exit {status}, {verdict}")
        if not good:
            failures += 1
            print(text[-2000:])
    print(f"hold-gap selftest: {len(FAULTS) + 1 - failures} of {len(FAULTS) + 1} cases as expected")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
