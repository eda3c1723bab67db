#!/usr/bin/env python3
"""Copies of an abstract LEF, one with a pin moved by one track and one with a pin on another layer, must each fail
the drop-in comparison against the original; an unchanged copy must pass and a cut-off one must be unreadable.

Usage: lef_fault.py --lef LEF --tech TECH_LEF --out DIR -- COMPARE COMMAND WORDS (without the two LEFs)
"""

import argparse
import os
import re
import shutil
import subprocess
import sys
from decimal import Decimal


def routing_layers(tech):
    layers = {}
    name = None
    for line in open(tech):
        words = line.replace(";", " ").split()
        # a layer's own section; LAYER statements inside vias end with a semicolon
        if words[:1] == ["LAYER"] and len(words) == 2 and ";" not in line:
            name = words[1]
            layers[name] = {}
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == name:
            name = None
        elif name and words and words[0] in ("TYPE", "DIRECTION", "PITCH"):
            layers[name][words[0]] = words[1]
    return {name: (fields["DIRECTION"], Decimal(fields["PITCH"])) for name, fields in layers.items()
            if re.fullmatch(r"M\d+", name) and fields.get("TYPE") == "ROUTING" and "DIRECTION" in fields and "PITCH" in fields}


def signal_pins(text):
    """(name, start, end) of each signal pin whose one PORT holds one LAYER and one RECT."""
    found = []
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        body = match.group(2)
        if "USE SIGNAL" not in body or len(re.findall(r"\bRECT\b", body)) != 1 \
                or len(re.findall(r"\bLAYER\b", body)) != 1:
            continue
        found.append((match.group(1), match.start(2), match.end(2)))
    return found


def moved(text, pin, layers):
    name, start, end = pin
    body = text[start:end]
    layer = re.search(r"LAYER (\S+)", body).group(1)
    direction, pitch = layers[layer]
    rect = re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+)", body)
    x0, y0, x1, y1 = (Decimal(value) for value in rect.groups())
    if direction == "VERTICAL":
        x0, x1 = x0 + pitch, x1 + pitch
        step = f"x by {pitch} um, one {layer} track"
    else:
        y0, y1 = y0 + pitch, y1 + pitch
        step = f"y by {pitch} um, one {layer} track"
    body = body[:rect.start()] + f"RECT  {x0} {y0} {x1} {y1}" + body[rect.end():]
    return text[:start] + body + text[end:], f"{name} moved in {step}"


def relayered(text, pin, layers):
    name, start, end = pin
    body = text[start:end]
    layer = re.search(r"LAYER (\S+)", body).group(1)
    others = [other for other, (direction, _) in layers.items() if other != layer and direction == layers[layer][0]]
    if not others:
        raise LookupError(f"no other routing layer runs {layers[layer][0].lower()} like {layer}")
    other = min(others, key=lambda candidate: abs(int(re.sub(r"\D", "", candidate) or 0)
                                                   - int(re.sub(r"\D", "", layer) or 0)))
    body = body.replace(f"LAYER {layer}", f"LAYER {other}", 1)
    return text[:start] + body + text[end:], f"{name} put on {other} instead of {layer}", layer, other


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs="+", required=True, help="the first of these that exists is used")
    parser.add_argument("--tech", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no comparison command after --")
    source = next((path for path in args.lef if os.path.isfile(path)), None)
    if source is None:
        sys.exit(f"lef_fault: none of {', '.join(args.lef)} exists")
    layers = routing_layers(args.tech)
    if not layers:
        sys.exit(f"lef_fault: no routing layer with a direction and pitch in {args.tech}")
    text = open(source).read()
    pins = [pin for pin in signal_pins(text) if re.search(r"LAYER (\S+)", text[pin[1]:pin[2]]).group(1) in layers]
    if len(pins) < 2:
        sys.exit(f"lef_fault: {source} has fewer than two signal pins of one shape on a routing layer")

    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(args.out)
    copies = {}
    shifted, what_moved = moved(text, pins[0], layers)
    swapped, what_layer, old_layer, new_layer = relayered(text, pins[-1], layers)
    copies["moved"] = (shifted, what_moved, 1, rf"miss: pin {re.escape(pins[0][0])}: moved by")
    copies["layer"] = (swapped, what_layer, 1, rf"miss: pin {re.escape(pins[-1][0])}: layer {old_layer} in the "
                                               rf"reference, {new_layer} in the candidate")
    copies["unchanged"] = (text, "an unchanged copy", 0, r"lef_compare: PASS")
    cut = text[:text.index("END", pins[1][1])]
    copies["cut off"] = (cut, "a copy cut off inside a pin", 2, r"lef_compare: FAIL \(unreadable")

    print(f"reference         {source}")
    met = 0
    for name, (copy, what, code, pattern) in copies.items():
        path = os.path.join(args.out, re.sub(r"\W+", "_", name) + ".lef")
        with open(path, "w") as handle:
            handle.write(copy)
        run = subprocess.run(command + [source, path], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        with open(path[:-4] + ".log", "w") as handle:
            handle.write(run.stdout)
        good = run.returncode == code and re.search(pattern, run.stdout) is not None
        met += good
        last = run.stdout.strip().splitlines()[-1] if run.stdout.strip() else ""
        print(f"{'ok' if good else 'WRONG':5s} {name:10s} {what}: exit {run.returncode} (expected {code}), {last}")
    print(f"lef_fault: {met} of {len(copies)} expectations met, see {args.out}")
    return 0 if met == len(copies) else 1


if __name__ == "__main__":
    sys.exit(main())
