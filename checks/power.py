#!/usr/bin/env python3
"""Standard-cell power of the bench's workloads on a gate-level netlist, and their ratios to full load."""

import argparse
import concurrent.futures
import glob
import os
import re
import subprocess
import sys
import time

import cell_models
import readers

FAMILIES = ["INVBUF", "SIMPLE", "AO", "OA", "SEQ"]
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
LEF_NAMES = {"LVT": "L", "RVT": "R", "SLVT": "SL", "SRAM": "SRAM"}
GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]
CELL_GROUPS = ["Clock", "Sequential", "Combinational"]
# what each bench run does with its default plusargs, for the table
WORKLOADS = {
    "workload": "back-to-back scans of 256 points over 15 angles on a loaded grid, 8 scans",
    "idle": "grid loaded and configuration committed, no scan, 12,000 core cycles",
    "partial": "scans of 64 points over 8 angles, each followed by a pause of three times its match, 8 scans",
}

HARNESS = """`timescale 1ns/1ps
module power_trace;
  {bench} bench ();
  string file;
  real from_ns;
  real to_ns;
  initial begin
    file = "power.vcd";
    from_ns = 0.0;
    to_ns = 0.0;
    void'($value$plusargs("trace_file=%s", file));
    void'($value$plusargs("trace_from_ns=%f", from_ns));
    void'($value$plusargs("trace_to_ns=%f", to_ns));
    #(from_ns);
    $dumpfile(file);
    $dumpvars(2, bench.{instance});
    #(to_ns - from_ns);
    $dumpall;
    $dumpflush;
    $display("TRACE %0.3f %0.3f", from_ns, to_ns);
    $finish;
  end
endmodule
"""


def simulate(args, listing, top, plusargs, log):
    command = [args.simulate, "--top", top, "--files", listing, "--timescale", args.timescale,
               "--seed", str(args.seed), "--threads", "1"]
    for folder in args.bench_include:
        command += ["--include", folder]
    command += plusargs
    with open(log, "w") as handle:
        handle.write("run: " + " ".join(command) + "\n")
        handle.flush()
        try:
            run = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            return None, f"ran past {args.timeout} s"
    with open(log) as handle:
        return run.returncode, handle.read()


def parse_power(path):
    text = open(path).read()
    if not text.rstrip().endswith("END"):
        readers.fail(f"{path} is incomplete")
    figures = {}
    for group in GROUPS:
        match = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
        if not match:
            readers.fail(f"{path}: no {group} row in the power report")
        figures[group] = [float(value) for value in match.groups()]
    annotated = re.search(r"^vcd\s+(\d+)", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)", text, re.M)
    if not annotated or not unannotated:
        readers.fail(f"{path}: no activity annotation summary")
    parasitics = re.search(r"^PARASITICS (.*)$", text, re.M).group(1)
    return figures, int(annotated.group(1)), int(unannotated.group(1)), parasitics


def run_test(args, test, listing, traced_listing, environment):
    prefix = os.path.join(args.out, test)
    plusargs = [f"+test={test}", f"+seed={args.seed}"]
    code, output = simulate(args, listing, args.bench_top, plusargs, prefix + ".bench.log")
    if code is None or code != 0 or "BENCH PASS" not in output or "BENCH FAIL" in output:
        return test, None, f"the bench run failed on the netlist (exit {code}), see {prefix}.bench.log"
    figures = {name: int(value) for name, value in re.findall(r"^FIGURE (\w+) (-?\d+)", output, re.M)}
    window = {}
    if args.whole_run:
        # the run's own end, less a picosecond or so, since the bench then stops the simulation itself
        period = re.search(r"core period (\d+) ps", output)
        if "cycles" not in figures or not period:
            return test, None, "the bench printed no cycle count or period"
        window = {"start": 0, "end": figures["cycles"] * int(period.group(1)) // 1000 - 1}
    else:
        for edge in ("start", "end"):
            if f"{test}_{edge}_ns" not in figures:
                return test, None, f"the bench printed no FIGURE {test}_{edge}_ns"
            window[edge] = figures[f"{test}_{edge}_ns"]
    if window["end"] <= window["start"]:
        return test, None, f"empty window {window}"
    window["figures"] = figures
    vcd = prefix + ".vcd"
    code, output = simulate(args, traced_listing, "power_trace",
                            plusargs + [f"+trace_file={vcd}", f"+trace_from_ns={window['start']}",
                                        f"+trace_to_ns={window['end']}"], prefix + ".trace.log")
    if code is None or "TRACE" not in output or not os.path.isfile(vcd):
        return test, None, f"the traced run failed (exit {code}), see {prefix}.trace.log"
    result = prefix + ".power.txt"
    if os.path.exists(result):
        os.remove(result)
    with open(prefix + ".power.log", "w") as log:
        code = subprocess.run([args.openroad, "-no_splash", "-threads", "1", "-exit", args.script],
                              env=dict(environment, CHECK_VCD=vcd, CHECK_OUT=result),
                              stdout=log, stderr=subprocess.STDOUT).returncode
    if not args.keep_vcd:
        os.remove(vcd)
    if code != 0 or not os.path.isfile(result):
        return test, None, f"the power session failed (exit {code}), see {prefix}.power.log"
    return test, (window, result), None


def check(args):
    readers.need_file(args.netlist, "netlist")
    readers.need_file(args.sdc, "constraints")
    if args.def_path:
        readers.need_file(args.def_path, "layout DEF")
    for path in args.bench_files + args.models + [args.simulate]:
        readers.need_file(path, "bench or model file")
    platform = args.platform
    os.makedirs(args.out, exist_ok=True)

    netlist = readers.Netlist(args.netlist, args.top)
    used = {cell for _, cell, _ in netlist.instances}
    flavours = sorted({FLAVOURS[match.group(1)] for cell in used
                       for match in [re.search(r"_ASAP7_75t_(L|R|SL|SRAM)$", cell)] if match})
    if not flavours:
        readers.fail(f"no standard cell of the kit in {args.netlist}")
    libraries = []
    for flavour in flavours:
        for family in FAMILIES:
            pattern = os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_{family}_{flavour}_{args.corner}_nldm_*.lib*")
            matches = sorted(glob.glob(pattern))
            if not matches:
                readers.fail(f"no Liberty file matches {pattern}")
            libraries.append(matches[-1])
    libraries.append(readers.need_file(os.path.join(platform, "lib", "NLDM", f"{args.macro}.lib"), "macro Liberty"))
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    for flavour in flavours:
        lefs += sorted(glob.glob(os.path.join(platform, "lef", f"asap7sc7p5t_28_{LEF_NAMES[flavour]}_1x_*.lef")))[-1:]
    lefs.append(os.path.join(platform, "lef", f"{args.macro}.lef"))
    for path in lefs:
        readers.need_file(path, "LEF")

    models = os.path.join(args.out, "cells.v")
    cell_models.write_models(models, used, readers.load_liberty(libraries, args.cache), {args.macro})
    harness = os.path.join(args.out, "power_trace.sv")
    with open(harness, "w") as handle:
        handle.write(HARNESS.format(bench=args.bench_top, instance=args.instance))
    listing = os.path.join(args.out, "netlist.f")
    with open(listing, "w") as handle:
        handle.write("\n".join([args.netlist, models] + args.models + args.bench_files) + "\n")
    traced_listing = os.path.join(args.out, "traced.f")
    with open(traced_listing, "w") as handle:
        handle.write("\n".join([args.netlist, models] + args.models + args.bench_files + [harness]) + "\n")

    environment = dict(os.environ, CHECK_LEFS=" ".join(lefs), CHECK_LIBS=" ".join(libraries),
                       CHECK_DEF=args.def_path or "", CHECK_NETLIST=args.netlist, CHECK_TOP=netlist.top.name,
                       CHECK_SDC=args.sdc, CHECK_SPEF=args.spef or "", CHECK_RC=os.path.join(platform, "setRC.tcl"),
                       CHECK_RULES=os.path.join(platform, "rcx_patterns.rules"),
                       CHECK_SCOPE=f"power_trace/bench/{args.instance}")
    print(f"netlist           {args.netlist}")
    print(f"layout            {args.def_path or 'none: no wire parasitics'}")
    volts, degrees = corner_of(libraries)
    print(f"corner            {args.corner} ({volts:g} V, {degrees:g} C), libraries of {' '.join(flavours)}")
    tests = [args.full] + [name for name in args.ratio]
    results = {}
    problems = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for test, outcome, problem in pool.map(lambda test: run_test(args, test, listing, traced_listing, environment),
                                               tests):
            if problem:
                problems.append(f"{test}: {problem}")
            else:
                results[test] = outcome

    rows = {}
    for test in tests:
        if test not in results:
            continue
        window, path = results[test]
        figures, annotated, unannotated, parasitics = parse_power(path)
        share = 100.0 * annotated / max(1, annotated + unannotated)
        row = {group: 1000.0 * (figures[group][0] + figures[group][1]) for group in CELL_GROUPS}
        row["Leakage"] = 1000.0 * sum(figures[group][2] for group in CELL_GROUPS)
        row["Cells"] = 1000.0 * (figures["Total"][3] - figures["Macro"][3] - figures["Pad"][3])
        row["SRAM"] = 1000.0 * figures["Macro"][3]
        row.update(window=window, share=share, parasitics=parasitics)
        rows[test] = row
        print(f"{test}: window {window['start']} to {window['end']} ns, {share:.1f}% of pins annotated, "
              f"parasitics {parasitics}")
        for group in GROUPS:
            internal, switching, leakage, total = figures[group]
            print(f"  {group:14s} {1000 * internal:9.4f} {1000 * switching:9.4f} {1000 * leakage:9.4f} "
                  f"{1000 * total:9.4f} mW")
        print(f"  standard cells {row['Cells']:9.4f} mW (the SRAM macros' own power is excluded)")
        if share < args.min_annotated:
            problems.append(f"{test}: only {share:.1f}% of pins annotated from the trace")

    full = rows[args.full]["Cells"] if args.full in rows else None
    if full is not None and full <= 0:
        problems.append(f"full load gives {full} mW")
        full = None
    print("estimate: the SRAM macros have one (typical) view, which gives their pin loads and their own power"
          + ("" if args.def_path else "; no layout, so no wire parasitics"))
    if full is not None:
        print(f"full load ({args.full})   {full:.4f} mW")
    for test, limit in args.ratio.items():
        if test in rows and full is not None:
            ratio = 100.0 * rows[test]["Cells"] / full
            rows[test]["ratio"] = ratio
            print(f"{test:18s} {rows[test]['Cells']:.4f} mW, {ratio:.1f}% of full load (limit {limit:.0f}%)")
            if ratio > limit:
                problems.append(f"{test} is {ratio:.1f}% of full load, over {limit:.0f}%")

    gating = None
    if args.gating_target:
        gating = gated_share(args, libraries)
        print(f"gated flops       {gating[0]} of {gating[1]} ({gating[2]:.1f}%, at least {args.gating_target:.0f}%)")
        if gating[2] < args.gating_target:
            problems.append(f"only {gating[2]:.1f}% of flops behind clock gates")
    # a limit that is missed stands in the table, but a run without a trustworthy figure leaves it unwritten
    if args.table:
        measured = full is not None and all(test in rows and rows[test]["share"] >= args.min_annotated
                                            for test in tests)
        if measured:
            write_table(args, tests, rows, libraries, gating)
            print(f"table             {args.table}")
        else:
            print(f"no table written to {args.table}, since a run has no trustworthy figure")

    for problem in problems:
        print(f"miss: {problem}")
    return readers.verdict("power", not problems,
                           f"full {full:.3f} mW" if full is not None else "no full-load figure")


def gated_share(args, libraries):
    command = [sys.executable, "-B", os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_gating.py"),
               "--netlist", args.netlist, "--lib"] + libraries + ["--cache", args.cache,
                                                                  "--target", str(args.gating_target)]
    output = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True).stdout
    flops = re.search(r"^flops\s+(\d+)", output, re.M)
    gated = re.search(r"^gated flops\s+(\d+)", output, re.M)
    if not flops or not gated:
        readers.fail("the clock gating count printed no flop counts:\n" + output)
    return int(gated.group(1)), int(flops.group(1)), 100.0 * int(gated.group(1)) / int(flops.group(1))


def corner_of(libraries):
    text = readers.read_text(libraries[0])
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", text)
    if not voltage or not temperature:
        readers.fail(f"{libraries[0]}: no nominal voltage or temperature")
    return float(voltage.group(1)), float(temperature.group(1))


def provenance(path):
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], stdout=subprocess.PIPE,
                            stderr=subprocess.DEVNULL, text=True).stdout.strip() or "unknown"
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], stdout=subprocess.PIPE,
                             stderr=subprocess.DEVNULL, text=True).stdout.strip()
    stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(path)))
    return f"commit {commit}{' with local changes' if changed else ''}, {os.path.basename(path)} of {stamp}"


def rst_table(header, body):
    widths = [max(len(str(line[index])) for line in [header] + body) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip() for line in body]
    return lines + [rule]


def write_table(args, tests, rows, libraries, gating):
    volts, degrees = corner_of(libraries)
    layout = args.def_path or args.netlist
    run = f"{args.run_name}, " if args.run_name else ""
    workloads = []
    for test in tests:
        window = rows[test]["window"]
        busy = window["figures"].get(f"{test}_busy_pct")
        text = WORKLOADS.get(test, "")
        if busy is not None:
            text += f", busy {busy}% of the window"
        span = window["end"] - window["start"]
        workloads.append([f"``+test={test}``", args.seed, f"{window['start']:,} to {window['end']:,}", f"{span:,}",
                          text])
    figures = []
    for test in tests:
        row = rows[test]
        limit = args.ratio.get(test)
        ratio = "100%" if test == args.full else f"{row['ratio']:.1f}% (at most {limit:.0f}%)"
        columns = CELL_GROUPS + ["Leakage", "Cells", "SRAM"]
        figures.append([test] + [f"{row[column]:.3f}" for column in columns] + [ratio])
    lines = [".. generated by checks/power.py; edit that script, not this file", "",
             f"Written by ``make check-power``: power of the {'routed' if args.def_path else 'synthesized'} netlist "
             f"({run}{provenance(layout)}) at the typical corner "
             f"({volts:g} V, {degrees:g} C), with parasitics {rows[args.full]['parasitics']}, from the testbench's "
             f"own activity in each window. Standard-cell power is the sum of the clock, sequential and "
             f"combinational groups and their leakage. The SRAMs' power comes from their typical-only view and is "
             f"an estimate.", ""]
    lines += rst_table(["Bench run", "Seed", "Window (ns)", "Length (ns)", "Workload"], workloads) + [""]
    lines += rst_table(["Run", "Clock", "Sequential", "Combinational", "Leakage", "Cells", "SRAM",
                        "Cells against full load"], figures)
    lines += ["", "Figures in mW. Pins annotated from the trace: "
              + ", ".join(f"{test} {rows[test]['share']:.1f}%" for test in tests) + "."]
    if gating:
        lines += ["", f"Flops behind clock gates: {gating[0]:,} of {gating[1]:,} ({gating[2]:.1f}%, "
                      f"at least {args.gating_target:.0f}%)."]
    with open(args.table, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top")
    parser.add_argument("--def", dest="def_path", default="", help="the netlist's layout, for its parasitics")
    parser.add_argument("--spef", default="")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--macro", default="fakeram7_256x256")
    parser.add_argument("--bench-top", default="csm_tb")
    parser.add_argument("--instance", default="dut")
    parser.add_argument("--bench-files", nargs="+", default=["tb/csm_tb.sv"])
    parser.add_argument("--bench-include", nargs="*", default=["tb"])
    parser.add_argument("--timescale", default="1ns/1ps")
    parser.add_argument("--models", nargs="*", default=["sim/fakeram7_256x256.sv"])
    parser.add_argument("--full", default="workload")
    parser.add_argument("--ratio", nargs="*", default=["idle=15", "partial=40"])
    parser.add_argument("--whole-run", action="store_true",
                        help="trace each run from its start to its end instead of the window that the bench prints")
    parser.add_argument("--gating-target", type=float, default=0.0,
                        help="percent of flops behind clock gates, counted on the netlist; 0 leaves the count out")
    parser.add_argument("--table", default="", help="reStructuredText file for the figures")
    parser.add_argument("--run-name", default="", help="the run that the table names")
    parser.add_argument("--min-annotated", type=float, default=95.0)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulate", default="tools/simulate")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--script", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "power.tcl"))
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--keep-vcd", action="store_true")
    parser.add_argument("--out", default="build/checks/power")
    parser.add_argument("--cache", default=readers.default_cache())
    args = parser.parse_args()
    args.ratio = {name: float(limit) for name, limit in (item.split("=") for item in args.ratio)}
    return readers.run_check("power", lambda: check(args))


if __name__ == "__main__":
    sys.exit(main())
