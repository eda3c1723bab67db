#!/usr/bin/env python3
"""RTL cycles a node on the office and corridor cases beside the rate model's: workloads.py ROOT BUILD_DIR"""

import sys
from pathlib import Path

ROOT = Path(sys.argv[1]).resolve()
BUILD = Path(sys.argv[2]).resolve()
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(Path(__file__).resolve().parent))

import csm_model as model  # noqa: E402
import csm_rate as rate  # noqa: E402
import nodes  # noqa: E402

for name, cases in (("office", model.office_workload(scans=8)), ("corridor", model.corridor_workload(scans=4))):
    matches, _, _, _ = nodes.parse(BUILD / f"{name}.log")
    totals = [0, 0, 0, 0, 0]
    for case, match in zip(cases, matches):
        result = case.run()
        if result.word() != match["result"]:
            raise ValueError(f"{case.name}: RTL result differs from the model")
        cycles = match["cycles"] + 2
        modelled = [rate.run_match(rate.Params(conflict_free=free), case, 0) for free in (False, True)]
        formula = 32 * result.nodes + 136 + 12 * (result.nodes - 61) / 4
        row = [cycles, result.nodes, modelled[0].result - modelled[0].start,
               modelled[1].result - modelled[1].start, formula]
        totals = [t + v for t, v in zip(totals, row)]
        print(f"{case.name}: RTL {cycles} cycles, {result.nodes} nodes, {cycles / result.nodes:.2f} a node, "
              f"refused {match['refused']}; model {row[2]} ({row[2] / result.nodes:.2f}), "
              f"model without conflicts {row[3]} ({row[3] / result.nodes:.2f}), formula {formula:.0f}")
    cycles, n, with_conflicts, free, formula = totals
    print(f"{name} total: RTL {cycles / n:.2f} a node, model {with_conflicts / n:.2f}, "
          f"model without conflicts {free / n:.2f}, formula {formula / n:.2f} ({n} nodes)")
