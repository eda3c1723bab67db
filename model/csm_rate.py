#!/usr/bin/env python3
"""Cycle-level throughput model of the Bluegill-CSM match pipeline.

Measures the lookup rate as the testbench does at the ports: points evaluated
over LANES times the cycles between the first and the last result of
back-to-back scans.
"""

import argparse
import math
import sys
import time
from collections import deque
from dataclasses import dataclass, field
from itertools import islice
from multiprocessing import Pool

import csm_model as model

SCORE_LATENCY = 5


def hash_xor(row, word):
    return (((row & 1) << 2) | word) ^ ((row >> 1) & 7)


def hash_plain(row, word):
    return ((row & 1) << 2) | word


def hash_fold(row, word):
    return (((row & 1) << 2) | word) ^ ((row >> 1) & 7) ^ ((row >> 4) & 7)


HASHES = {"xor": hash_xor, "plain": hash_plain, "fold": hash_fold}


@dataclass
class Params:
    lanes: int = 8
    queue: int = 6
    window: int = 4
    overlap: int = 2
    hash: str = "xor"
    conflict_free: bool = False
    # search controller, in core cycles
    select_cycles: int = 2      # last coarse score to the first take
    push_cycles: int = 2        # fourth child score to the next pop (children pushed)
    leaf_cycles: int = 1        # fourth leaf score to the next pop (best updated)
    pop_cycles: int = 1         # a pruned take or pop to the next one
    issue_cycles: int = 1       # decision to the first child's cand_valid
    # rotator
    word_cycles: int = 8        # 16 points at two a cycle
    rotate_latency: int = 12    # raw read to rotated write of one word
    start_cycles: int = 1       # match start to the first raw read


@dataclass
class Candidate:
    angle: int
    level: int
    dx: int
    dy: int
    words: list = field(default_factory=list)
    remaining: int = 0
    score_cycle: int = -1


@dataclass
class MatchTiming:
    start: int
    result: int
    raw_free: int
    nodes: int
    points: int


class Engine:
    """Gather lanes, bank arbiters and the point feed, one core cycle at a time."""

    def __init__(self, params, cells):
        self.p = params
        self.cells = cells
        self.bank_of = HASHES[params.hash]
        self.lanes = [deque() for _ in range(params.lanes)]
        self.pointer = [0] * model.BANKS
        self.landing = []
        self.accepted = deque()
        self.feeding = deque()
        self.word_index = 0
        self.last_score = -1
        self.issued_points = 0

    def prepare(self, candidate):
        keys = model.lookup_address(candidate.level, self.cells[candidate.angle], candidate.dx,
                                    candidate.dy, self.bank_of)
        count = len(keys)
        candidate.words = [keys[g:g + 16].tolist() for g in range(0, count, 16)]
        candidate.remaining = count
        candidate.score_cycle = -1
        return candidate

    def in_flight(self, cycle):
        while self.accepted and 0 <= self.accepted[0].score_cycle <= cycle:
            self.accepted.popleft()
        return len(self.accepted)

    def accept(self, candidate):
        self.prepare(candidate)
        self.accepted.append(candidate)
        self.feeding.append(candidate)

    def idle(self):
        return not self.accepted and not self.landing

    def step(self, cycle):
        p = self.p
        lanes = self.lanes

        # landed points become visible
        if self.landing and self.landing[0][0] <= cycle:
            for lane, entry in self.landing.pop(0)[1]:
                lanes[lane].append(entry)
        feed = cycle % 2 == 0 and self.feeding
        if feed:
            occupancy = [len(q) for q in lanes]

        if p.conflict_free:
            for q in lanes:
                if q:
                    self.retire(q.popleft(), cycle)
        else:
            self.arbitrate(cycle)

        # point feed: one word pair on even cycles, if every lane has room
        if feed:
            candidate = self.feeding[0]
            keys = candidate.words[self.word_index]
            base = self.word_index * 16
            count = p.lanes
            need = [0] * count
            for i in range(len(keys)):
                need[(base + i) % count] += 1
            if all(occupancy[l] + need[l] <= p.queue for l in range(count)):
                entries = [((base + i) % count, (keys[i], candidate)) for i in range(len(keys))]
                self.landing.append((cycle + 2, entries))
                self.word_index += 1
                if self.word_index == len(candidate.words):
                    self.feeding.popleft()
                    self.word_index = 0

    def arbitrate(self, cycle):
        lanes = self.lanes
        window = self.p.window

        # each lane asks every bank for the oldest word its window holds there
        requests = {}
        for lane, q in enumerate(lanes):
            if not q or q[0][0] < 0:
                continue
            asked = set()
            for key, _ in islice(q, window):
                if key < 0:
                    continue
                bank = key >> 8
                if bank in asked:
                    continue
                asked.add(bank)
                if bank in requests:
                    requests[bank].append((lane, key))
                else:
                    requests[bank] = [(lane, key)]

        # round robin per bank; every lane holding the granted word is served
        granted = set()
        pointer = self.pointer
        for bank, asking in requests.items():
            start = pointer[bank]
            pick = asking[0]
            for item in asking:
                if item[0] >= start:
                    pick = item
                    break
            granted.add(pick[1])
            pointer[bank] = pick[0] + 1

        # off-grid heads retire without a bank; others take their oldest granted entry
        retire = self.retire
        for q in lanes:
            if not q:
                continue
            if q[0][0] < 0:
                retire(q.popleft(), cycle)
                continue
            j = 0
            for entry in islice(q, window):
                if entry[0] in granted:
                    del q[j]
                    retire(entry, cycle)
                    break
                j += 1

    def retire(self, entry, cycle):
        candidate = entry[1]
        candidate.remaining -= 1
        if candidate.remaining == 0:
            candidate.score_cycle = max(cycle + SCORE_LATENCY, self.last_score + 1)
            self.last_score = candidate.score_cycle


def rotation_order(angles, prior_angle):
    return [prior_angle] + [a for a in range(angles) if a != prior_angle]


def run_match(params, case, start):
    """Cycle timing of one match that starts at cycle start."""
    p = params
    result = case.run()
    cells = [model.rotate(case.points, case.table[a], case.prior_cell) for a in range(case.angles)]
    engine = Engine(p, cells)
    count = len(case.points)
    groups = math.ceil(count / 16)

    # rotator: reads and writes on odd cycles, lookups on even ones
    first_read = start + p.start_cycles
    if first_read % 2 == 0:
        first_read += 1
    order = rotation_order(case.angles, case.prior_angle)
    ready = {}
    for k, angle in enumerate(order):
        last_word = k * groups + groups - 1
        ready[angle] = first_read + p.word_cycles * last_word + p.rotate_latency + 1
    raw_free = first_read + p.word_cycles * (case.angles * groups - 1) + 1

    # commands of the coarse phase, each with the cycle it may issue from
    commands = deque()
    commands.append((ready[case.prior_angle] + p.issue_cycles,
                     Candidate(case.prior_angle, 0, 0, 0)))
    for angle in order:
        for dx, dy in model.COARSE_OFFSETS:
            commands.append((ready[angle] + p.issue_cycles, Candidate(angle, 3, dx, dy)))
    coarse = [c for _, c in commands]
    ops = list(result.trace)
    batch = coarse
    follow = "select"
    cycle = start
    end = None

    while end is None:
        engine.step(cycle)

        # issue commands in order while the engine has a free slot
        if commands and commands[0][0] <= cycle and engine.in_flight(cycle) < p.overlap:
            _, candidate = commands.popleft()
            engine.accept(candidate)

        # the controller decides when the whole batch has been scored
        if not commands and all(0 <= c.score_cycle for c in batch):
            scored = max(c.score_cycle for c in batch)
            if follow == "select":
                decision = scored + p.select_cycles
            elif follow == "leaf":
                decision = scored + p.leaf_cycles
            else:
                decision = scored + p.push_cycles
            while True:
                if not ops:
                    end = decision
                    break
                kind, node, children = ops.pop(0)
                if children is None:
                    if kind == "take":
                        end = decision
                        break
                    decision += p.pop_cycles
                    continue
                batch = [Candidate(c.angle, c.level, c.dx, c.dy) for c in children]
                for candidate in batch:
                    commands.append((decision + p.issue_cycles, candidate))
                follow = "leaf" if children[0].level == 0 else "push"
                break

        # skip cycles in which nothing can happen
        if commands and not engine.landing and not engine.feeding and \
                all(not q for q in engine.lanes) and commands[0][0] > cycle + 1:
            cycle = commands[0][0]
        else:
            cycle += 1

    return MatchTiming(start, end, raw_free, result.nodes, count)


def input_done(params, raw_free, count):
    """Cycle from which a scan streamed in after raw_free is complete in the raw words."""
    cycle = raw_free + 1
    for word in range(math.ceil(count / 16)):
        points = min(16, count - 16 * word)
        cycle += points
        write = cycle + 1
        if write % 2 == 0:
            write += 1
        cycle = max(cycle, write)
    return cycle + 1


def run_workload(params, cases):
    timings = []
    start = 0
    for case in cases:
        timing = run_match(params, case, start)
        timings.append(timing)
        waiting = input_done(params, timing.raw_free, len(case.points))
        start = max(timing.result + 1, waiting)
    first, last = timings[0], timings[-1]
    evaluated = sum(t.nodes * t.points for t in timings[1:])
    span = last.result - first.result
    rate = evaluated / (params.lanes * span)
    return rate, timings


def measure(job):
    name, scans, params = job
    cases = WORKLOADS[name](scans=scans)
    rate, timings = run_workload(params, cases)
    return name, params, rate, timings


WORKLOADS = {"office": model.office_workload, "corridor": model.corridor_workload}


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lanes", type=int, nargs="+", default=[6, 8, 10, 12])
    parser.add_argument("--queue", type=int, default=Params.queue)
    parser.add_argument("--window", type=int, default=Params.window)
    parser.add_argument("--overlap", type=int, default=Params.overlap)
    parser.add_argument("--hash", choices=sorted(HASHES), default=Params.hash)
    parser.add_argument("--conflict-free", action="store_true",
                        help="every lane served every cycle (bank conflicts left out)")
    parser.add_argument("--scans", type=int, default=4)
    parser.add_argument("--workload", choices=sorted(WORKLOADS), nargs="+",
                        default=["office", "corridor"])
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--verbose", action="store_true")
    args = parser.parse_args(argv)
    began = time.time()
    jobs = [(name, args.scans, Params(lanes=lanes, queue=args.queue, window=args.window,
                                      overlap=args.overlap, hash=args.hash,
                                      conflict_free=args.conflict_free))
            for name in args.workload for lanes in args.lanes]
    if args.jobs > 1:
        with Pool(args.jobs) as pool:
            outcomes = pool.map(measure, jobs)
    else:
        outcomes = [measure(job) for job in jobs]
    for name, params, rate, timings in outcomes:
        print(f"{name:9s} lanes {params.lanes:2d} Q {params.queue} W {params.window} "
              f"overlap {params.overlap} hash {params.hash:5s} rate {100 * rate:5.1f} %")
        if args.verbose:
            for t in timings:
                print(f"  start {t.start:7d} result {t.result:7d} cycles {t.result - t.start:6d} "
                      f"nodes {t.nodes:5d} lookup cycles {t.nodes * t.points / params.lanes:8.0f}")
    print(f"model time {time.time() - began:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
