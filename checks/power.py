#!/usr/bin/env python3
"""Standard-cell power of the bench's workloads on a gate-level netlist, and their ratios to full load."""

import argparse
import concurrent.futures
import glob
import os
import re
import subprocess
import sys

import cell_models
import readers

FAMILIES = ["INVBUF", "SIMPLE", "AO", "OA", "SEQ"]
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
LEF_NAMES = {"LVT": "L", "RVT": "R", "SLVT": "SL", "SRAM": "SRAM"}
GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]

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
    code, output = simulate(args, listing, args.bench_top, [f"+test={test}"], prefix + ".bench.log")
    if code is None or code != 0 or "BENCH PASS" not in output or "BENCH FAIL" in output:
        return test, None, f"the bench run failed on the netlist (exit {code}), see {prefix}.bench.log"
    window = {}
    for edge in ("start", "end"):
        match = re.search(rf"^FIGURE {test}_{edge}_ns (\d+)", output, re.M)
        if not match:
            return test, None, f"the bench printed no FIGURE {test}_{edge}_ns"
        window[edge] = int(match.group(1))
    if window["end"] <= window["start"]:
        return test, None, f"empty window {window}"
    vcd = prefix + ".vcd"
    code, output = simulate(args, traced_listing, "power_trace",
                            [f"+test={test}", f"+trace_file={vcd}", f"+trace_from_ns={window['start']}",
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
    print(f"corner            {args.corner}, libraries of {' '.join(flavours)}")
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

    power = {}
    for test in tests:
        if test not in results:
            continue
        window, path = results[test]
        figures, annotated, unannotated, parasitics = parse_power(path)
        share = 100.0 * annotated / max(1, annotated + unannotated)
        cells_mw = 1000.0 * (figures["Total"][3] - figures["Macro"][3] - figures["Pad"][3])
        power[test] = cells_mw
        print(f"{test}: window {window['start']} to {window['end']} ns, {share:.1f}% of pins annotated, "
              f"parasitics {parasitics}")
        for group in GROUPS:
            internal, switching, leakage, total = figures[group]
            print(f"  {group:14s} {1000 * internal:9.4f} {1000 * switching:9.4f} {1000 * leakage:9.4f} "
                  f"{1000 * total:9.4f} mW")
        print(f"  standard cells {cells_mw:9.4f} mW (the SRAM macros' own power is excluded)")
        if share < args.min_annotated:
            problems.append(f"{test}: only {share:.1f}% of pins annotated from the trace")

    full = power.get(args.full)
    if full is not None and full <= 0:
        problems.append(f"full load gives {full} mW")
        full = None
    print("estimate: the SRAM macros have one (typical) view, which gives their pin loads here"
          + ("" if args.def_path else "; no layout, so no wire parasitics"))
    if full is not None:
        print(f"full load ({args.full})   {full:.4f} mW")
    for test, limit in args.ratio.items():
        if test in power and full is not None:
            ratio = 100.0 * power[test] / full
            print(f"{test:18s} {power[test]:.4f} mW, {ratio:.1f}% of full load (limit {limit:.0f}%)")
            if ratio > limit:
                problems.append(f"{test} is {ratio:.1f}% of full load, over {limit:.0f}%")
    for problem in problems:
        print(f"miss: {problem}")
    return readers.verdict("power", not problems,
                           f"full {full:.3f} mW" if full is not None else "no full-load figure")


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
    parser.add_argument("--ratio", nargs="+", default=["idle=15", "partial=40"])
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
