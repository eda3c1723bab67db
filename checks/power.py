#!/usr/bin/env python3
"""Power of the bench's workloads on a gate-level netlist: standard cells, SRAMs and the block, against limits."""

import argparse
import concurrent.futures
import glob
import hashlib
import json
import math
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
SESSION_FILES = [".power.txt", ".attached.txt", ".cells", ".pins", ".readouts", ".trace.json"]
# what each bench run does with its default plusargs, for the table
WORKLOADS = {
    "workload": "back-to-back scans of 256 points over 15 angles on a loaded grid, 8 scans",
    "idle": "grid loaded and configuration committed, no scan, 12,000 core cycles",
    "partial": "scans of 64 points over 8 angles, each followed by a pause of three times its match, 8 scans",
}
WINDOW_NAMES = {"workload": "full load", "idle": "idle", "partial": "partial load"}
ADJECTIVES = {"workload": "full-load", "idle": "idle", "partial": "partial-load"}

# Release 1.1 as run R12 measured it at commit ca200ee, by this script with the read-outs detached. Figures in mW,
# cells as the sum of the three groups.
RELEASE_11 = {
    "name": "release 1.1, run R12, commit ca200ee",
    "layout": "6_final.def, md5 55981cda5b3fd4aafd47917b668d1162",
    "seed": 1,
    "windows": {"workload": (11035, 76557), "idle": (11115, 22431), "partial": (5018, 76131)},
    "gated": (8125, 8153),
    "figures": {
        "workload": {"Clock": 2.459, "Sequential": 3.774, "Combinational": 5.263, "Leakage": 0.135,
                     "cells": 11.630, "sram_clock": 13.157, "sram_access": 0.060, "sram_leakage": 1.289,
                     "readout": 0.743, "srams": 15.249},
        "idle": {"Clock": 0.969, "Sequential": 0.060, "Combinational": 0.177, "Leakage": 0.167,
                 "cells": 1.373, "sram_clock": 0.000, "sram_access": 0.000, "sram_leakage": 1.289,
                 "readout": 0.000, "srams": 1.289},
        "partial": {"Clock": 1.277, "Sequential": 0.847, "Combinational": 1.254, "Leakage": 0.147,
                    "cells": 3.525, "sram_clock": 2.714, "sram_access": 0.013, "sram_leakage": 1.289,
                    "readout": 0.216, "srams": 4.232},
    },
}

# Cell-power bars that were set from release 1.0: its published figure (run R07, commit 8dcc71b, read-outs
# attached) and what run R09 measured on the same layout with the read-outs detached, in mW.
RELEASE_12 = {
    "name": "release 1.2, run R15, commit e4ec935",
    "layout": "6_final.def, md5 24dd1765f61b7902a0e5a61972a4380a",
    "seed": 1,
    "windows": {"workload": (11035, 76557), "idle": (11115, 22431), "partial": (5018, 76131)},
    "gated": (8125, 8213),
    "figures": {
        "workload": {"Clock": 2.463, "Sequential": 3.766, "Combinational": 5.272, "Leakage": 0.133,
                     "cells": 11.634, "sram_clock": 13.157, "sram_access": 0.060, "sram_leakage": 1.289,
                     "readout": 0.746, "srams": 15.251},
        "idle": {"Clock": 1.097, "Sequential": 0.061, "Combinational": 0.210, "Leakage": 0.162,
                 "cells": 1.529, "sram_clock": 0.000, "sram_access": 0.000, "sram_leakage": 1.289,
                 "readout": 0.000, "srams": 1.289},
        "partial": {"Clock": 1.379, "Sequential": 0.846, "Combinational": 1.286, "Leakage": 0.145,
                    "cells": 3.656, "sram_clock": 2.714, "sram_access": 0.013, "sram_leakage": 1.289,
                    "readout": 0.216, "srams": 4.232},
    },
}
# Release 1.3 as run R19 measured it at commit a5dfee7 (doc/power_table.rst), in mW, for the tables of other grades.
RELEASE_13 = {
    "name": "release 1.3, run R19, commit a5dfee7",
    "layout": "6_final.def, md5 743545ee500ee3b4da29a7f591b53c53",
    "seed": 1,
    "windows": {"workload": (11035, 76557), "idle": (11115, 22431), "partial": (5018, 76131)},
    "gated": (8125, 8213),
    "figures": {
        "workload": {"Clock": 2.382, "Sequential": 3.795, "Combinational": 5.273, "Leakage": 0.141,
                     "cells": 11.591, "sram_clock": 13.157, "sram_access": 0.060, "sram_leakage": 1.289,
                     "readout": 0.732, "srams": 15.238},
        "idle": {"Clock": 0.873, "Sequential": 0.062, "Combinational": 0.187, "Leakage": 0.175,
                 "cells": 1.296, "sram_clock": 0.000, "sram_access": 0.000, "sram_leakage": 1.289,
                 "readout": 0.000, "srams": 1.289},
        "partial": {"Clock": 1.184, "Sequential": 0.852, "Combinational": 1.263, "Leakage": 0.154,
                    "cells": 3.453, "sram_clock": 2.714, "sram_access": 0.013, "sram_leakage": 1.289,
                    "readout": 0.214, "srams": 4.230},
    },
}
# the releases that each figure stands beside, latest first; another grade's table also names release 1.3
EARLIER = [RELEASE_12, RELEASE_11]
# the grade that those releases belong to, named in the table of any other grade
RELEASED_GRADE = {"name": "1.06 GHz grade", "period_ps": 943}
RELEASE_10_CELLS = {"workload": (11.794, 12.113)}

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
    command += [f"+define+{define}" for define in args.define]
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
    text = readers.read_text(path)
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
    parasitics = re.search(r"^PARASITICS (.*)$", text, re.M)
    if not annotated or not unannotated:
        readers.fail(f"{path}: no activity annotation summary")
    if not parasitics:
        readers.fail(f"{path}: no PARASITICS line")
    return figures, int(annotated.group(1)), int(unannotated.group(1)), parasitics.group(1)


def run_test(args, test, listing, traced_listing, environment):
    prefix = os.path.join(args.out, test)
    plusargs = [f"+test={test}", f"+seed={args.seed}"]
    if args.bench_period_ns:
        plusargs.append(f"+period_ns={args.bench_period_ns}")
    if args.reuse:
        code, output = 0, readers.read_text(prefix + ".bench.log")
    else:
        code, output = simulate(args, listing, args.bench_top, plusargs, prefix + ".bench.log")
    if code is None or code != 0 or "BENCH PASS" not in output or "BENCH FAIL" in output:
        return test, None, [f"the bench run failed on the netlist (exit {code}), see {prefix}.bench.log"]
    figures = {name: int(value) for name, value in re.findall(r"^FIGURE (\w+) (-?\d+)", output, re.M)}
    window = {}
    period = re.search(r"core period (\d+) ps", output)
    if args.bench_period_ns and (not period or int(period.group(1)) != args.bench_period_ps):
        found = f"{period.group(1)} ps" if period else "none"
        return test, None, [f"the bench ran at a core period of {found}, not {args.bench_period_ps} ps"]
    if args.whole_run:
        # the run's own end, less a picosecond or so, since the bench then stops the simulation itself
        if "cycles" not in figures or not period:
            return test, None, ["the bench printed no cycle count or period"]
        window = {"start": 0, "end": figures["cycles"] * int(period.group(1)) // 1000 - 1}
    else:
        for edge in ("start", "end"):
            if f"{test}_{edge}_ns" not in figures:
                return test, None, [f"the bench printed no FIGURE {test}_{edge}_ns"]
            window[edge] = figures[f"{test}_{edge}_ns"]
    if window["end"] <= window["start"]:
        return test, None, [f"empty window {window}"]
    window["figures"] = figures
    if period:
        window["period_ps"] = int(period.group(1))
    files = [prefix + suffix for suffix in SESSION_FILES]
    if args.reuse:
        for path in files:
            if not os.path.isfile(path):
                return test, None, [f"nothing to reuse: no {path}"]
        return test, window, None

    vcd = prefix + ".vcd"
    code, output = simulate(args, traced_listing, "power_trace",
                            plusargs + [f"+trace_file={vcd}", f"+trace_from_ns={window['start']}",
                                        f"+trace_to_ns={window['end']}"], prefix + ".trace.log")
    if code is None or "TRACE" not in output or not os.path.isfile(vcd):
        return test, None, [f"the traced run failed (exit {code}), see {prefix}.trace.log"]
    for path in files:
        if os.path.exists(path):
            os.remove(path)
    with open(prefix + ".power.log", "w") as log:
        code = subprocess.run([args.openroad, "-no_splash", "-threads", "1", "-exit", args.script],
                              env=dict(environment, CHECK_VCD=vcd, CHECK_PREFIX=prefix),
                              stdout=log, stderr=subprocess.STDOUT).returncode
    problems = []
    if code != 0 or not all(os.path.isfile(path) for path in files[:-1]):
        problems.append(f"the power session failed (exit {code}), see {prefix}.power.log")
    else:
        problems += annotation_problems(args, prefix + ".power.txt")
        counted = trace_counts(args, vcd, prefix)
        if counted:
            problems.append(counted)
    if not args.keep_vcd:
        os.remove(vcd)
    if problems:
        return test, None, problems
    return test, window, None


def annotation_problems(args, path):
    _, annotated, unannotated, _ = parse_power(path)
    share = 100.0 * annotated / max(1, annotated + unannotated)
    return [f"only {share:.1f}% of pins annotated from the trace"] if share < args.min_annotated else []


def check(args):
    readers.need_file(args.netlist, "netlist")
    readers.need_file(args.sdc, "constraints")
    if args.bench_period_ns:
        constrained = readers.sdc_clock_periods(args.sdc).get(args.bench_clock)
        if constrained != args.bench_period_ps:
            readers.fail(f"the bench period {args.bench_period_ps} ps is not {args.bench_clock}'s in {args.sdc} "
                         f"({constrained if constrained is not None else 'no such clock'})")
    if args.def_path:
        readers.need_file(args.def_path, "layout DEF")
    for path in args.bench_files + args.models + [args.simulate]:
        readers.need_file(path, "bench or model file")
    tests = [args.full] + list(args.ratio)
    for name, limits in (("--block-limit", args.block_limit), ("--cell-limit", args.cell_limit)):
        strays = sorted(set(limits) - set(tests))
        if strays:
            readers.fail(f"{name} names {', '.join(strays)}, which is not a window of this check "
                         f"({', '.join(tests)})")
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

    args.macro_lib = libraries[-1]
    clock_pin = clock_pin_energy(args.macro_lib, args.macro)
    liberty = readers.load_liberty(libraries, args.cache)
    models = os.path.join(args.out, "cells.v")
    cell_models.write_models(models, used, liberty, {args.macro})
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
                       CHECK_SCOPE=f"power_trace/bench/{args.instance}", CHECK_MACRO=args.macro)
    print(f"netlist           {args.netlist}")
    print(f"layout            {args.def_path or 'none: no wire parasitics'}")
    volts, degrees = corner_of(libraries)
    print(f"corner            {args.corner} ({volts:g} V, {degrees:g} C), libraries of {' '.join(flavours)}")
    design = Design(netlist, liberty, args.macro)
    args.sram_clocks = design.sram_clocks()
    windows = {}
    problems = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for test, window, found in pool.map(lambda test: run_test(args, test, listing, traced_listing,
                                                                  environment), tests):
            if found:
                problems += [f"{test}: {problem}" for problem in found]
            else:
                windows[test] = window

    # figures with the read-outs detached, each window checked for activity and totals
    rows = {}
    for test in tests:
        if test not in windows:
            continue
        row, found = window_figures(args, design, test, windows[test], volts, clock_pin)
        problems += found
        if row is None:
            continue
        rows[test] = row
        print_window(test, row)
    trusted = not problems and all(test in rows for test in tests)

    # limits
    misses = []
    full = rows[args.full]["cells"] if args.full in rows else None
    if full is not None and not full > 0:
        problems.append(f"full load gives {full} mW of cell power")
        full = None
        trusted = False
    print("estimate: the SRAM macros have one (typical) view, which gives their pin loads and their own power"
          + ("" if args.def_path else "; no layout, so no wire parasitics"))
    if full is not None:
        print(f"full load ({args.full})   {full:.4f} mW cells, {rows[args.full]['block']:.4f} mW block")
    for test, limit in args.ratio.items():
        if test in rows and full is not None:
            ratio = 100.0 * rows[test]["cells"] / full
            rows[test]["ratio"] = ratio
            print(f"{test:18s} {rows[test]['cells']:.4f} mW cells, {ratio:.1f}% of full load (limit {limit:g}%)")
            if ratio > limit:
                misses.append(f"{test} is {ratio:.1f}% of full load, over {limit:g}%")
    for kind, limits in (("block", args.block_limit), ("cells", args.cell_limit)):
        for test, limit in limits.items():
            if test not in rows:
                problems.append(f"{test}: no {kind} figure to hold to {limit:g} mW")
                continue
            value = rows[test][kind]
            print(f"{test:18s} {value:.4f} mW {'block' if kind == 'block' else 'cells'} (limit {limit:g} mW)")
            if value > limit:
                what = "block power" if kind == "block" else "cell power"
                misses.append(f"{test} {what} is {value:.3f} mW, over {limit:g} mW")

    if args.breakdown:
        if trusted:
            breakdown(args, tests, windows, rows, libraries, lefs, design, volts)
        else:
            problems.append("no breakdown, since a window has no trustworthy figures")

    gating = None
    if args.gating_target:
        gating = gated_share(args, libraries)
        print(f"gated flops       {gating[0]} of {gating[1]} ({gating[2]:.1f}%, at least {args.gating_target:g}%)")
        if gating[2] < args.gating_target:
            misses.append(f"only {gating[2]:.1f}% of flops behind clock gates")
    # a limit that is missed stands in the table, but a run without a trustworthy figure leaves it unwritten
    if args.table:
        if trusted:
            write_table(args, tests, rows, libraries, gating)
            print(f"table             {args.table}")
        else:
            print(f"no table written to {args.table}, since a run has no trustworthy figure")

    for problem in problems + misses:
        print(f"miss: {problem}")
    summary = "no full-load figure"
    if full is not None:
        summary = f"full load {full:.3f} mW cells, {rows[args.full]['block']:.3f} mW block"
    return readers.verdict("power", not problems and not misses, summary)


def print_window(test, row):
    window = row["window"]
    report = row["report"]
    print(f"{test}: window {window['start']} to {window['end']} ns, {row['share']:.1f}% of pins annotated, "
          f"parasitics {row['parasitics']}")
    print("  report_power with the SRAM read-outs detached (internal, switching, leakage, total)")
    for group in GROUPS:
        values = milliwatts(report[group])
        print(f"  {group:14s} {values[0]:9.4f} {values[1]:9.4f} {values[2]:9.4f} {values[3]:9.4f} mW")
    print(f"  standard cells {row['cells']:9.4f} mW ({row['attached_cells']:.4f} mW with the read-outs attached)")
    print(f"  SRAMs          {row['srams']:9.4f} mW: clock pins {row['sram_clock']:.4f}, accesses "
          f"{row['sram_access']:.4f}, leakage {row['sram_leakage']:.4f}, read-out nets {row['readout']:.4f}")
    print(f"  block          {row['block']:9.4f} mW")
    print(f"  pin activity: " + ", ".join(f"{count} {kind}" for kind, count in sorted(row["origins"].items())))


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


def checkout():
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], stdout=subprocess.PIPE,
                            stderr=subprocess.DEVNULL, text=True).stdout.strip() or "unknown"
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], stdout=subprocess.PIPE,
                             stderr=subprocess.DEVNULL, text=True).stdout.strip()
    return f"commit {commit}{' with local changes' if changed else ''}"


def file_stamp(path):
    return f"{os.path.basename(path)} of {time.strftime('%Y-%m-%d %H:%M', time.localtime(os.path.getmtime(path)))}"


def provenance(path):
    return f"{checkout()}, {file_stamp(path)}"


def rst_table(header, body):
    widths = [max(len(str(line[index])) for line in [header] + body) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip() for line in body]
    return lines + [rule]


def heading(text, underline):
    return [text, underline * len(text), ""]


def write_table(args, tests, rows, libraries, gating):
    global EARLIER
    if args.grade:
        EARLIER = [RELEASE_13] + EARLIER
    volts, degrees = corner_of(libraries)
    layout = args.def_path or args.netlist
    run = args.run_name or layout

    def mw(value):
        return "" if value is None else f"{value:.3f}"

    def label(test):
        window = rows[test]["window"]
        return f"{run}, {window['start']:,} to {window['end']:,} ns"

    def block_of(figures):
        return figures["cells"] + figures["srams"] if "cells" in figures and "srams" in figures else None

    def ratio_of(figures, test):
        full = figures.get(args.full, {}).get("cells")
        value = figures.get(test, {}).get("cells")
        if not full or value is None:
            return ""
        return "100%" if test == args.full else f"{100.0 * value / full:.1f}%"

    def by_window(columns, keys, ratio=False):
        body = []
        for test in tests:
            sources = [(label(test), rows)] + [(release["name"], release["figures"]) for release in EARLIER]
            for first, (source, figures) in enumerate(sources):
                values = figures.get(test, {})
                line = [WINDOW_NAMES.get(test, test) if not first else "", source]
                line += [mw(block_of(values)) if key == "block" else mw(values.get(key)) for key in keys]
                body.append(line + ([ratio_of(figures, test)] if ratio else []))
        return rst_table(["Window", "Run"] + columns, body) + [""]

    lines = [".. generated by checks/power.py; edit that script, not this file", ""]
    lines += heading(f"Power figures of the {args.grade_name}" if args.grade_name else "Power figures", "=")
    command = f"make GRADE={args.grade} check-power" if args.grade else "make check-power"
    lines += [f"These figures come from ``{command}`` on the {'routed' if args.def_path else 'synthesized'} "
              f"netlist of {run} ({file_stamp(layout)}, md5 {file_md5(layout)}), with the checks at "
              f"{checkout()}. They are taken at the typical corner "
              f"({volts:g} V, {degrees:g} C), with parasitics {rows[args.full]['parasitics']}, from the testbench's "
              f"own activity in each window below, and are given in mW. The SRAM figures rest on the macro's "
              f"typical-only view and are estimates.", "",
              "Standard-cell power is the sum of report_power's clock, sequential and combinational groups, "
              "measured with the SRAM read-out pins detached from their nets. The power engine carries no activity "
              "across a macro's clock-to-output arcs, so with the read-outs attached every pin behind them shows "
              "no activity. SRAM power is the macros' own internal and leakage power, split between the clock "
              "pins and the accesses by the clock pin's energy per edge, plus the switching of the read-out nets "
              "(0.5 C V^2 times the trace's toggle rate, with C from the parasitics). Block power is the sum of "
              "the two.", "",
              "Each figure stands beside those of " + " and ".join(f"{release['name']} ({release['layout']})"
                                                          for release in EARLIER)
              + (f" of the {RELEASED_GRADE['name']}" if args.grade else "")
              + ", which were measured in the same way, with the read-outs detached and bench seed "
              + ", ".join(sorted({str(release["seed"]) for release in EARLIER})) + ".", ""]
    if args.grade:
        period = rows[args.full]["window"].get("period_ps")
        lines += [f"The testbench ran at a core period of {period} ps here and at {RELEASED_GRADE['period_ps']} ps "
                  f"for the releases, so a window of the same cycles is shorter here.", ""]

    workloads = []
    for test in tests:
        window = rows[test]["window"]
        busy = window["figures"].get(f"{test}_busy_pct")
        text = WORKLOADS.get(test, "")
        if busy is not None:
            text += f", busy {busy}% of the window"
        before = [release["windows"].get(test) for release in EARLIER]
        workloads.append([f"``+test={test}``", args.seed, f"{window['start']:,} to {window['end']:,}",
                          f"{window['end'] - window['start']:,}"]
                         + [f"{old[0]:,} to {old[1]:,}" if old else "" for old in before] + [text])
    lines += rst_table(["Bench run", "Seed", "Window (ns)", "Length (ns)"]
                       + [f"{release['name'].split(',')[0].capitalize()} window (ns)" for release in EARLIER]
                       + ["Workload"], workloads) + [""]

    # limits
    lines += heading("Limits", "-")
    body = []

    def earlier(test, key):
        found = []
        for release in EARLIER:
            reference = release["figures"]
            if key == "ratio":
                found.append(ratio_of(reference, test))
                continue
            figures = reference.get(test, {})
            value = mw(block_of(figures) if key == "block" else figures.get(key))
            found.append(f"{value} mW" if value else "")
        return found

    for test, limit in args.ratio.items():
        body.append([f"{ADJECTIVES.get(test, test).capitalize()} cell power against full load",
                     f"at most {limit:g}%", f"{rows[test]['ratio']:.1f}%", *earlier(test, "ratio"),
                     "met" if rows[test]["ratio"] <= limit else "missed"])
    for key, limits in (("block", args.block_limit), ("cells", args.cell_limit)):
        for test, limit in limits.items():
            what = "block power" if key == "block" else "cell power"
            body.append([f"{ADJECTIVES.get(test, test).capitalize()} {what}", f"at most {limit:g} mW",
                         f"{rows[test][key]:.3f} mW", *earlier(test, key),
                         "met" if rows[test][key] <= limit else "missed"])
    lines += rst_table(["Limit", "Bar", run] + [release["name"].split(",")[0].capitalize() for release in EARLIER]
                       + ["Result"], body)
    for test, limit in args.cell_limit.items():
        holders = [release["name"] for release in EARLIER
                   if round(release["figures"].get(test, {}).get("cells", -1.0), 2) == round(limit, 2)]
        if holders:
            lines += ["", f"The {ADJECTIVES.get(test, test)} cell-power bar of {limit:g} mW is the figure of "
                          f"{holders[-1]}."]
            continue
        if test not in RELEASE_10_CELLS:
            continue
        old, new = RELEASE_10_CELLS[test]
        origin = "release 1.0's published figure" if round(limit, 2) == round(old, 2) else \
            f"set against release 1.0's published {old:.3f} mW"
        lines += ["", f"The {ADJECTIVES.get(test, test)} cell-power bar of {limit:g} mW is {origin} (run R07, "
                      f"commit 8dcc71b), which left the SRAM read-outs attached. Run R09 measured {new:.2f} mW on "
                      f"that layout by the method of this table, so the bar is the "
                      f"{'stricter' if limit < new else 'looser'} one."]
    if gating:
        had = "; ".join(f"{release['name'].split(',')[0]} had {release['gated'][0]:,} of {release['gated'][1]:,} "
                        f"({100.0 * release['gated'][0] / release['gated'][1]:.1f}%)" for release in EARLIER)
        lines += ["", f"Flops behind clock gates: {gating[0]:,} of {gating[1]:,} ({gating[2]:.1f}%, "
                      f"at least {args.gating_target:g}%). {had[0].upper()}{had[1:]}."]
    lines += [""]

    # figures by window
    lines += heading("Block", "-")
    lines += by_window(["Cells", "SRAMs", "Block"], ["cells", "srams", "block"])
    lines += heading("Standard cells", "-")
    lines += by_window(["Clock", "Sequential", "Combinational", "Leakage", "Total", "Against full load"],
                       CELL_GROUPS + ["Leakage", "cells"], ratio=True)
    lines += heading("SRAMs", "-")
    lines += by_window(["Macro clock pins", "Macro accesses", "Macro leakage", "Read-out nets", "Total"],
                       ["sram_clock", "sram_access", "sram_leakage", "readout", "srams"])
    rise, fall = rows[args.full]["clock_pin_pj"]
    energy = f"{rise:.3f} pJ on every edge" if abs(rise - fall) < 5e-4 else \
        f"{rise:.3f} pJ on each rising and {fall:.3f} pJ on each falling edge"
    lines += [f"The macro's view charges {energy} that reaches its clock pin, whether or not ``{SRAM_ENABLE}`` is "
              f"set, and nothing for a read or a write beyond the toggles of its input pins.", ""]
    lines += ["Pins annotated from the trace: " + ", ".join(f"{test} {rows[test]['share']:.1f}%" for test in tests)
              + ". Every connected pin took its activity from the trace, or from the clock definition at the "
                "toggle rate that the trace shows for it, except the read-out pins, whose nets are counted with "
                "the SRAMs.", ""]

    # enables
    lines += heading("SRAM enables", "-")
    instances = sorted(rows[args.full]["sram_instances"])
    if instances:
        ports = sorted({args.sram_clocks[instance] for instance in instances})
        lines += [f"The enable rate is the share of the cycles of the SRAM's clock port ({', '.join(ports)}) with "
                  f"``{SRAM_ENABLE}`` at 1, as reads and writes (``{SRAM_WRITE}``), sampled from the same trace at "
                  f"the port's rising edges. In parentheses is the share of those cycles with a rising edge at the "
                  f"macro's own clock pin.", ""]
        body = []
        for instance in instances:
            line = [instance]
            for test in tests:
                sram = rows[test]["sram_instances"][instance]
                cycles = sram["cycles"]
                line.append(f"{100.0 * (sram['enabled'] - sram['written']) / cycles:.1f} + "
                            f"{100.0 * sram['written'] / cycles:.1f} ({100.0 * sram['edges'] / cycles:.1f})")
            body.append(line)
        lines += rst_table(["SRAM"] + [f"{WINDOW_NAMES.get(test, test)}, read + write (%)" for test in tests], body)
    else:
        lines += ["The netlist holds no SRAM."]
    with open(args.table, "w") as handle:
        handle.write("\n".join(lines) + "\n")

# instances, pins and the trace

CLASSES = [
    ("sram_clock", "SRAM clock pins"),
    ("sram_access", "SRAM accesses"),
    ("sram_leakage", "SRAM leakage"),
    ("tree_cts", "clock tree: CTS buffers"),
    ("tree_sram", "clock tree: SRAM clock buffers"),
    ("tree_balance", "clock tree: balance buffers"),
    ("tree_other", "clock tree: other buffers"),
    ("gate", "clock gates"),
    ("flop", "flops"),
    ("hold", "hold buffers"),
    ("logic", "other logic"),
    ("physical", "fill, tap and decap"),
]
TREE_NAMES = [(r"^sram_clock_buffer_", "tree_sram"), (r"_balance_buffer_\d+$", "tree_balance"),
              (r"^clkbuf_", "tree_cts")]
HOLD_PREFIX = "hold"
HOLD_CLASSES = [
    ("scan", "scan-in connection"),
    ("port", "input port to register"),
    ("register", "register to register, D pin"),
    ("gate", "clock-gate enable"),
    ("sram", "SRAM input pin"),
    ("other", "other"),
]
UNITS = [
    (r"u_lookup\.u_lane\[", "lookup lanes"),
    (r"u_lookup\.u_bank\[\d+\]\.u_arbiter\.", "bank arbiters"),
    (r"u_lookup\.u_bank\[\d+\]\.u_extract\.", "bank extract muxes"),
    (r"u_lookup\.u_bank\[\d+\]\.u_sram\.", "bank SRAM wrappers"),
    (r"u_lookup\.u_crossbar\.", "return crossbar"),
    (r"u_lookup\.u_score\.", "score"),
    (r"u_lookup\.u_feed\.", "point feed"),
    (r"u_lookup\.", "lookup control"),
    (r"u_search\.u_coarse\.", "coarse list"),
    (r"u_search\.", "search controller"),
    (r"u_rotator\.", "rotator"),
    (r"u_registers\.", "registers"),
    (r"u_axil\.", "AXI4-Lite slave"),
    (r"u_point_(input|port)\.", "point input"),
    (r"u_point_[xy]\.", "point SRAM wrappers"),
    (r"u_grid_loader\.", "grid loader"),
    (r"u_result\.", "result"),
    (r"u_resets\.", "reset control"),
]
# report_power adds its instances up in single precision, which left its total leakage 0.02% under the sum of
# its own groups on the released layout
TOLERANCE = 5e-4


class Design:
    """The netlist's connectivity, with its clock tree and the paths that its buffers sit on."""

    def __init__(self, netlist, liberty, macro):
        missing = netlist.connect(liberty)
        if {cell for cell in missing if not cell_models.PHYSICAL.match(cell)}:
            readers.fail(f"cells without Liberty: {sorted(missing)[:5]}")
        self.netlist = netlist
        self.liberty = liberty
        self.macro = macro
        self.cells = {name: cell for name, cell, _ in netlist.instances}
        self.connections = {name: connections for name, _, connections in netlist.instances}
        self.forward_memo = {}
        self.unit_memo = {}
        self.find_clock_tree()
        if self.tied_clock_pins:
            print(f"clock pins tied constant, left out of the tree: {len(self.tied_clock_pins)} "
                  f"(such as {self.tied_clock_pins[0]})")

    def cell(self, instance):
        return self.liberty.get(self.cells[instance])

    def is_tie(self, instance):
        cell = self.cell(instance)
        return cell is not None and not any(info["direction"] == "input" for info in cell["pins"].values())

    def is_buffer(self, instance):
        cell = self.cell(instance)
        return cell is not None and readers.buffer_kind(cell) is not None

    def net(self, instance, pin):
        bits = self.connections[instance].get(pin)
        return self.netlist.find(bits[0]) if bits else None

    def input_net(self, instance):
        return self.net(instance, readers.input_pins(self.cell(instance))[0])

    def output_net(self, instance):
        return self.net(instance, readers.output_pins(self.cell(instance))[0])

    def output_pins(self, instance):
        cell = self.cell(instance)
        return [f"{instance}/{pin}" for pin in readers.output_pins(cell) if self.connections[instance].get(pin)]

    def forward(self, instance):
        """The first pins past a buffer that are not buffer inputs, with the buffers in between."""
        if instance in self.forward_memo:
            return self.forward_memo[instance]
        ends = []
        chain = []
        nets = [self.output_net(instance)]
        seen = set()
        while nets:
            net = nets.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for load, pin in self.netlist.loads.get(net, []):
                if load != "port" and self.is_buffer(load):
                    chain.append(load)
                    nets.append(self.output_net(load))
                else:
                    ends.append((load, pin))
        self.forward_memo[instance] = (ends, chain)
        return ends, chain

    def backward(self, instance):
        """The first driver behind a buffer that is not a buffer, and the net that it drives."""
        net = self.input_net(instance)
        seen = set()
        while net not in seen:
            seen.add(net)
            drivers = self.netlist.drivers.get(net, [])
            if len(drivers) != 1:
                return None, net
            driver, pin = drivers[0]
            if driver == "port" or not self.is_buffer(driver):
                return (driver, pin), net
            net = self.input_net(driver)
        return None, net

    def find_clock_tree(self):
        """Clock nets from every clock pin back through buffers and inverters to a clock gate or a port."""
        self.sinks = {}
        self.tied_clock_pins = []
        pending = []
        for name, cell_name, connections in self.netlist.instances:
            cell = self.liberty.get(cell_name)
            if cell is None:
                continue
            for pin, info in cell["pins"].items():
                if info["direction"] != "input" or not info["clock"] or not connections.get(pin):
                    continue
                kind = "gate" if cell["icg"] else "flop" if cell["ff"] else "sram" if cell_name == self.macro \
                    else "other"
                net = self.netlist.find(connections[pin][0])
                # a spare flop's clock pin is tied low and carries no clock
                drivers = self.netlist.drivers.get(net, [])
                if len(drivers) == 1 and drivers[0][0] != "port" and self.is_tie(drivers[0][0]):
                    self.tied_clock_pins.append(f"{name}/{pin}")
                    continue
                self.sinks.setdefault(net, []).append((name, pin, kind))
                pending.append(net)
        self.clock_driver = {}
        while pending:
            net = pending.pop()
            if net in self.clock_driver:
                continue
            drivers = self.netlist.drivers.get(net, [])
            if len(drivers) != 1:
                readers.fail(f"clock net {net} has {len(drivers)} drivers")
            driver, pin = drivers[0]
            if driver == "port":
                self.clock_driver[net] = ("port", pin)
            elif self.cell(driver)["icg"]:
                self.clock_driver[net] = ("gate", driver)
            elif self.is_buffer(driver):
                self.clock_driver[net] = ("buffer", driver)
                pending.append(self.input_net(driver))
            else:
                readers.fail(f"clock net {net} is driven by {self.cells[driver]} {driver}/{pin}, "
                             f"neither a buffer, a clock gate nor a port")
        self.tree = {driver: net for net, (kind, driver) in self.clock_driver.items() if kind == "buffer"}
        self.children = {}
        for buffer in self.tree:
            self.children.setdefault(self.input_net(buffer), []).append(buffer)
        self.gated = {buffer: self.root_of(self.input_net(buffer))[0] == "gate" for buffer in self.tree}
        self.below_memo = {}

    def root_of(self, net):
        while self.clock_driver[net][0] == "buffer":
            net = self.input_net(self.clock_driver[net][1])
        return self.clock_driver[net]

    def clock_port(self, net):
        """The port at the top of a clock net, through buffers and clock gates, or None."""
        seen = set()
        kind, driver = self.root_of(net)
        while kind == "gate" and driver not in seen:
            seen.add(driver)
            pins = [pin for pin, info in self.cell(driver)["pins"].items()
                    if info["direction"] == "input" and info["clock"]]
            net = self.net(driver, pins[0]) if len(pins) == 1 else None
            if net not in self.clock_driver:
                return None
            kind, driver = self.root_of(net)
        return driver if kind == "port" else None

    def sram_clocks(self):
        ports = {}
        for net, sinks in self.sinks.items():
            for instance, _, kind in sinks:
                if kind == "sram":
                    port = self.clock_port(net)
                    if port:
                        ports[instance] = port
        return ports

    def below(self, net):
        """Buffers and sinks of the tree under a clock net, down to the clock gates."""
        if net not in self.below_memo:
            buffers = []
            sinks = list(self.sinks.get(net, []))
            for buffer in self.children.get(net, []):
                inner_buffers, inner_sinks = self.below(self.tree[buffer])
                buffers += [buffer] + inner_buffers
                sinks += inner_sinks
            self.below_memo[net] = (buffers, sinks)
        return self.below_memo[net]

    def cell_class(self, instance):
        cell_name = self.cells[instance]
        cell = self.liberty.get(cell_name)
        if cell is None:
            return "physical"
        if instance in self.tree:
            for pattern, label in TREE_NAMES:
                if re.search(pattern, instance):
                    return label
            return "tree_other"
        if cell["icg"]:
            return "gate"
        if cell["ff"] or cell["latch"]:
            return "flop"
        if instance.startswith(HOLD_PREFIX) and self.is_buffer(instance):
            return "hold"
        return "logic"

    def unit(self, instance):
        """The unit of a cell by its flattened name; a buffer that the flow added takes the unit that it drives."""
        if instance in self.unit_memo:
            return self.unit_memo[instance]
        self.unit_memo[instance] = "top level"
        label = None
        if instance in self.tree:
            label = "clock tree"
        elif self.cells[instance] == self.macro:
            label = "point SRAM inputs" if re.match(r"u_point_", instance) else "bank SRAM inputs"
        else:
            for pattern, name in UNITS:
                if re.match(pattern, instance):
                    label = name
                    break
        if label is None and self.is_buffer(instance):
            ends, _ = self.forward(instance)
            inside = [end for end, _ in ends if end != "port"]
            label = self.unit(inside[0]) if inside else "ports" if ends else "top level"
        self.unit_memo[instance] = label or "top level"
        return self.unit_memo[instance]

    def hold_path(self, instance):
        """Path class of a hold buffer, from the pins past its chain and the driver behind it."""
        ends, chain = self.forward(instance)
        source, source_net = self.backward(instance)
        classes = set()
        for end, pin in ends:
            cell = None if end == "port" else self.cell(end)
            if cell is None:
                classes.add("other")
            elif self.cells[end] == self.macro:
                classes.add("sram")
            elif cell["icg"] and not cell["pins"][pin.split("[")[0]]["clock"] and pin != "SE":
                classes.add("gate")
            elif cell["ff"] and pin == "SI":
                classes.add("scan")
            elif cell["ff"] and pin == "D":
                classes.add("port" if source and source[0] == "port" else "register")
            else:
                classes.add("other")
        # a buffer that also serves a functional pin is counted with that pin
        for label in ("sram", "gate", "port", "register", "other", "scan"):
            if label in classes:
                return label, ends, chain, source, source_net, classes - {label}
        return "other", ends, chain, source, source_net, set()


def read_table(path, columns):
    rows = {}
    for number, line in enumerate(readers.read_text(path).splitlines(), 1):
        words = line.split()
        if len(words) != columns:
            readers.fail(f"{path}:{number}: unreadable line '{line[:80]}'")
        rows[words[0].replace("\\", "")] = words[1:]
    return rows


def group_body(text, start):
    depth = 1
    for brace in re.finditer(r"[{}]", text[start:]):
        depth += 1 if brace.group() == "{" else -1
        if not depth:
            return text[start:start + brace.start()]
    readers.fail("unbalanced braces in a Liberty group")


def clock_pin_energy(path, cell_name):
    """Energy of one rise and of one fall at a macro's clock pin, in joules, where it does not depend on the slew."""
    text = readers.read_text(path)
    units = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
    volts = re.search(r'voltage_unit\s*:\s*"?([\d.]+)\s*(m?V)', text)
    if not units or not volts:
        readers.fail(f"{path}: no capacitance or voltage unit")
    farads = float(units.group(1)) * {"pf": 1e-12, "ff": 1e-15}[units.group(2).lower()]
    volt = float(volts.group(1)) * (1e-3 if volts.group(2) == "mV" else 1.0)
    cell = re.search(rf"\bcell\s*\(\s*\"?{re.escape(cell_name)}\"?\s*\)\s*{{", text)
    if not cell:
        readers.fail(f"{path}: no cell {cell_name}")
    cell_text = group_body(text, cell.end())
    for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*{", cell_text):
        body = group_body(cell_text, pin.end())
        if not re.search(r"\bclock\s*:\s*true", body):
            continue
        if len(re.findall(r"\binternal_power\s*\(", body)) != 1 or re.search(r"\bwhen\s*:", body):
            readers.fail(f"{path}: {pin.group(1)} has other than one unconditional internal power group")
        energies = []
        for edge in ("rise_power", "fall_power"):
            table = re.search(rf"\b{edge}\s*\([^)]*\)\s*{{.*?values\s*\((.*?)\)", body, re.S)
            values = {float(value) for value in re.findall(r"-?\d+(?:\.\d*)?(?:[eE]-?\d+)?", table.group(1))} \
                if table else set()
            if len(values) != 1:
                readers.fail(f"{path}: the {edge} of {pin.group(1)} is missing or depends on the slew")
            energies.append(values.pop() * farads * volt * volt)
        return pin.group(1), energies[0], energies[1]
    readers.fail(f"{path}: {cell_name} has no clock pin")


SRAM_ENABLE = "ce_in"
SRAM_WRITE = "we_in"


def trace_counts(args, vcd, prefix):
    """Reads the trace for each SRAM's enables at the rising edges of the clock port that it runs on, for the
    edges that reach its own clock pin past its clock gate, and for the transitions of the pins whose activity
    the power engine takes from the clock instead of the trace. Returns a problem or None."""
    macros = sorted(name for name, fields in read_table(prefix + ".cells", 5).items() if fields[0] == args.macro)
    unclocked = sorted(set(macros) - set(args.sram_clocks))
    if unclocked:
        return f"no clock port found for {unclocked[0]}"
    clock_name = clock_pin_energy(args.macro_lib, args.macro)[0]
    clocked = [name for name, fields in read_table(prefix + ".pins", 5).items() if fields[3] == "clock"]
    root = ("power_trace", "bench", args.instance)
    wanted = {}
    for name in clocked:
        instance, _, pin = name.rpartition("/")
        wanted.setdefault((root + ((instance,) if instance else ()), pin), []).append(("pin", name))
    for macro in macros:
        for role, pin in (("clock", clock_name), ("enable", SRAM_ENABLE), ("write", SRAM_WRITE)):
            wanted.setdefault((root + (macro,), pin), []).append(("sram", macro, role))
    for port in sorted({args.sram_clocks[macro] for macro in macros}):
        wanted.setdefault((root, port), []).append(("port", port))

    codes = {}
    scope = []
    timescale = None
    with open(vcd) as handle:
        tokens = []
        for line in handle:
            tokens += line.split()
            if "$enddefinitions" in tokens:
                break
            if tokens[-1] != "$end":
                continue
            if tokens[0] == "$scope":
                scope.append(tokens[2])
            elif tokens[0] == "$upscope":
                scope.pop()
            elif tokens[0] == "$timescale":
                match = re.fullmatch(r"(\d+)\s*(s|ms|us|ns|ps|fs)", "".join(tokens[1:-1]))
                if match:
                    timescale = int(match.group(1)) * {"s": 1, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12,
                                                       "fs": 1e-15}[match.group(2)]
            elif tokens[0] == "$var":
                codes.setdefault(tokens[3], []).extend(wanted.get((tuple(scope), tokens[4]), []))
            tokens = []
        codes = {code: keys for code, keys in codes.items() if keys}
        found = {key for keys in codes.values() for key in keys}
        missing = sorted(" ".join(key[1:]) for keys in wanted.values() for key in keys if key not in found)
        if timescale is None:
            return f"{vcd}: no timescale"
        if missing:
            return f"{vcd}: {len(missing)} signals not in the trace, such as {missing[0]}"

        role_code = {}
        port_code = {}
        for code, keys in codes.items():
            for key in keys:
                if key[0] == "sram":
                    role_code[(key[1], key[2])] = code
                elif key[0] == "port":
                    port_code[key[1]] = code
        pin_clocks = {role_code[(macro, "clock")]: macro for macro in macros}
        port_clocks = {}
        for macro in macros:
            port_clocks.setdefault(port_code[args.sram_clocks[macro]], []).append(macro)
        settled = {}
        current = {}
        changed = set()
        transitions = dict.fromkeys(codes, 0)
        srams = {macro: {"cycles": 0, "edges": 0, "enabled": 0, "written": 0, "unknown": 0} for macro in macros}
        first = last = None

        def settle():
            for code in changed:
                old = settled.get(code)
                new = current[code]
                if old is not None and old != new and old in "01" and new in "01":
                    transitions[code] += 1
                if old != "0" or new != "1":
                    continue
                if code in pin_clocks:
                    srams[pin_clocks[code]]["edges"] += 1
                for macro in port_clocks.get(code, []):
                    counts = srams[macro]
                    counts["cycles"] += 1
                    enable = settled.get(role_code[(macro, "enable")], "x")
                    write = settled.get(role_code[(macro, "write")], "x")
                    if enable == "1":
                        counts["enabled"] += 1
                        if write == "1":
                            counts["written"] += 1
                        elif write != "0":
                            counts["unknown"] += 1
                    elif enable != "0":
                        counts["unknown"] += 1
            for code in changed:
                settled[code] = current[code]
            changed.clear()

        for line in handle:
            head = line[:1]
            if head == "#":
                settle()
                last = int(line[1:])
                if first is None:
                    first = last
            elif head in "01xzXZ":
                code = line[1:].strip()
                if code in codes:
                    current[code] = head.lower()
                    changed.add(code)
            elif head in "bB":
                value, code = line[1:].split()
                if code in codes:
                    current[code] = value[-1].lower()
                    changed.add(code)
        settle()
    if first is None or last <= first:
        return f"{vcd}: no time steps"
    counts = {"timescale_s": timescale, "first": first, "last": last, "duration_s": (last - first) * timescale,
              "srams": srams, "transitions": {}}
    for code, keys in codes.items():
        for key in keys:
            if key[0] == "pin":
                counts["transitions"][key[1]] = transitions[code]
    with open(prefix + ".trace.json.tmp", "w") as handle:
        json.dump(counts, handle, indent=1)
    os.replace(prefix + ".trace.json.tmp", prefix + ".trace.json")
    return None


def columns_add(total, values):
    for index, value in enumerate(values):
        total[index] += value


def milliwatts(values):
    return [1000.0 * value for value in values]



def window_figures(args, design, test, window, volts, clock_pin):
    """One window's figures in mW with the read-outs detached, and the problems that make them untrustworthy.
    The instance, pin and class figures that the breakdown goes on with stay in watts."""
    prefix = os.path.join(args.out, test)
    problems = []
    report, annotated, unannotated, parasitics = parse_power(prefix + ".power.txt")
    attached = parse_power(prefix + ".attached.txt")[0]
    share = 100.0 * annotated / max(1, annotated + unannotated)
    problems += [f"{test}: {problem}" for problem in annotation_problems(args, prefix + ".power.txt")]
    cells = read_table(prefix + ".cells", 5)
    pins = read_table(prefix + ".pins", 5)
    readouts = read_table(prefix + ".readouts", 6)
    with open(prefix + ".trace.json") as handle:
        trace = json.load(handle)

    # every cell once, and every connected pin with its activity from the trace
    if set(cells) != set(design.cells):
        strays = sorted(set(cells) ^ set(design.cells))
        problems.append(f"{test}: {len(strays)} cells differ between the netlist and the power session, "
                        f"such as {strays[0]}")
        return None, problems
    origins = {}
    strays = []
    duration = trace["duration_s"]

    def check_pin(name):
        if name in readouts:
            return
        fields = pins.get(name)
        if fields is None:
            strays.append(f"{name} (not in the power session)")
            return
        density, origin = float(fields[1]), fields[3]
        origins[origin] = origins.get(origin, 0) + 1
        if origin in ("vcd", "constant"):
            return
        if origin == "clock" and name in trace["transitions"]:
            seen = trace["transitions"][name] / duration
            if abs(seen - density) <= 0.002 * density + 2.0 / duration:
                return
            strays.append(f"{name} (clock activity {density:.4g}/s, the trace {seen:.4g}/s)")
            return
        strays.append(f"{name} ({origin} activity {density:.4g}/s)")

    for net, entries in list(design.netlist.drivers.items()) + list(design.netlist.loads.items()):
        if net.startswith("$const"):
            continue
        for instance, pin in entries:
            check_pin(pin if instance == "port" else f"{instance}/{pin}")
    if strays:
        problems.append(f"{test}: {len(strays)} pins without activity from the trace, such as "
                        + ", ".join(strays[:4]))

    # classes, with each macro split into its clock pin and its accesses
    classes = {key: [0.0, 0.0, 0.0] for key, _ in CLASSES}
    counts = dict.fromkeys(classes, 0)
    srams = {}
    for instance, (cell_name, internal, switching, leakage) in cells.items():
        values = [float(internal), float(switching), float(leakage)]
        if not all(math.isfinite(value) for value in values):
            problems.append(f"{test}: {instance} has no finite power ({internal}, {switching}, {leakage})")
            continue
        if cell_name == args.macro:
            density = float(pins[f"{instance}/{clock_pin[0]}"][1])
            clock = density / 2.0 * (clock_pin[1] + clock_pin[2])
            if clock > values[0] * (1 + TOLERANCE):
                problems.append(f"{test}: {instance} clock pin {clock:.4g} W over its internal power {values[0]:.4g} W")
            srams[instance] = {"clock": clock, "access": values[0] - clock + values[1], "leakage": values[2]}
            columns_add(classes["sram_clock"], [clock, 0.0, 0.0])
            columns_add(classes["sram_access"], [values[0] - clock, values[1], 0.0])
            columns_add(classes["sram_leakage"], [0.0, 0.0, values[2]])
            for key in ("sram_clock", "sram_access", "sram_leakage"):
                counts[key] += 1
            continue
        key = design.cell_class(instance)
        columns_add(classes[key], values)
        counts[key] += 1
    total = [0.0, 0.0, 0.0]
    for values in classes.values():
        columns_add(total, values)
    for index, column in enumerate(["internal", "switching", "leakage"]):
        expected = report["Total"][index]
        if abs(total[index] - expected) > TOLERANCE * abs(expected) + 1e-9:
            problems.append(f"{test}: the classes' {column} power {total[index]:.6e} W does not add up to "
                            f"report_power's {expected:.6e} W")

    # read-out nets, outside report_power
    readout_power = {}
    for pin, (net, capacitance, density, _, origin) in readouts.items():
        if origin != "vcd":
            problems.append(f"{test}: read-out net {net} has {origin} activity")
        instance = pin.rpartition("/")[0]
        readout_power[instance] = readout_power.get(instance, 0.0) + 0.5 * float(capacitance) * volts * volts \
            * float(density)
    for instance in sorted(set(readout_power) - set(srams)):
        problems.append(f"{test}: read-out pins of {instance}, which is no {args.macro}")
    for instance in srams:
        srams[instance]["readout"] = readout_power.get(instance, 0.0)
        enables = trace["srams"].get(instance)
        if not enables or not enables.get("cycles"):
            problems.append(f"{test}: no edge of the clock port of {instance} in the trace")
            continue
        if enables["unknown"]:
            problems.append(f"{test}: {instance} has an unknown enable or write at {enables['unknown']} edges")
        srams[instance].update(enables)

    # the table's figures, each checked against report_power's own totals
    row = {group: 1000.0 * (report[group][0] + report[group][1]) for group in CELL_GROUPS}
    row["Leakage"] = 1000.0 * sum(report[group][2] for group in CELL_GROUPS)
    row["cells"] = 1000.0 * sum(report[group][3] for group in CELL_GROUPS)
    row["attached_cells"] = 1000.0 * (attached["Total"][3] - attached["Macro"][3] - attached["Pad"][3])
    for key, part in (("sram_clock", "clock"), ("sram_access", "access"), ("sram_leakage", "leakage"),
                      ("readout", "readout")):
        row[key] = 1000.0 * sum(sram[part] for sram in srams.values())
    macros = row["sram_clock"] + row["sram_access"] + row["sram_leakage"]
    row["srams"] = macros + row["readout"]
    row["block"] = row["cells"] + row["srams"]
    slack = 1000.0 * TOLERANCE * report["Total"][3] + 1e-6
    outside = 1000.0 * (report["Total"][3] - report["Macro"][3] - report["Pad"][3])
    if abs(row["cells"] - outside) > slack:
        problems.append(f"{test}: the clock, sequential and combinational groups ({row['cells']:.6f} mW) do not add "
                        f"up to report_power's total less its macros and pads ({outside:.6f} mW)")
    if abs(macros - 1000.0 * report["Macro"][3]) > slack:
        problems.append(f"{test}: the macros' clock pins, accesses and leakage ({macros:.6f} mW) do not add up to "
                        f"report_power's macro group ({1000.0 * report['Macro'][3]:.6f} mW)")
    for key, value in row.items():
        if not math.isfinite(value) or value < 0.0:
            problems.append(f"{test}: {key} comes out at {value} mW")
    row.update(window=window, share=share, parasitics=parasitics, report=report, origins=origins,
               sram_instances=srams, clock_pin_pj=[clock_pin[1] * 1e12, clock_pin[2] * 1e12],
               context={"cells": cells, "pins": pins, "classes": classes, "counts": counts, "total": total})
    return row, problems


def window_breakdown(args, design, row, areas):
    """Cell power of one window by unit, hold buffer path and clock branch, in watts."""
    cells = row["context"]["cells"]
    pins = row["context"]["pins"]
    srams = row["sram_instances"]
    period = row["window"].get("period_ps")
    if not period:
        readers.fail("the bench printed no core period")

    def power_of(instances):
        values = [0.0, 0.0, 0.0]
        for instance in instances:
            columns_add(values, [float(value) for value in cells[instance][1:]])
        return values

    def density_of(pin_names):
        return [float(pins[name][1]) if name in pins else 0.0 for name in pin_names]

    # units
    units = {}
    for instance in design.cells:
        if design.cells[instance] == args.macro or design.cell_class(instance) == "physical":
            continue
        unit = units.setdefault(design.unit(instance), {"cells": 0, "hold": 0, "power": [0.0, 0.0, 0.0],
                                                         "hold_power": [0.0, 0.0, 0.0]})
        unit["cells"] += 1
        values = [float(value) for value in cells[instance][1:]]
        columns_add(unit["power"], values)
        if design.cell_class(instance) == "hold":
            unit["hold"] += 1
            columns_add(unit["hold_power"], values)

    # hold buffers by the path they sit on
    holds = {label: {"count": 0, "mixed": {}, "masters": {}, "area": 0.0, "power": [0.0, 0.0, 0.0], "toggling": 0,
                     "toggles": 0.0, "sources": {}, "units": {}} for label, _ in HOLD_CLASSES}
    for instance in design.cells:
        if design.cell_class(instance) != "hold":
            continue
        label, _, _, source, source_net, mixed = design.hold_path(instance)
        entry = holds[label]
        entry["count"] += 1
        for other in mixed:
            entry["mixed"][other] = entry["mixed"].get(other, 0) + 1
        master = design.cells[instance]
        entry["masters"][master] = entry["masters"].get(master, 0) + 1
        entry["area"] += areas.get(master, 0.0)
        values = [float(value) for value in cells[instance][1:]]
        columns_add(entry["power"], values)
        toggles = sum(density_of(design.output_pins(instance))) * period * 1e-12
        entry["toggles"] += toggles
        entry["toggling"] += toggles > 0
        if source is None:
            where, unit = f"net {source_net} (no single driver)", "none"
        elif source[0] == "port":
            where, unit = f"port {source[1]}", "ports"
        else:
            where, unit = f"{source[0]}/{source[1]}", design.unit(source[0])
        for key, name in (("sources", where), ("units", unit)):
            mine = entry[key].setdefault(name, [0, 0.0, 0.0])
            mine[0] += 1
            mine[1] += sum(values)
            mine[2] += toggles

    # clock tree: ungated and gated, and branches that switch over closed gates and idle sinks
    tree = {"ungated": [0.0, 0.0, 0.0], "gated": [0.0, 0.0, 0.0], "ungated_buffers": 0, "gated_buffers": 0}
    for buffer in design.tree:
        side = "gated" if design.gated[buffer] else "ungated"
        columns_add(tree[side], [float(value) for value in cells[buffer][1:]])
        tree[side + "_buffers"] += 1

    def sink_idle(instance, pin, kind):
        if kind in ("gate", "flop"):
            return sum(density_of(design.output_pins(instance))) == 0.0
        if kind == "sram":
            return srams.get(instance, {}).get("enabled", 1) == 0
        return False

    idle_nets = {}
    for net in design.clock_driver:
        _, sinks = design.below(net)
        idle_nets[net] = bool(sinks) and all(sink_idle(*sink) for sink in sinks)
    branches = []
    for buffer, net in design.tree.items():
        if not idle_nets[net] or design.gated[buffer]:
            continue
        if sum(density_of(design.output_pins(buffer))) == 0.0:
            continue
        parent = design.input_net(buffer)
        if idle_nets.get(parent) and design.clock_driver[parent][0] == "buffer":
            continue
        buffers, sinks = design.below(net)
        members = [buffer] + buffers
        kinds = {}
        for _, _, kind in sinks:
            kinds[kind] = kinds.get(kind, 0) + 1
        sink_cells = [instance for instance, _, kind in sinks if kind != "sram"]
        sram_clock = sum(srams[instance]["clock"] for instance, _, kind in sinks if kind == "sram")
        branches.append({"buffer": buffer, "net": net, "buffers": len(members), "power": power_of(members),
                         "sinks": kinds, "sink_power": power_of(sink_cells), "sram_clock": sram_clock})
    branches.sort(key=lambda branch: -sum(branch["power"]))

    context = row["context"]
    report = row["report"]
    return {"classes": context["classes"], "counts": context["counts"], "total": context["total"],
            "report_total": report["Total"][:3], "cells": row["cells"] / 1000.0,
            "attached_cells": row["attached_cells"] / 1000.0, "srams": srams, "units": units, "holds": holds,
            "tree": tree, "branches": branches, "origins": row["origins"], "period_ps": period}


def file_md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def breakdown(args, tests, windows, rows, libraries, lefs, design, volts):
    """Power of each window by cell class, unit, hold path and clock branch, with the SRAMs' enable rates."""
    degrees = corner_of(libraries)[1]
    areas = {name: macro["width"] * macro["height"] for name, macro in readers.read_lef_macros(lefs).items()}
    layout = args.def_path or args.netlist
    origin = {"layout": layout, "md5": file_md5(layout), "run": args.run_name, "checkout": provenance(layout),
              "corner": f"{args.corner} ({volts:g} V, {degrees:g} C)", "seed": args.seed,
              "clock_pin_energy_pj": rows[tests[0]]["clock_pin_pj"]}
    print(f"breakdown         {layout} (md5 {origin['md5']}), {len(design.tree)} clock tree buffers, "
          f"{sum(1 for instance in design.cells if design.cell_class(instance) == 'hold')} hold buffers")
    figures_of = {}
    for test in tests:
        figures = window_breakdown(args, design, rows[test], areas)
        figures["window"] = {key: windows[test][key] for key in ("start", "end")}
        figures["provenance"] = {key: origin[key] for key in ("layout", "md5", "run", "checkout")}
        figures_of[test] = figures
        print(f"{test}: by cell class (internal, switching, leakage, total)")
        for key, label in CLASSES:
            values = milliwatts(figures["classes"][key])
            print(f"  {label:36s} {values[0]:9.4f} {values[1]:9.4f} {values[2]:9.4f} {sum(values):9.4f} mW")
        for label, values in (("sum of classes", figures["total"]), ("report_power", figures["report_total"])):
            values = milliwatts(values)
            print(f"  {label:36s} {values[0]:9.4f} {values[1]:9.4f} {values[2]:9.4f} {sum(values):9.4f} mW")
        readout = 1000.0 * sum(sram["readout"] for sram in figures["srams"].values())
        print(f"  SRAM read-out nets, outside report_power {readout:.4f} mW")

    output = {"provenance": origin, "windows": figures_of}
    path = os.path.join(args.out, "breakdown.json")
    with open(path, "w") as handle:
        json.dump(output, handle, indent=1, default=list)
    write_breakdown_tables(tests, figures_of, origin, os.path.join(args.out, "breakdown.rst"))
    print(f"breakdown files   {path}, {os.path.join(args.out, 'breakdown.rst')}")


def write_breakdown_tables(tests, windows, origin, path):
    def mw(value, digits=3):
        return f"{1000.0 * value:.{digits}f}"

    run = f"{origin['run']}, " if origin["run"] else ""
    lines = [".. generated by checks/power.py --breakdown", "",
             f"Layout {run}{origin['layout']} (md5 {origin['md5']}), checks at {origin['checkout']}, corner "
             f"{origin['corner']}, bench seed {origin['seed']}. Windows: "
             + ", ".join(f"{test} {windows[test]['window']['start']:,} to {windows[test]['window']['end']:,} ns"
                         for test in tests)
             + ". Figures in mW, the SRAM's from its typical-only view (estimates).", ""]

    for test in tests:
        figures = windows[test]
        body = []
        for key, label in CLASSES:
            values = figures["classes"][key]
            body.append([label, f"{figures['counts'][key]:,}"] + [mw(value) for value in values] + [mw(sum(values))])
        body.append(["sum of classes", ""] + [mw(value) for value in figures["total"]] + [mw(sum(figures["total"]))])
        body.append(["report_power", ""] + [mw(value) for value in figures["report_total"]]
                    + [mw(sum(figures["report_total"]))])
        readout = sum(sram["readout"] for sram in figures["srams"].values())
        body.append(["SRAM read-out nets (outside report_power)", ""] + ["", mw(readout), "", mw(readout)])
        lines += [f"{test}: by cell class", "", *rst_table(["Class", "Cells", "Internal", "Switching", "Leakage",
                                                            "Total"], body), ""]

    names = sorted({unit for figures in windows.values() for unit in figures["units"]},
                   key=lambda unit: -sum(windows[tests[0]]["units"].get(unit, {"power": [0.0]})["power"]))
    body = []
    for unit in names:
        first = windows[tests[0]]["units"].get(unit, {"cells": 0, "hold": 0})
        body.append([unit, f"{first['cells']:,}", f"{first['hold']:,}"]
                    + [mw(sum(windows[test]["units"][unit]["power"])) if unit in windows[test]["units"] else ""
                       for test in tests]
                    + [mw(sum(windows[tests[0]]["units"][unit]["hold_power"]))])
    lines += ["Cell power by unit", "", *rst_table(["Unit", "Cells", "Hold buffers"] + tests
                                                   + [f"Hold buffers, {tests[0]}"], body), ""]

    body = []
    for key, label in HOLD_CLASSES:
        entry = windows[tests[0]]["holds"][key]
        row = [label, f"{entry['count']:,}", f"{entry['area']:.1f}"]
        for test in tests:
            hold = windows[test]["holds"][key]
            count = max(1, hold["count"])
            row += [mw(sum(hold["power"])),
                    f"{hold['toggles'] / count:.3f} ({100.0 * hold['toggling'] / count:.0f}%)"]
        body.append(row)
    header = ["Path", "Buffers", "Area (um2)"]
    for test in tests:
        header += [test, "Toggles a cycle"]
    lines += ["Hold buffers by path", "", *rst_table(header, body), ""]
    for key, label in HOLD_CLASSES:
        entry = windows[tests[0]]["holds"][key]
        if not entry["count"]:
            continue
        masters = ", ".join(f"{count:,} {master}" for master, count in sorted(entry["masters"].items(),
                                                                                key=lambda item: -item[1]))
        mixed = ", ".join(f"{count:,} of them also reach pins of the class '{dict(HOLD_CLASSES)[other]}'"
                          for other, count in sorted(entry["mixed"].items()))
        units = sorted(entry["units"].items(), key=lambda item: -item[1][1])[:5]
        top = sorted(entry["sources"].items(), key=lambda item: -item[1][1])[:5]
        lines += [f"{label}: {masters}{'; ' + mixed if mixed else ''}. Driving units in {tests[0]}: "
                  + "; ".join(f"{unit} ({count:,} buffers, {mw(power)} mW, {toggles / count:.3f} toggles a cycle)"
                              for unit, (count, power, toggles) in units)
                  + ". Largest drivers: " + "; ".join(f"{where} ({count} buffers, {mw(power)} mW, "
                                                      f"{toggles / count:.3f} toggles a cycle)"
                                                      for where, (count, power, toggles) in top) + ".", ""]

    body = []
    for side in ("ungated", "gated"):
        row = [side, f"{windows[tests[0]]['tree'][side + '_buffers']:,}"]
        row += [mw(sum(windows[test]["tree"][side])) for test in tests]
        body.append(row)
    lines += ["Clock tree buffers", "", *rst_table(["Part", "Buffers"] + tests, body), ""]

    for test in tests:
        branches = windows[test]["branches"]
        if not branches:
            continue
        body = []
        for branch in branches:
            sinks = ", ".join(f"{count} {kind}" for kind, count in sorted(branch["sinks"].items()))
            body.append([branch["buffer"], branch["net"], str(branch["buffers"]), sinks, mw(sum(branch["power"])),
                         mw(sum(branch["sink_power"])), mw(branch["sram_clock"])])
        total = [sum(sum(branch[key]) if isinstance(branch[key], list) else branch[key] for branch in branches)
                 for key in ("power", "sink_power", "sram_clock")]
        body.append(["all", "", str(sum(branch["buffers"] for branch in branches)), ""] + [mw(value) for value in total])
        lines += [f"{test}: branches that switch over closed gates and idle sinks", "",
                  *rst_table(["Top buffer", "Net", "Buffers", "Sinks", "Buffers (mW)", "Sinks (mW)",
                              "SRAM clock pins (mW)"], body), ""]

    body = []
    for instance in sorted(windows[tests[0]]["srams"]):
        row = [instance]
        for test in tests:
            sram = windows[test]["srams"][instance]
            cycles = sram["cycles"]
            row += [f"{100.0 * sram['enabled'] / cycles:.1f}",
                    f"{100.0 * (sram['enabled'] - sram['written']) / cycles:.1f} / "
                    f"{100.0 * sram['written'] / cycles:.1f}",
                    f"{mw(sram['clock'])} / {mw(sram['access'])} / {mw(sram['readout'])}"]
        body.append(row)
    header = ["SRAM"]
    for test in tests:
        header += [f"{test} enabled %", "read / write %", "clock / access / read-out (mW)"]
    lines += ["SRAM enables and power", "", *rst_table(header, body)]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")



def limits(items, unit):
    parsed = {}
    for item in items:
        name, _, value = item.partition("=")
        try:
            parsed[name] = float(value)
        except ValueError:
            raise SystemExit(f"error: '{item}' is no WINDOW={unit}")
    return parsed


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
    parser.add_argument("--bench-period-ns", default="",
                        help="core period given to the bench as +period_ns; empty leaves the bench's own")
    parser.add_argument("--bench-clock", default="core_clk", help="the SDC's clock that the bench period must match")
    parser.add_argument("--define", nargs="*", default=[], metavar="NAME[=VALUE]",
                        help="macros defined for the bench and every source it compiles")
    parser.add_argument("--models", nargs="*", default=["sim/fakeram7_256x256.sv"])
    parser.add_argument("--full", default="workload", help="the bench run that gives full load")
    parser.add_argument("--ratio", nargs="+", required=True, metavar="WINDOW=PERCENT",
                        help="the other bench runs, each with its most cell power against full load")
    parser.add_argument("--block-limit", nargs="*", default=[], metavar="WINDOW=MW",
                        help="most block power, standard cells and SRAMs, in a window")
    parser.add_argument("--cell-limit", nargs="*", default=[], metavar="WINDOW=MW",
                        help="most standard-cell power in a window")
    parser.add_argument("--whole-run", action="store_true",
                        help="trace each run from its start to its end instead of the window that the bench prints")
    parser.add_argument("--gating-target", type=float, default=0.0,
                        help="percent of flops behind clock gates, counted on the netlist; 0 leaves the count out")
    parser.add_argument("--table", default="", help="reStructuredText file for the figures")
    parser.add_argument("--run-name", default="", help="the run that the table names")
    parser.add_argument("--grade", default="", help="make's GRADE of a speed grade other than the released one")
    parser.add_argument("--grade-name", default="", help="that grade's name in the table, such as '1.2 GHz grade'")
    parser.add_argument("--min-annotated", type=float, default=95.0)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulate", default="tools/simulate")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--script", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "power.tcl"))
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--keep-vcd", action="store_true")
    parser.add_argument("--breakdown", action="store_true",
                        help="also break each window's power down by cell class, unit, hold buffer path and clock "
                             "branch")
    parser.add_argument("--reuse", action="store_true",
                        help="read the bench logs, power reports and trace counts that an earlier run left in --out "
                             "instead of simulating again")
    parser.add_argument("--out", default="build/checks/power")
    parser.add_argument("--cache", default=readers.default_cache())
    args = parser.parse_args()
    args.ratio = limits(args.ratio, "PERCENT")
    args.block_limit = limits(args.block_limit, "MW")
    args.cell_limit = limits(args.cell_limit, "MW")
    args.bench_period_ps = None
    if args.bench_period_ns:
        try:
            args.bench_period_ps = int(round(float(args.bench_period_ns) * 1000.0))
        except ValueError:
            parser.error(f"--bench-period-ns {args.bench_period_ns} is not a number")
    return readers.run_check("power", lambda: check(args))


if __name__ == "__main__":
    sys.exit(main())
