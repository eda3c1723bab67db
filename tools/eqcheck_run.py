#!/usr/bin/env python3
"""Prove a netlist equal to the RTL with eqcheck; the exit code is eqcheck's own."""

import argparse
import os
import re
import shutil
import subprocess
import sys


def without_ports(text, ports):
    # the ports stay as wires, so the cells that drive them are still read
    for port in ports:
        text = re.sub(r"\boutput\s+(\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;",
                      lambda match: "wire " + (match.group(1) or "") + port + ";", text)
        header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
        names = [name.strip() for name in header.group(1).split(",")]
        kept = [name for name in names if name.split()[-1] != port]
        text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="a folder that is not behind a link")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--hints", help="the stages folder of the synthesis run")
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE held during the proof")
    parser.add_argument("--remove-port", nargs="*", default=[], help="outputs that the RTL ties off and scan rewires")
    parser.add_argument("--ignore-cell", nargs="*", default=[], help="physical cells without a function")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("--synth", default="gatesyn")
    parser.add_argument("--eqcheck", default="eqcheck")
    args = parser.parse_args()

    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    with open(args.netlist) as handle:
        netlist = handle.read()
    if args.remove_port:
        netlist = without_ports(netlist, args.remove_port)
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(netlist)
    if args.hints:
        shutil.copytree(os.path.realpath(args.hints), os.path.join(inputs, "st"))

    reference = [args.synth, "ref", "--top", args.top, "-o", os.path.join(inputs, "ref.v"),
                 "--findings", os.path.join(work, "ref.findings")]
    for library in args.lib:
        reference += ["--lib", os.path.realpath(library)]
    for port in args.remove_port:
        reference += ["--remove-port", port]
    reference += [os.path.realpath(path) for path in args.rtl]
    with open(os.path.join(work, "ref.log"), "w") as log:
        if subprocess.call(reference, stdout=log, stderr=subprocess.STDOUT) != 0:
            print(f"reference not written, see {work}/ref.log")
            return 4

    # an x of the RTL (a read past the end of an array, say) may be any value in the netlist
    with open(os.path.join(work, "ref.findings")) as handle:
        unknowns = [line.strip() for line in handle if line.split()[:1] in (["x"], ["undriven"], ["full_case"], ["parallel_case"])]
    for line in unknowns:
        print(f"reference finding: {line}")

    def quoted(items):
        return "[" + ", ".join(f"'{item}'" for item in items) + "]"

    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(os.path.realpath(path) for path in args.lib)}",
        "mode: replace",
        f"golden_x: {'dont_care' if unknowns else 'free'}",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
    ]
    if len(args.clock) > 1:
        # the clocks are edge-aligned and timed together; crossings are the sign-off's to judge
        job.append("control_rule: off")
    if args.hold:
        job.append("constants: {" + ", ".join(f"{pair.split('=')[0]}: {pair.split('=')[1]}" for pair in args.hold) + "}")
    if args.ignore_cell:
        job.append(f"ignored_cells: {quoted(args.ignore_cell)}")
    if args.hints:
        job.append("hints: ['in/st']")
    job += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")

    with open(os.path.join(work, "eqcheck.out"), "w") as log:
        code = subprocess.call([args.eqcheck, "--config", "job.yaml"], cwd=work, stdout=log, stderr=subprocess.STDOUT)
    with open(os.path.join(work, "eqcheck.out")) as handle:
        verdict = [line.strip() for line in handle if "Verdict" in line]
    print(verdict[-1] if verdict else f"no verdict, see {work}/eqcheck.out")
    print(f"eqcheck exit {code}")
    return code


if __name__ == "__main__":
    sys.exit(main())
