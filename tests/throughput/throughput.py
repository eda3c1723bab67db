#!/usr/bin/env python3
"""Lookup rate of the bench's sustained workload, in the RTL and in the throughput model."""

import argparse
import os
import sys
from collections import Counter

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import csm_model as model  # noqa: E402
import csm_rate as rate  # noqa: E402

LANES = 8

ISSUE_PRIOR = 1
ISSUE_COARSE = 2

# classes of a lane-cycle, in table order
CLASSES = [
    ("issued", "lookup retired by the lane"),
    ("conflict", "lane asked a bank in the previous cycle and got no word"),
    ("reask", "lane lost the previous cycle's arbitration and asks again"),
    ("dropped", "lane retired one granted word and dropped another, which asks again"),
    ("request", "entries in the queue, none asking yet (issue pipeline)"),
    ("feed_full", "lane empty, point feed held by another lane's full queue"),
    ("feed", "lane empty, point feed or its read pipeline filling"),
    ("slot_limit", "lane empty, next candidate ready but both slots busy"),
    ("drain", "lane empty, candidates fed, search waits for their scores"),
    ("rotation", "engine empty, the next coarse or prior candidate waits for rotation"),
    ("controller", "engine empty, search controller between nodes"),
    ("between", "no match running (result, start handshake, next scan)"),
]


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def parse_log(path):
    beats, points, matches, results, trace = [], [], [], [], []
    with open(path) as log:
        for line in log:
            if not line.startswith("PROBE "):
                continue
            words = line.split()
            kind = words[1]
            if kind == "c":
                trace.append(words[2:])
            elif kind == "beat":
                beats.append((int(words[3]), words[4]))
            elif kind == "point":
                points.append((int(words[3]), int(words[4]), int(words[5], 16)))
            elif kind == "match":
                matches.append({"cycle": int(words[2]), "angles": int(words[3]),
                                "prior_angle": int(words[4]), "prior_cell": int(words[5], 16),
                                "points": int(words[6]), "table": int(words[7], 16)})
            elif kind == "result":
                results.append((int(words[2]), int(words[3], 16)))
            else:
                raise ValueError(f"unknown probe line: {line.strip()}")
    if not trace or not matches or not results:
        raise ValueError(f"{path}: no probe trace, match or result lines")
    return beats, points, matches, results, trace


def rebuild_grid(beats):
    if len(beats) != model.BEATS or beats[-1][0] != 1:
        raise ValueError(f"expected one whole grid load of {model.BEATS} beats, saw {len(beats)}")
    grid = np.zeros((model.LEVELS, model.GRID, model.GRID), dtype=np.uint8)
    for index, (_, data) in enumerate(beats):
        level, row, word = model.beat_position(index)
        raw = bytes.fromhex(data)[::-1]
        grid[level, row, 32 * word:32 * word + 32] = np.frombuffer(raw, dtype=np.uint8)
    return grid


def rebuild_scans(points):
    scans, current = [], None
    for first, last, data in points:
        if first:
            current = []
        if current is None:
            raise ValueError("a point arrived before any point_first")
        current.append((signed16(data), signed16(data >> 16)))
        if last or len(current) == model.POINTS_MAX:
            scans.append(np.array(current, dtype=np.int64))
            current = None
    return scans


def rebuild_cases(grid, scans, matches):
    if len(scans) < len(matches):
        raise ValueError(f"{len(matches)} matches but only {len(scans)} scans")
    cases = []
    for n, match in enumerate(matches):
        table = []
        for a in range(model.ANGLES_MAX):
            entry = (match["table"] >> (32 * a)) & 0xFFFFFFFF
            table.append((signed16(entry), signed16(entry >> 16)))
        cell = match["prior_cell"]
        prior = (signed16(cell), signed16(cell >> 16))
        if len(scans[n]) != match["points"]:
            raise ValueError(f"match {n}: {match['points']} points at the start, scan has {len(scans[n])}")
        cases.append(model.Case(grid, scans[n], table[:match["angles"]], match["angles"],
                                match["prior_angle"], prior, name=f"bench{n}"))
    return cases


# RTL trace

def decode(words):
    flags = words[8]
    status = words[14]
    return {
        "cycle": int(words[0]),
        "retire": int(words[1], 16),
        "queued": int(words[2], 16),
        "asking": int(words[3], 16),
        "input": int(words[4], 16),
        "ready": int(words[5], 16),
        "dropped": int(words[7], 16),
        "slot_valid": (int(flags[0]) << 1) | int(flags[1]),
        "slot_fed": (int(flags[2]) << 1) | int(flags[3]),
        "point_read": int(flags[4]),
        "odd": int(flags[5]),
        "cand_valid": int(flags[6]),
        "cand_ready": int(flags[7]),
        "state": int(words[9]),
        "issue_mode": int(words[10]),
        "score_valid": int(words[11]),
        "stack": int(words[12]),
        "angles_done": int(words[13]),
        "busy": int(status[0]),
        "go": int(status[1]),
        "result_load": int(status[2]),
    }


def classify_rtl(trace, first, last):
    cycles = [decode(words) for words in trace]
    counts = Counter()
    lost_before = [False] * LANES
    blocked_at = -10
    for i, now in enumerate(cycles):
        t = now["cycle"]
        unfed = now["slot_valid"] & ~now["slot_fed"] & 3
        if unfed and not now["odd"] and now["ready"] != (1 << LANES) - 1:
            blocked_at = t
        if t <= first or t > last:
            if t > first:
                break
            continue
        before = cycles[i - 1]
        match_running = now["busy"] and now["state"] not in (0, 5)
        engine_empty = now["slot_valid"] == 0 and now["queued"] == 0 and now["input"] == 0
        waiting_rotation = now["issue_mode"] in (ISSUE_PRIOR, ISSUE_COARSE) and not now["cand_valid"]
        for lane in range(LANES):
            bit = 1 << lane
            if now["retire"] & bit:
                kind = "issued"
            elif now["queued"] & bit:
                if before["asking"] & bit:
                    kind = "conflict"
                elif before["dropped"] & bit:
                    kind = "dropped"
                elif lost_before[lane]:
                    kind = "reask"
                else:
                    kind = "request"
            elif not match_running:
                kind = "between"
            elif now["input"] & bit:
                kind = "feed"
            elif unfed:
                kind = "feed_full" if t - blocked_at <= 4 else "feed"
            elif now["slot_valid"]:
                if now["cand_valid"] and not now["cand_ready"]:
                    kind = "slot_limit"
                elif waiting_rotation:
                    kind = "rotation"
                else:
                    kind = "drain"
            elif engine_empty and waiting_rotation:
                kind = "rotation"
            else:
                kind = "controller"
            lost_before[lane] = kind == "conflict"
            counts[kind] += 1
    return counts


# throughput model, with every lane-cycle recorded

class RecordingEngine(rate.Engine):
    engines = []

    def __init__(self, params, cells):
        super().__init__(params, cells)
        self.record = {}
        self.accepts = []
        self.cycle_now = 0
        RecordingEngine.engines.append(self)

    def accept(self, candidate):
        self.accepts.append((self.cycle_now, candidate))
        super().accept(candidate)

    def step(self, cycle):
        self.cycle_now = cycle
        landed = [0] * self.p.lanes
        if self.landing and self.landing[0][0] <= cycle:
            for lane, _ in self.landing[0][1]:
                landed[lane] += 1
        held = [len(q) + landed[n] for n, q in enumerate(self.lanes)]
        feeding = bool(self.feeding)
        landing = any(when > cycle for when, _ in self.landing) or any(landed)
        in_flight = self.in_flight(cycle)
        super().step(cycle)
        kinds = []
        for n, q in enumerate(self.lanes):
            if held[n] > len(q):
                kinds.append("issued")
            elif held[n]:
                kinds.append("conflict")
            elif feeding or landing:
                kinds.append("feed")
            elif in_flight:
                kinds.append("drain")
            else:
                kinds.append(None)
        self.record[cycle] = kinds


def classify_model(timings, first, last):
    counts = Counter()
    engines = RecordingEngine.engines
    if len(engines) != len(timings):
        raise ValueError("one recording engine per match expected")
    for timing, engine in zip(timings, engines):
        starts = sorted(c for c, _ in engine.accepts)
        levels = {}
        for when, candidate in engine.accepts:
            levels.setdefault(when, candidate)
        for t in range(max(timing.start, first + 1), min(timing.result, last) + 1):
            kinds = engine.record.get(t, [None] * LANES)
            empty_kind = None
            if None in kinds or "drain" in kinds:
                upcoming = [c for c in starts if c >= t]
                if upcoming:
                    candidate = levels[upcoming[0]]
                    coarse = candidate.level == 3 or (candidate.level == 0 and
                                                      upcoming[0] == starts[0])
                    empty_kind = "rotation" if coarse else "controller"
                else:
                    empty_kind = "controller"
            for kind in kinds:
                if kind == "drain" and empty_kind == "rotation":
                    kind = "rotation"
                counts[kind or empty_kind] += 1
    covered = sum(counts.values())
    counts["between"] += LANES * (last - first) - covered
    return counts


def workload_character(cases):
    """Nodes a scan, and distinct bank words a candidate reads, in all and in its busiest bank."""
    candidates = words = busiest = nodes = 0
    for case in cases:
        found = case.run()
        cells = [model.rotate(case.points, case.table[a], case.prior_cell) for a in range(case.angles)]
        scored = [(case.prior_angle, 0, 0, 0)]
        scored += [(a, 3, dx, dy) for a in range(case.angles) for dx, dy in model.COARSE_OFFSETS]
        for _, _, children in found.trace:
            if children:
                scored += [(c.angle, c.level, c.dx, c.dy) for c in children]
        if len(scored) != found.nodes:
            raise ValueError(f"{case.name}: {len(scored)} candidates traced, {found.nodes} nodes")
        nodes += found.nodes
        for angle, level, dx, dy in scored:
            keys = model.lookup_address(level, cells[angle], dx, dy)
            distinct = np.unique(keys[keys >= 0])
            words += len(distinct)
            if len(distinct):
                busiest += np.bincount(distinct >> 8, minlength=model.BANKS).max()
            candidates += 1
    return nodes / len(cases), words / candidates, busiest / candidates


def run_model(cases):
    RecordingEngine.engines = []
    rate.Engine = RecordingEngine
    try:
        found, timings = rate.run_workload(rate.Params(lanes=LANES), cases)
    finally:
        rate.Engine = ENGINE
    counts = classify_model(timings, timings[0].result, timings[-1].result)
    return found, timings, counts


ENGINE = rate.Engine


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--log", required=True, help="+test=workload log with PROBE lines")
    parser.add_argument("--out", default=None, help="report file, also printed")
    parser.add_argument("--office-scans", type=int, default=4,
                        help="scans of the model's office workload (its 86.0%% figure uses 4)")
    args = parser.parse_args(argv)

    beats, points, matches, results, trace = parse_log(args.log)
    grid = rebuild_grid(beats)
    scans = rebuild_scans(points)
    cases = rebuild_cases(grid, scans, matches)
    if len(results) != len(cases):
        raise ValueError(f"{len(cases)} matches but {len(results)} results")

    lines = []
    say = lines.append

    # jobs and results against the reference model
    say("job  prior cell  nodes  result (RTL)        model")
    mismatches = 0
    for n, (case, (_, word)) in enumerate(zip(cases, results)):
        found = case.run()
        same = found.word() == word
        mismatches += not same
        say(f"{n:3d}  {case.prior_cell[0]:4d} {case.prior_cell[1]:4d}  {word >> 48:5d}  {word:016x}    "
            f"{'same' if same else 'DIFFERENT ' + format(found.word(), '016x')}")
    if mismatches:
        say(f"MISMATCH: {mismatches} results differ from the reference model")

    # RTL window and rate, as the bench computes them
    first, last = results[0][0], results[-1][0]
    span = last - first
    work = sum((word >> 48) * len(case.points) for case, (_, word) in zip(cases[1:], results[1:]))
    rtl_rate = work / (LANES * span)
    rtl = classify_rtl(trace, first, last)
    if sum(rtl.values()) != LANES * span:
        raise ValueError(f"RTL classes cover {sum(rtl.values())} lane-cycles, window has {LANES * span}")
    if rtl["issued"] != work:
        say(f"note: {rtl['issued']} lookups retired in the window against {work} points evaluated")

    # the throughput model on the same jobs, and on the office workload of its documented figure
    model_rate, timings, modelled = run_model(cases)
    model_first, model_last = timings[0].result, timings[-1].result
    office = model.office_workload(scans=args.office_scans)
    office_rate, office_timings, office_counts = run_model(office)
    office_work = sum(t.nodes * t.points for t in office_timings[1:])

    say("")
    say(f"bench window: results at cycles {first} and {last}, {span} cycles, {work} points evaluated")
    say(f"RTL lookup rate   {100 * rtl_rate:6.2f} %  (FIGURE lookup_rate_pct {int(100 * work // (LANES * span))})")
    say(f"model lookup rate {100 * model_rate:6.2f} %  on the same jobs, "
        f"{model_last - model_first} cycles between first and last result")
    say(f"model lookup rate {100 * office_rate:6.2f} %  on its own office workload "
        f"({len(office)} scans, nodes {', '.join(str(t.nodes) for t in office_timings)})")

    say("")
    say("workload     nodes a scan  bank words a candidate  in its busiest bank")
    for name, jobs in (("office", office), ("bench", cases)):
        scan_nodes, words, busiest = workload_character(jobs)
        say(f"{name:11s} {scan_nodes:13.1f} {words:23.1f} {busiest:20.1f}")

    say("")
    say("job  nodes  RTL cycles  model cycles  (from the previous result, job 0 from its start)")
    rtl_starts = [m["cycle"] for m in matches]
    for n, (cycle, word) in enumerate(results):
        rtl_cycles = cycle - (results[n - 1][0] if n else rtl_starts[0])
        model_cycles = timings[n].result - (timings[n - 1].result if n else timings[n].start)
        say(f"{n:3d}  {word >> 48:5d}  {rtl_cycles:10d}  {model_cycles:12d}")

    # lane-cycles by class, per lookup, and the rate points that each class moves; with
    # rates r1 > r2 over the same definition, r1 - r2 = r1 * r2 * (sum of per-lookup differences)
    say("")
    say("lane-cycles per 100 lookups, and rate points moved by each class")
    columns = [("model office", office_counts, office_work, office_rate),
               ("model bench", modelled, work, model_rate),
               ("RTL bench", rtl, work, rtl_rate)]
    say(f"{'class':11s} " + " ".join(f"{name:>13s}" for name, _, _, _ in columns)
        + f" {'workload':>9s} {'RTL-lost':>9s}   {'RTL lane-cycles':>15s}")
    for key, _ in CLASSES + [("total", "")]:
        per = []
        for _, counts, lookups, _ in columns:
            value = sum(counts.values()) if key == "total" else counts[key]
            per.append(value / lookups)
        workload_points = 100 * (per[1] - per[0]) * office_rate * model_rate
        lost_points = 100 * (per[2] - per[1]) * model_rate * rtl_rate
        raw = sum(rtl.values()) if key == "total" else rtl[key]
        say(f"{key:11s} " + " ".join(f"{100 * value:13.2f}" for value in per)
            + f" {workload_points:9.2f} {lost_points:9.2f}   {raw:15d}")
    between_nodes = []
    for _, counts, lookups, _ in columns:
        between_nodes.append((counts["drain"] + counts["controller"]) / lookups)
    say(f"{'drain+ctrl':11s} " + " ".join(f"{100 * value:13.2f}" for value in between_nodes)
        + f" {100 * (between_nodes[1] - between_nodes[0]) * office_rate * model_rate:9.2f}"
        + f" {100 * (between_nodes[2] - between_nodes[1]) * model_rate * rtl_rate:9.2f}"
        + f"   {rtl['drain'] + rtl['controller']:15d}")
    unknown = set(rtl) | set(modelled) | set(office_counts)
    unknown -= {key for key, _ in CLASSES}
    if unknown:
        raise ValueError(f"unlisted classes {sorted(unknown)}")
    say("")
    for key, meaning in CLASSES:
        say(f"{key:11s} {meaning}")

    report = "\n".join(lines)
    print(report)
    if args.out:
        with open(args.out, "w") as out:
            out.write(report + "\n")
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
