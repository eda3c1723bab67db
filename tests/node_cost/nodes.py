#!/usr/bin/env python3
"""Cycles a node from the node probe's lines: nodes.py BUILD_DIR CASE..."""

import sys
from collections import Counter
from pathlib import Path
from statistics import mean

STATE_COARSE = 1
STATE_WAIT = 3
LOOKUP = 32


def parse(path):
    matches, search_cycles, reads, writes = [], None, [], []
    for line in open(path):
        words = line.split()
        if line.startswith("SEARCH_CYCLES"):
            search_cycles = int(words[1])
        if not line.startswith("NODES "):
            continue
        kind = words[1]
        if kind == "go":
            matches.append({"take_list": [], "score_list": []})
        elif kind == "take":
            matches[-1]["take_list"].append((int(words[2]), int(words[3])))
        elif kind == "score":
            matches[-1]["score_list"].append((int(words[2]), int(words[3]), int(words[4])))
        elif kind == "rotator_read":
            reads.append((int(words[2]), words[3]))
        elif kind == "rotator_write":
            writes.append((int(words[2]), words[3]))
        elif kind == "early":
            pass
        elif kind == "done":
            fields = dict(zip(words[3::2], words[4::2]))
            matches[-1].update({k: int(v, 16) if k == "result" else int(v) for k, v in fields.items()})
        else:
            raise ValueError(f"{path}: unknown line {line.strip()}")
    if not matches or "cycles" not in matches[-1]:
        raise ValueError(f"{path}: no finished match")
    return matches, search_cycles, reads, writes


def analyse(match):
    scores = match["score_list"]
    coarse = [s for s in scores if s[1] == STATE_COARSE]
    stack = [s for s in scores if s[1] == STATE_WAIT]
    if len(coarse) + len(stack) != match["nodes"] or len(stack) % 4:
        raise ValueError("scores do not split into coarse scores and batches of four")
    gaps = [b[0] - a[0] for a, b in zip(coarse, coarse[1:])]
    batches = []
    previous = coarse[-1][0]
    for k in range(0, len(stack), 4):
        end = stack[k + 3][0]
        batches.append((stack[k][2], end - previous))
        previous = end
    return {
        "first_take": match["take_list"][0][0],
        "first_score": coarse[0][0],
        "coarse_gaps": gaps,
        "coarse_end": coarse[-1][0],
        "batches": batches,
        "tail": match["cycles"] - scores[-1][0],
    }


def main():
    build = Path(sys.argv[1])
    summary = []
    for name in sys.argv[2:]:
        matches, search_cycles, reads, writes = parse(build / f"{name}.log")
        if search_cycles != matches[-1]["cycles"] + 2:
            raise ValueError(f"{name}: SEARCH_CYCLES {search_cycles}, probe {matches[-1]['cycles']} + 2")
        print(f"== {name}: {len(matches)} matches, SEARCH_CYCLES of the last {search_cycles}")
        for m, match in enumerate(matches):
            a = analyse(match)
            cycles = match["cycles"] + 2
            n = match["nodes"]
            batch = Counter()
            batch_cycles = Counter()
            for level, length in a["batches"]:
                batch[level] += 1
                batch_cycles[level] += length
            all_batches = sum(batch.values())
            per_batch = sum(batch_cycles.values()) / all_batches if all_batches else 0.0
            gaps = Counter(a["coarse_gaps"])
            fixed = cycles - LOOKUP * n - (per_batch - 4 * LOOKUP) * all_batches
            print(f"{m}: cycles {cycles} nodes {n} per_node {cycles / n:.2f} refused {match['refused']} "
                  f"of {match['requests']} requests, conflict_cycles {match['conflict_cycles']}, "
                  f"stalled_lane_cycles {match['stalled_lane_cycles']}")
            print(f"   first take {a['first_take']}, first score {a['first_score']}, last coarse score "
                  f"{a['coarse_end']}, coarse gaps {dict(sorted(gaps.items()))} mean "
                  f"{mean(a['coarse_gaps']):.2f}")
            levels = ", ".join(f"children at level {level}: {batch[level]} batches of "
                               f"{batch_cycles[level] / batch[level]:.2f}" for level in sorted(batch))
            print(f"   batches {all_batches}, {per_batch:.2f} cycles each ({levels}); tail {a['tail']}; "
                  f"rest = cycles - 32n - (batch - 128) x batches = {fixed:.1f}")
            summary.append((name, m, cycles, n, per_batch, all_batches, fixed, match["refused"]))
        if reads:
            pairs = [(w[0] - r[0]) for r, w in zip(reads, writes)]
            spacing = Counter(b[0] - a[0] for a, b in zip(reads, reads[1:]))
            print(f"   rotator, match 0: {len(reads)} raw reads, {len(writes)} writes, write minus read "
                  f"{dict(Counter(pairs))}, read spacing {dict(spacing)}, first read {reads[0][0]}, "
                  f"first write {writes[0][0]}, read parity {set(r[0] % 2 for r in reads)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
