#!/usr/bin/env python3
"""Plant one fault at a time in a placed DEF and require check_placed.py to fail on it.

Usage: test_check_placed.py --def PLACED.def -- CHECKER COMMAND WORDS (without --def)
"""

import argparse
import fnmatch
import functools
import os
import re
import subprocess
import sys
import tempfile


def pin_block(text, name):
    match = re.search(r"^\s*- " + re.escape(name).replace(r"\[", r"\\?\[").replace(r"\]", r"\\?\]") + r"\s.*?;\s*$",
                      text, re.M | re.S)
    if not match:
        raise LookupError(f"pin {name} not found")
    return match


def die(text):
    numbers = [int(value) for value in re.search(r"DIEAREA([^;]*);", text).group(1).replace("(", " ").replace(")", " ").split()]
    return min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2])


def pin_to_north(text):
    block = pin_block(text, "point_valid")
    top = die(text)[3]
    moved = re.sub(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)",
                   lambda match: f"{match.group(1)} ( {match.group(2)} {top} ) S", block.group(0), count=1)
    return text[:block.start()] + moved + text[block.end():]


def macro_turned(text):
    centre = (die(text)[1] + die(text)[3]) / 2
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    for match in re.finditer(r"^\s*- (\S+) fakeram7_256x256\b.*?(PLACED|FIXED|FIRM) \( (\d+) (\d+) \) (\w+)", text, re.M | re.S):
        if int(match.group(4)) + 42 * units > centre:
            return text[:match.start(5)] + "N" + text[match.end(5):]
    raise LookupError("no macro in the north row")


def signal_on_m8(text):
    nets = text.index("\nNETS ")
    match = re.compile(r"^\s*- (\S+)((?:\s*\( \S+ \S+ \))+)", re.M).search(text, nets)
    wire = f"{match.group(0)}\n      + ROUTED M8 ( 1000 1000 ) ( 5000 1000 )"
    return text[:match.start()] + wire + text[match.end():]


def cell_in_halo(text):
    macro = re.search(r"^\s*- (\S+) fakeram7_256x256\b.*?(PLACED|FIXED|FIRM) \( (\d+) (\d+) \) (\w+)", text, re.M | re.S)
    x, y = int(macro.group(3)), int(macro.group(4))
    cell = re.compile(r"^\s*- (\S+) (?!fakeram|TAPCELL)(\w+_ASAP7_75t_\w+).*?PLACED \( (\d+) (\d+) \) (\w+)", re.M | re.S)
    match = cell.search(text)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    return text[:match.start(3)] + f"{x - units // 2} {y + 10 * units}" + text[match.end(4):]


def wider_die(text):
    box = die(text)
    width = box[2] - box[0]
    return re.sub(r"DIEAREA[^;]*;", f"DIEAREA ( {box[0]} {box[1]} ) ( {box[2] + width // 2} {box[3]} ) ;", text, count=1)


def chains_crossed(text):
    first = re.search(r"\( PIN scan_in\\?\[0\\?\] \)", text)
    last = re.search(r"\( PIN scan_in\\?\[7\\?\] \)", text)
    if not first or not last:
        raise LookupError("scan inputs not connected")
    swapped = text[:first.start()] + last.group(0) + text[first.end():last.start()] + first.group(0) + text[last.end():]
    return swapped


def lockup_name(text):
    match = re.search(r"^\s*- (\S+) DLLx\w+", text, re.M)
    if not match:
        raise LookupError("no lockup latch placed")
    return match.group(1)


def lockup_on_high_phase(text):
    match = re.search(r"^(\s*- \S+ )DLL(x\w+)", text, re.M)
    if not match:
        raise LookupError("no lockup latch placed")
    return text[:match.start()] + match.group(1) + "DHL" + match.group(2) + text[match.end():]


def lockup_bypassed(text):
    """The latch's load moves onto the net at its D pin, and the latch is left on neither net."""
    name = re.escape(lockup_name(text))
    nets = text.index("\nNETS ")
    entry = re.compile(r"^\s*- \S+((?:\s*\( \S+ \S+ \))+)", re.M)
    data = output = None
    for match in entry.finditer(text, nets):
        if re.search(r"\( " + name + r" D \)", match.group(1)):
            data = match
        if re.search(r"\( " + name + r" Q \)", match.group(1)):
            output = match
    if data is None or output is None:
        raise LookupError("the lockup latch's nets were not found")
    loads = [pin for pin in re.findall(r"\( \S+ \S+ \)", output.group(1)) if not re.match(r"\( " + name + " ", pin)]
    pins = [pin for pin in re.findall(r"\( \S+ \S+ \)", data.group(1)) if not re.match(r"\( " + name + " ", pin)]
    changes = sorted([(data.start(1), data.end(1), " " + " ".join(pins + loads)),
                      (output.start(1), output.end(1), f" ( {lockup_name(text)} Q )")], reverse=True)
    for start, end, replacement in changes:
        text = text[:start] + replacement + text[end:]
    return text


def chain_cut_short(text, chain=3, kept=100):
    """scan_out[chain] moves to the output of the chain's flop number kept, so the chains lose their balance."""
    masters = dict(re.findall(r"^\s*- (\S+) (\S+)", text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")],
                              re.M))
    nets = text.index("\nNETS ")
    entries = list(re.compile(r"^\s*- \S+((?:\s*\( \S+ \S+ \))+)", re.M).finditer(text, nets))
    pins = [re.findall(r"\( (\S+) (\S+) \)", entry.group(1)) for entry in entries]
    where = {(instance.replace("\\", ""), pin.replace("\\", "")): index
             for index, found in enumerate(pins) for instance, pin in found}
    net = where.get(("PIN", f"scan_in[{chain}]"))
    end = where.get(("PIN", f"scan_out[{chain}]"))
    count = 0
    seen = set()
    while net is not None and net not in seen and count < kept:
        seen.add(net)
        following = None
        for instance, pin in pins[net]:
            name = instance.replace("\\", "")
            master = masters.get(instance, "")
            if master.startswith("SDF") and pin == "SI":
                count += 1
                following = where.get((name, "QN"))
            elif re.match(r"(BUF|INV)", master) and pin == "A":
                following = where.get((name, "Y"))
        net = following
    if net is None or end is None or count < kept:
        raise LookupError(f"chain {chain} could not be followed for {kept} flops")
    port = re.compile(r"\s*\( PIN scan_out\\?\[" + str(chain) + r"\\?\] \)")
    changes = sorted([(entries[end].start(1), entries[end].end(1), port.sub("", entries[end].group(1))),
                      (entries[net].end(1), entries[net].end(1), f" ( PIN scan_out[{chain}] )")], reverse=True)
    for start, stop, replacement in changes:
        text = text[:start] + replacement + text[stop:]
    return text


def spare_patterns(command):
    if "--spare-pattern" not in command:
        return []
    patterns = []
    for word in command[command.index("--spare-pattern") + 1:]:
        if word.startswith("--"):
            break
        patterns.append(word)
    return patterns


def scan_flop(text, patterns, spare):
    for match in re.finditer(r"^\s*- (\S+) SDF\w+", text, re.M):
        name = match.group(1).replace("\\", "")
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns) == spare:
            return match.group(1)
    raise LookupError(f"no {'spare' if spare else 'chained'} scan flop for the patterns {patterns}")


def renamed(text, old, new):
    return re.sub(r"(?<=[\s(])" + re.escape(old) + r"(?=\s)", new, text)


def spare_flop_renamed(text, patterns):
    if not patterns:
        raise LookupError("the command gives no --spare-pattern")
    return renamed(text, scan_flop(text, patterns, True), "unchained_flop")


def chained_flop_renamed(text, patterns):
    if not patterns:
        raise LookupError("the command gives no --spare-pattern")
    new = patterns[0].replace("*", "chained").replace("?", "x")
    return renamed(text, scan_flop(text, patterns, False), new)


FAULTS = [
    ("pin on the wrong edge", pin_to_north, "pin_sides"),
    ("north macro in R0", macro_turned, "macro_orientation"),
    ("signal wire on M8", signal_on_m8, "signal_layers"),
    ("cell inside a macro halo", cell_in_halo, "macro_halo"),
    ("die widened to 2.1:1", wider_die, "aspect"),
    ("core and cfg chains crossed", chains_crossed, "scan_chain 0"),
    ("lockup latch open while its clock is high", lockup_on_high_phase, "scan_chain 7"),
    ("lockup latch bypassed", lockup_bypassed, "scan_chain 7"),
    ("chain 3 cut after 100 flops", chain_cut_short, "scan_balance"),
]

# faults that depend on the spare flops' name patterns in the command
SPARE_FAULTS = [
    ("spare flop renamed out of the spare names", spare_flop_renamed, "scan_coverage"),
    ("chained flop renamed into the spare names", chained_flop_renamed, "scan_spares"),
]


def failed_items(command, layout):
    run = subprocess.run(command + ["--def", layout], capture_output=True, text=True)
    items = set()
    for line in run.stdout.splitlines():
        match = re.match(r"FAIL (\S+(?: \d+)?)", line)
        if match:
            items.add(match.group(1))
    return run.returncode, items, run.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = [word for word in args.command if word != "--"]
    patterns = spare_patterns(command)
    faults = FAULTS + [(title, functools.partial(plant, patterns=patterns), item) for title, plant, item in SPARE_FAULTS]

    with open(args.layout) as handle:
        clean = handle.read()
    _, before, _ = failed_items(command, args.layout)

    passed = failed = 0
    with tempfile.TemporaryDirectory() as folder:
        for title, plant, item in faults:
            if any(name.startswith(item) for name in before):
                print(f"FAIL {title}: {item} already fails on the clean layout, so this fault shows nothing")
                failed += 1
                continue
            try:
                faulty = plant(clean)
            except (LookupError, AttributeError, ValueError) as error:
                print(f"FAIL {title}: could not plant it ({error})")
                failed += 1
                continue
            path = os.path.join(folder, "faulty.def")
            with open(path, "w") as handle:
                handle.write(faulty)
            code, after, _ = failed_items(command, path)
            caught = code != 0 and any(name.startswith(item) for name in after)
            print(f"{'PASS' if caught else 'FAIL'} {title}: {item} {'fails' if caught else 'does not fail'}")
            passed += caught
            failed += not caught
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
