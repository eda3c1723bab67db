#!/usr/bin/env python3
"""Hold slack at FF per endpoint, the flow's final-stage view against the sign-off's, for one layout."""
import argparse
import hashlib
import math
import pathlib
import re
import sys

MODES = ("func", "shift")
HEADER = ["endpoint", "slack_ps", "startpoint", "group", "cell"]
# endpoints within this many ps of failing, in either view, are compared
NEAR_PS = 30.0
# each session must give its own view's reported worst hold to this
REPRODUCE_PS = 0.1
# margins tried, and the flow's present margin
MARGINS = range(0, 16)
FLOW_MARGIN_PS = 15
SRAM_CELL = "fakeram7_256x256"
WORST_SHOWN = 10


class Fault(Exception):
    pass


def read_table(path):
    if not path.is_file():
        raise Fault(f"{path}: missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise Fault(f"{path}: header is not {' '.join(HEADER)}")
    worst = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            raise Fault(f"{path}:{number}: {len(fields)} fields, expected {len(HEADER)}")
        endpoint, slack, start, group, cell = fields
        try:
            slack = float(slack)
        except ValueError:
            raise Fault(f"{path}:{number}: slack '{slack}' is not a number")
        if not endpoint or not start or not math.isfinite(slack):
            raise Fault(f"{path}:{number}: unreadable row")
        # an endpoint in several path groups keeps its worst
        if endpoint not in worst or slack < worst[endpoint]["slack"]:
            worst[endpoint] = {"slack": slack, "start": start, "group": group, "cell": cell}
    if not worst:
        raise Fault(f"{path}: no endpoints")
    return worst


PATH_START = re.compile(r"^Startpoint: (\S+)")
PATH_END = re.compile(r"^Endpoint: (\S+)")
PATH_GROUP = re.compile(r"^Path Group: (\S+)")
PATH_SLACK = re.compile(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")


def read_paths(path):
    """Paths of a report_checks text as (group, start, end, slack in ps), in report order."""
    if not path.is_file():
        raise Fault(f"{path}: missing")
    paths = []
    current = {}
    for line in path.read_text().splitlines():
        for key, pattern in (("start", PATH_START), ("end", PATH_END), ("group", PATH_GROUP)):
            match = pattern.match(line)
            if match:
                current[key] = match.group(1)
        match = PATH_SLACK.match(line)
        if match:
            if set(current) != {"start", "end", "group"}:
                raise Fault(f"{path}: a slack line without its start, end and group")
            paths.append((current["group"], current["start"], current["end"], float(match.group(1)) * 1000.0))
            current = {}
    if not paths:
        raise Fault(f"{path}: no paths")
    return paths


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def classify(endpoint, row):
    if row["cell"] == SRAM_CELL:
        return "SRAM input pin"
    if endpoint.endswith("/SI"):
        return "scan input SI"
    if "/" not in row["start"]:
        return "input-port path"
    return "other"


def percentile(values, fraction):
    ordered = sorted(values)
    position = fraction * (len(ordered) - 1)
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def md5(path):
    return hashlib.md5(path.read_bytes()).hexdigest()


def reproduce(mode, session_paths, signoff_paths, session, out):
    """The session's worst endpoint and first path against the run's hold.rpt."""
    faults = []
    first_session, first_signoff = session_paths[0], signoff_paths[0]
    same_first = first_session[:3] == first_signoff[:3] and abs(first_session[3] - first_signoff[3]) <= REPRODUCE_PS
    out.append(f"  first path of hold.rpt: {first_signoff[0]} {first_signoff[1]} -> {first_signoff[2]} "
               f"{first_signoff[3]:.1f} ps, session {first_session[1]} -> {first_session[2]} {first_session[3]:.1f} ps: "
               f"{'same' if same_first else 'DIFFERENT'}")
    if not same_first:
        faults.append(f"{mode}: the session's first hold path differs from the sign-off's")
    listed = sum(1 for one, other in zip(session_paths, signoff_paths)
                 if one[:3] == other[:3] and abs(one[3] - other[3]) <= REPRODUCE_PS)
    out.append(f"  paths of hold.rpt reproduced in order: {listed} of {len(signoff_paths)}")

    signoff_worst = min(signoff_paths, key=lambda path: path[3])
    endpoint = min(session, key=lambda name: session[name]["slack"])
    worst = session[endpoint]["slack"]
    out.append(f"  worst hold: sign-off {signoff_worst[3]:.1f} ps ({signoff_worst[1]} -> {signoff_worst[2]}), "
               f"session {worst:.2f} ps ({instance(session[endpoint]['start'])} -> {endpoint})")
    if abs(worst - signoff_worst[3]) > REPRODUCE_PS:
        faults.append(f"{mode}: the session's worst hold {worst:.2f} ps is not the sign-off's {signoff_worst[3]:.1f} ps")
    # the report names an instance, the table its pin; ties at the worst slack may be listed in either order
    at_end = [row["slack"] for name, row in session.items() if instance(name) == signoff_worst[2]]
    if not at_end or abs(min(at_end) - signoff_worst[3]) > REPRODUCE_PS:
        faults.append(f"{mode}: the sign-off's worst endpoint {signoff_worst[2]} is not at its slack in the session")
    tied = [path for path in signoff_paths if abs(path[3] - worst) <= REPRODUCE_PS and path[2] == instance(endpoint)]
    if not tied:
        faults.append(f"{mode}: the session's worst endpoint {endpoint} is not among the sign-off's worst paths")
    return faults


def compare(mode, flow, signoff, out, gap_table):
    faults = []
    only_flow = sorted(set(flow) - set(signoff))
    only_signoff = sorted(set(signoff) - set(flow))
    out.append(f"  endpoints: flow {len(flow)}, sign-off {len(signoff)}, only in the flow {len(only_flow)}, "
               f"only in the sign-off {len(only_signoff)}")
    near_missing = [name for name in only_flow if flow[name]["slack"] < NEAR_PS]
    near_missing += [name for name in only_signoff if signoff[name]["slack"] < NEAR_PS]
    if near_missing:
        faults.append(f"{mode}: {len(near_missing)} endpoints within {NEAR_PS:g} ps are in one view only, "
                      f"such as {near_missing[0]}")

    near = sorted(name for name in set(flow) & set(signoff)
                  if flow[name]["slack"] < NEAR_PS or signoff[name]["slack"] < NEAR_PS)
    if not near:
        faults.append(f"{mode}: no endpoint within {NEAR_PS:g} ps of failing")
        return faults, None
    gaps = {name: flow[name]["slack"] - signoff[name]["slack"] for name in near}
    classes = {name: classify(name, signoff[name]) for name in near}

    with open(gap_table, "w") as table:
        table.write("endpoint\tclass\tflow_ps\tsignoff_ps\tgap_ps\tstartpoint\n")
        for name in sorted(near, key=lambda name: -gaps[name]):
            table.write(f"{name}\t{classes[name]}\t{flow[name]['slack']:.4f}\t{signoff[name]['slack']:.4f}\t"
                        f"{gaps[name]:.4f}\t{signoff[name]['start']}\n")

    values = list(gaps.values())
    mean = sum(values) / len(values)
    out.append(f"  gap, flow less sign-off, over {len(values)} endpoints within {NEAR_PS:g} ps in either view (ps):")
    out.append("    {:>8s} {:>7s} {:>7s} {:>7s} {:>7s} {:>7s} {:>7s} {:>7s}".format(
        "mean", "min", "p1", "p5", "p50", "p95", "p99", "max"))
    out.append("    {:8.2f} {:7.2f} {:7.2f} {:7.2f} {:7.2f} {:7.2f} {:7.2f} {:7.2f}".format(
        mean, min(values), *(percentile(values, fraction) for fraction in (0.01, 0.05, 0.5, 0.95, 0.99)), max(values)))
    out.append(f"    {'class':16s} {'count':>6s} {'mean':>7s} {'max':>7s}")
    for label in ("scan input SI", "SRAM input pin", "input-port path", "other"):
        members = [gaps[name] for name in near if classes[name] == label]
        if members:
            out.append(f"    {label:16s} {len(members):6d} {sum(members) / len(members):7.2f} {max(members):7.2f}")
        else:
            out.append(f"    {label:16s} {0:6d} {'-':>7s} {'-':>7s}")

    out.append(f"  largest gaps (ps):")
    out.append(f"    {'gap':>6s} {'flow':>7s} {'sign-off':>8s}  {'class':16s} endpoint")
    for name in sorted(near, key=lambda name: -gaps[name])[:WORST_SHOWN]:
        out.append(f"    {gaps[name]:6.2f} {flow[name]['slack']:7.2f} {signoff[name]['slack']:8.2f}  "
                   f"{classes[name]:16s} {name}")

    # with margin m the flow leaves every endpoint at m or above; an endpoint whose gap exceeds m would fail
    # the sign-off if the flow had left it at exactly m
    out.append("  margin m (ps): flow >= m and sign-off < 0 | gap > m | flow in [m, 15)")
    rows = []
    for margin in MARGINS:
        failing = sum(1 for name in near if flow[name]["slack"] >= margin and signoff[name]["slack"] < 0)
        exceeding = sum(1 for name in near if gaps[name] > margin)
        paid = sum(1 for name in near if margin <= flow[name]["slack"] < FLOW_MARGIN_PS)
        rows.append((margin, failing, exceeding, paid))
    for start in range(0, len(rows), 4):
        out.append("    " + "   ".join(f"m={m:2d}: {f} | {e:4d} | {p:4d}" for m, f, e, p in rows[start:start + 4]))
    held = [name for name in near if FLOW_MARGIN_PS <= flow[name]["slack"] < FLOW_MARGIN_PS + 1]
    out.append(f"  endpoints the flow holds within 1 ps above its {FLOW_MARGIN_PS} ps margin: {len(held)}, "
               f"largest gap there {max((gaps[name] for name in held), default=float('nan')):.2f} ps")
    observed = next((m for m, f, _, _ in rows if all(row[1] == 0 for row in rows if row[0] >= m)), None)
    projected = max(0, math.ceil(max(values)))
    out.append(f"  smallest m with no endpoint at or above m in the flow below 0 in the sign-off: {observed}")
    out.append(f"  smallest whole m above every measured gap: {projected} ps (worst gap {max(values):.2f} ps)")
    worst_name = max(near, key=lambda name: gaps[name])
    summary = {"mode": mode, "count": len(values), "mean": mean, "max": max(values), "endpoint": worst_name,
               "class": classes[worst_name], "observed": observed, "projected": projected}
    return faults, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--dir", required=True, type=pathlib.Path, help="folder of the sessions' tables and reports")
    parser.add_argument("--signoff", required=True, type=pathlib.Path, help="the sign-off run's folder")
    parser.add_argument("--layout-def", required=True, type=pathlib.Path, help="the layout's 6_final.def")
    parser.add_argument("--flow-timing", required=True, type=pathlib.Path, help="the final stage's 6_final.timing")
    parser.add_argument("--level", required=True)
    parser.add_argument("--report", type=pathlib.Path, help="summary text (default DIR/hold_gap.txt)")
    arguments = parser.parse_args()
    report = arguments.report or arguments.dir / "hold_gap.txt"

    out = [f"Hold gap at FF, {arguments.level}: flow's final stage against the sign-off run in {arguments.signoff}"]
    faults = []
    summaries = []
    try:
        signoff_def = arguments.signoff / "layout" / "final.def"
        for path in (signoff_def, arguments.layout_def, arguments.flow_timing):
            if not path.is_file():
                raise Fault(f"{path}: missing")
        layout_md5, signoff_md5 = md5(arguments.layout_def), md5(signoff_def)
        out.append(f"layout {arguments.layout_def} md5 {layout_md5}, sign-off layout md5 {signoff_md5}")
        if layout_md5 != signoff_md5:
            raise Fault("the sign-off run is of another layout")

        match = re.search(r"^\S+\s+fast\s+setup_wns\s+\S+ ps\s+hold_wns\s+(-?[\d.]+) ps", arguments.flow_timing.read_text(),
                          re.MULTILINE)
        if not match:
            raise Fault(f"{arguments.flow_timing}: no fast hold_wns line")
        final_wns = float(match.group(1))

        for mode in MODES:
            out.append("")
            out.append(f"mode {mode}")
            flow = read_table(arguments.dir / f"flow_{mode}.tsv")
            signoff = read_table(arguments.dir / f"signoff_{mode}.tsv")
            flow_wns = min(row["slack"] for row in flow.values())
            out.append(f"  flow's worst hold {flow_wns:.2f} ps" + (f", final stage's report {final_wns:.1f} ps" if mode == "func"
                       else " (the flow's repair sees the func SDC only)"))
            if mode == "func" and abs(flow_wns - final_wns) > REPRODUCE_PS:
                faults.append(f"func: the flow session's worst hold {flow_wns:.2f} ps is not the final stage's {final_wns:.1f} ps")
            faults += reproduce(mode, read_paths(arguments.dir / f"signoff_{mode}.rpt"),
                                read_paths(arguments.signoff / "timing" / mode / "FF" / "hold.rpt"), signoff, out)
            more, summary = compare(mode, flow, signoff, out, arguments.dir / f"gap_{mode}.tsv")
            faults += more
            if summary:
                summaries.append(summary)
    except Fault as fault:
        faults.append(str(fault))

    out.append("")
    for fault in faults:
        out.append(f"FAIL {fault}")
    out.append("hold gap: " + ("FAIL" if faults else "PASS"))
    report.write_text("\n".join(out) + "\n")
    print("\n".join(out))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
