#!/usr/bin/env python3
"""Prove that a mutant patch changes no output of one module, by a sequential miter in Yosys and ABC."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

UNDECIDED = 2
BROKEN = 3


def run(command, log, timeout=None, cwd=None):
    # abc can hang under a long TMPDIR
    environment = dict(os.environ, TMPDIR="/tmp")
    with open(log, "w") as handle:
        try:
            return subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd,
                                   env=environment)
        except subprocess.TimeoutExpired:
            return None


def patched_files(patch):
    with open(patch) as handle:
        return [line.split()[1][2:] for line in handle if line.startswith("+++ ")]


def read_design(top, models, files, name):
    return [f"read_slang --threads 1 --top {top} {' '.join(models + files)}",
            f"prep -flatten -top {top}",
            "memory_map",
            "opt_clean",
            "check -assert",
            f"rename {top} {name}",
            f"design -stash {name}"]


def counterexample(work, cex, aiger_map):
    # the trace gives each input bit as piINDEX@FRAME=VALUE; the map names the inputs by index
    names = {}
    with open(aiger_map) as handle:
        for line in handle:
            kind, index, bit, name = line.split()
            if kind == "input":
                names[int(index)] = (name, int(bit))
    frames = {}
    with open(cex) as handle:
        for line in handle:
            match = re.fullmatch(r"pi(\d+)@(\d+)=([01])", line.strip())
            if match and int(match.group(1)) in names:
                name, bit = names[int(match.group(1))]
                frames.setdefault(int(match.group(2)), {}).setdefault(name, {})[bit] = match.group(3)
    rows = []
    for frame in sorted(frames):
        words = []
        for name, bits in sorted(frames[frame].items()):
            width = max(bits) + 1
            word = "".join(bits.get(bit, "0") for bit in reversed(range(width)))
            words.append(f"{name[3:]}={int(word, 2):x}")
        rows.append(f"step {frame}: " + " ".join(words))
    with open(os.path.join(work, "counterexample.txt"), "w") as handle:
        handle.write("\n".join(rows) + "\n")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl", nargs="+", required=True, help="the module's sources, in reading order")
    parser.add_argument("--models", nargs="*", default=[], help="simulation models of the kit cells that the RTL instantiates")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--limit", type=int, default=1800, help="wall seconds for the proof")
    parser.add_argument("--expect", choices=["equal", "different"], default="equal",
                        help="different: the patch must be shown to change an output")
    parser.add_argument("--depth", type=int, default=0, help="steps of a bounded search before the proof")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--abc", default="yosys-abc")
    args = parser.parse_args()

    work = os.path.abspath(args.work)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)

    # the two copies
    missing = [path for path in patched_files(args.patch) if path not in args.rtl]
    if missing:
        print(f"the patch changes files outside --rtl: {' '.join(missing)}")
        return BROKEN
    for copy in ("gold", "mutant"):
        for path in args.rtl:
            target = os.path.join(work, copy, path)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copyfile(path, target)
    if run(["patch", "-p1", "--no-backup-if-mismatch", "-d", os.path.join(work, "mutant"), "-i", os.path.abspath(args.patch)],
           os.path.join(work, "patch.log")) != 0:
        print(f"the patch does not apply, see {work}/patch.log")
        return BROKEN
    if all(open(os.path.join(work, "gold", path)).read() == open(os.path.join(work, "mutant", path)).read() for path in args.rtl):
        print("the patch changes nothing")
        return BROKEN

    # miter: both copies start with every register and latch at zero, so that registers without a reset
    # start equal, and every input is free in every step. The clock is an input too, so the clock gates
    # keep their latches instead of becoming enables.
    models = [os.path.abspath(path) for path in args.models]
    script = read_design(args.top, models, [os.path.join(work, "gold", path) for path in args.rtl], "gold")
    script += read_design(args.top, models, [os.path.join(work, "mutant", path) for path in args.rtl], "mutant")
    script += ["design -copy-from gold -as gold gold",
               "design -copy-from mutant -as mutant mutant",
               "miter -equiv -flatten gold mutant miter",
               "hierarchy -top miter",
               "clk2fflogic",
               "setundef -zero -init",
               "check -assert",
               "techmap",
               "opt -fast",
               "simplemap",
               "dffunmap",
               "aigmap",
               "opt_clean",
               "stat",
               f"write_aiger -zinit -map {work}/miter.map {work}/miter.aig"]
    with open(os.path.join(work, "miter.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    if run([args.yosys, "-s", os.path.join(work, "miter.ys")], os.path.join(work, "miter.log")) != 0:
        print(f"no miter, see {work}/miter.log")
        return BROKEN

    # bounded search, then induction over signal correspondence, interpolation and PDR
    start = time.time()
    cex = os.path.join(work, "counterexample.cex")
    found = False
    if args.depth:
        commands = f"read_aiger {work}/miter.aig; strash; bmc3 -F {args.depth} -T {args.limit}; write_cex -n {cex}"
        code = run([args.abc, "-c", commands], os.path.join(work, "search.log"), timeout=args.limit + 60, cwd=work)
        with open(os.path.join(work, "search.log")) as handle:
            found = code is not None and re.search(r"Output \d+ of miter .* was asserted in frame", handle.read()) is not None
    if found:
        log = ""
    else:
        commands = f"read_aiger {work}/miter.aig; strash; print_stats; dprove -v; write_cex -n {cex}"
        remaining = max(1, args.limit - int(time.time() - start))
        code = run([args.abc, "-c", commands], os.path.join(work, "prove.log"), timeout=remaining, cwd=work)
        with open(os.path.join(work, "prove.log")) as handle:
            log = handle.read()
    seconds = time.time() - start

    if found or ("Networks are NOT EQUIVALENT" in log and os.path.exists(cex)):
        verdict = "different"
        rows = counterexample(work, cex, os.path.join(work, "miter.map"))
        print(f"COUNTEREXAMPLE: an output differs at step {len(rows) - 1} of the miter ({seconds:.0f} s), "
              f"see {work}/counterexample.txt")
    elif code is not None and "Networks are equivalent" in log:
        verdict = "equal"
        print(f"PROVED: no output of {args.top} differs under any inputs from a start of zeros ({seconds:.0f} s)")
    elif code is None:
        print(f"UNDECIDED: no answer within {args.limit} s")
        return UNDECIDED
    else:
        print(f"UNDECIDED: no verdict in {work}/prove.log (exit {code}, {seconds:.0f} s)")
        return UNDECIDED
    return 0 if verdict == args.expect else 1


if __name__ == "__main__":
    sys.exit(main())
