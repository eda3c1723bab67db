#!/usr/bin/env python3
"""Two abstract LEFs of one block are drop-in equal: outline, and every pin's direction, use, layers and shapes.

Exit 0 when they agree, 1 on any difference and 2 when a file cannot be read.
"""

import argparse
import collections
import re
import sys
from decimal import Decimal, InvalidOperation

# obstructions on other layers (the Vt implants) are reported without failing, since the top's router never sees them
ROUTING_LAYER = re.compile(r"^(M|V)\d+$")


class Unreadable(Exception):
    pass


def statements(path):
    try:
        with open(path, errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    text = re.sub(r"#[^\n]*", "", text)
    found = []
    for number, line in enumerate(text.splitlines(), 1):
        for part in line.split(";"):
            words = part.split()
            if words:
                found.append((number, words))
    return found


def number(value, where):
    try:
        return Decimal(value)
    except InvalidOperation:
        raise Unreadable(f"{where}: '{value}' is not a number")


def shape(words, where):
    values = [number(value, where) for value in words[1:] if value not in ("MASK",)]
    if words[0] == "RECT":
        if len(values) != 4:
            raise Unreadable(f"{where}: RECT with {len(values)} coordinates")
        x0, y0, x1, y1 = values
        return ("RECT", min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
    if len(values) < 6 or len(values) % 2:
        raise Unreadable(f"{where}: POLYGON with {len(values)} coordinates")
    return ("POLYGON",) + tuple(values)


def read_lef(path, macro=None):
    """SIZE, CLASS and pins of one macro; each pin's shapes as a sorted list of (layer, shape)."""
    result = None
    pin = None
    layer = None
    section = None
    for line, words in statements(path):
        where = f"{path}:{line}"
        keyword = words[0]
        if keyword == "MACRO":
            if result is not None and result.get("open"):
                raise Unreadable(f"{where}: MACRO {words[1]} inside MACRO {result['name']}")
            if result is not None and macro is None:
                raise Unreadable(f"{where}: a second macro ({words[1]}); name the one to compare")
            if macro is None or words[1] == macro:
                result = {"name": words[1], "size": None, "class": "", "pins": {}, "obstructions": [], "open": True}
            continue
        if result is None or not result.get("open"):
            continue
        if pin is not None:
            if keyword == "END" and section == "port":
                section = None
                layer = None
            elif keyword == "END":
                if len(words) != 2 or words[1] != pin["name"]:
                    raise Unreadable(f"{where}: END of pin {pin['name']} expected, found {' '.join(words)}")
                pin["shapes"].sort()
                pin = None
            elif keyword == "PORT":
                section = "port"
                pin["ports"] += 1
            elif section == "port" and keyword == "LAYER":
                layer = words[1]
            elif section == "port" and keyword in ("RECT", "POLYGON"):
                if layer is None:
                    raise Unreadable(f"{where}: {keyword} before any LAYER")
                pin["shapes"].append((layer, shape(words, where)))
            elif section == "port" and keyword in ("WIDTH", "CLASS"):
                pass
            elif section == "port":
                raise Unreadable(f"{where}: {keyword} in a PORT is not read")
            elif keyword in ("DIRECTION", "USE", "SHAPE"):
                pin[keyword.lower()] = " ".join(words[1:])
            else:
                pin["other"].append(" ".join(words))
            continue
        if section == "obs":
            if keyword == "END":
                section = None
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword in ("RECT", "POLYGON"):
                result["obstructions"].append((layer, shape(words, where)))
            elif keyword != "WIDTH":
                raise Unreadable(f"{where}: {keyword} in OBS is not read")
            continue
        if keyword == "PIN":
            if words[1] in result["pins"]:
                raise Unreadable(f"{where}: pin {words[1]} given twice")
            pin = {"name": words[1], "direction": "", "use": "", "shape": "", "shapes": [], "ports": 0, "other": []}
            result["pins"][words[1]] = pin
        elif keyword == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                raise Unreadable(f"{where}: SIZE not read")
            result["size"] = (number(words[1], where), number(words[3], where))
        elif keyword == "CLASS":
            result["class"] = " ".join(words[1:])
        elif keyword == "OBS":
            section = "obs"
            layer = None
        elif keyword == "END" and words[1:] == [result["name"]]:
            result["open"] = False
        elif keyword in ("FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "SOURCE"):
            result.setdefault("header", []).append(" ".join(words))
    if result is None:
        raise Unreadable(f"{path}: no MACRO{' ' + macro if macro else ''}")
    if result["open"] or pin is not None:
        raise Unreadable(f"{path}: MACRO {result['name']} is cut off")
    if result["size"] is None:
        raise Unreadable(f"{path}: MACRO {result['name']} has no SIZE")
    if not result["pins"]:
        raise Unreadable(f"{path}: MACRO {result['name']} has no PIN")
    result["obstructions"].sort()
    return result


def text_of(item):
    layer, figure = item
    return f"{figure[0]} {' '.join(str(value) for value in figure[1:])} on {layer}"


def shape_differences(name, reference, candidate):
    """What differs between two lists of (layer, shape), in words."""
    if reference == candidate:
        return []
    if len(reference) == 1 and len(candidate) == 1 and reference[0][1][0] == candidate[0][1][0] == "RECT":
        (old_layer, old), (new_layer, new) = reference[0], candidate[0]
        found = []
        if old_layer != new_layer:
            found.append(f"{name}: layer {old_layer} in the reference, {new_layer} in the candidate")
        if (old[3] - old[1], old[4] - old[2]) != (new[3] - new[1], new[4] - new[2]):
            found.append(f"{name}: shape {old[3] - old[1]} x {old[4] - old[2]} in the reference, "
                         f"{new[3] - new[1]} x {new[4] - new[2]} in the candidate")
        if (old[1], old[2]) != (new[1], new[2]):
            found.append(f"{name}: moved by ({new[1] - old[1]}, {new[2] - old[2]}) from {text_of(reference[0])}")
        return found
    found = []
    reference_count = collections.Counter(reference)
    candidate_count = collections.Counter(candidate)
    for item in sorted((reference_count - candidate_count).elements()):
        found.append(f"{name}: {text_of(item)} only in the reference")
    for item in sorted((candidate_count - reference_count).elements()):
        found.append(f"{name}: {text_of(item)} only in the candidate")
    return found


def compare(reference, candidate):
    differences = []
    for key, what in (("name", "macro name"), ("class", "class"), ("size", "size")):
        if reference[key] != candidate[key]:
            old, new = reference[key], candidate[key]
            if key == "size":
                old, new = f"{old[0]} x {old[1]}", f"{new[0]} x {new[1]}"
            differences.append(f"{what}: {old} in the reference, {new} in the candidate")
    if reference.get("header", []) != candidate.get("header", []):
        differences.append(f"header: {'; '.join(reference.get('header', []))} in the reference, "
                           f"{'; '.join(candidate.get('header', []))} in the candidate")
    old_pins, new_pins = reference["pins"], candidate["pins"]
    for name in sorted(set(old_pins) - set(new_pins)):
        differences.append(f"pin {name}: only in the reference")
    for name in sorted(set(new_pins) - set(old_pins)):
        differences.append(f"pin {name}: only in the candidate")
    for name in sorted(set(old_pins) & set(new_pins)):
        old, new = old_pins[name], new_pins[name]
        for key in ("direction", "use", "shape"):
            if old[key] != new[key]:
                differences.append(f"pin {name}: {key.upper()} {old[key] or 'not given'} in the reference, "
                                   f"{new[key] or 'not given'} in the candidate")
        if old["other"] != new["other"]:
            differences.append(f"pin {name}: {'; '.join(old['other']) or 'nothing more'} in the reference, "
                               f"{'; '.join(new['other']) or 'nothing more'} in the candidate")
        differences += shape_differences(f"pin {name}", old["shapes"], new["shapes"])
    notes = []
    for layer in sorted({item[0] for item in reference["obstructions"] + candidate["obstructions"]}):
        old = [item for item in reference["obstructions"] if item[0] == layer]
        new = [item for item in candidate["obstructions"] if item[0] == layer]
        found = shape_differences(f"obstruction on {layer}", old, new)
        (differences if ROUTING_LAYER.match(layer) else notes).extend(found)
    return differences, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--macro", help="the macro to compare where a file holds several")
    parser.add_argument("--show", type=int, default=200)
    args = parser.parse_args()
    try:
        reference = read_lef(args.reference, args.macro)
        candidate = read_lef(args.candidate, args.macro)
    except Unreadable as error:
        print(f"error: {error}")
        print(f"lef_compare: FAIL (unreadable: {error})")
        return 2

    signal = sum(1 for pin in reference["pins"].values() if pin["use"] not in ("POWER", "GROUND"))
    print(f"reference         {args.reference}: {reference['name']}, {reference['size'][0]} x "
          f"{reference['size'][1]} um, {len(reference['pins'])} pins ({signal} signal)")
    print(f"candidate         {args.candidate}: {candidate['name']}, {candidate['size'][0]} x "
          f"{candidate['size'][1]} um, {len(candidate['pins'])} pins")
    differences, notes = compare(reference, candidate)
    for note in notes[:args.show]:
        print(f"note: {note} (not a routing layer)")
    for difference in differences[:args.show]:
        print(f"miss: {difference}")
    if len(differences) > args.show:
        print(f"miss: ... and {len(differences) - args.show} more")
    summary = f"{len(differences)} difference{'s' if len(differences) != 1 else ''}" if differences else \
        f"outline and {len(reference['pins'])} pins agree"
    print(f"lef_compare: {'FAIL' if differences else 'PASS'} ({summary})")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
