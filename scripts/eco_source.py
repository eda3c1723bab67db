#!/usr/bin/env python3
"""Copies the RTL and testbench, applies a change patch to the copy and writes a design description naming it."""
import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--source", required=True, help="folder of the patched copy")
    parser.add_argument("--out", required=True, help="design description of the copy")
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    source = Path(args.source)
    if source.exists():
        shutil.rmtree(source)
    bench = design["bench"]
    files = design["files"] + bench["files"]
    folders = sorted({Path(name).parts[0] for name in files} | {Path(name).parts[0] for name in bench["inc"]})
    for folder in folders:
        shutil.copytree(folder, source / folder)
    result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch", "-d", str(source),
                             "-i", str(Path(args.patch).resolve())], capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0:
        print(result.stderr, end="", file=sys.stderr)
        sys.exit(f"{args.patch} does not apply to {', '.join(folders)}")

    def moved(name):
        return str(source / name)

    design["files"] = [moved(name) for name in design["files"]]
    design["inc"] = [moved(name) for name in design["inc"]]
    bench["files"] = [moved(name) for name in bench["files"]]
    bench["inc"] = [moved(name) for name in bench["inc"]]
    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
    print(f"{args.out}: {len(design['files'])} RTL files and the testbench from {source}")


if __name__ == "__main__":
    main()
