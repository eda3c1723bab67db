#!/usr/bin/env python3
"""Conflict-free node-cost cases for the control bench, and the rate model's cycles for them: make_cases.py ROOT OUT"""

import math
import sys
from pathlib import Path

import numpy as np

ROOT = Path(sys.argv[1]).resolve()
OUT = Path(sys.argv[2]).resolve()
sys.path.insert(0, str(ROOT / "model"))

import csm_model as model  # noqa: E402
import csm_rate as rate  # noqa: E402

VALUE = 200
PRIOR_ANGLE = 0


def uniform_grid():
    return model.pool(np.full((model.GRID, model.GRID), VALUE, dtype=np.uint8))


def identity_table(angles):
    return [(model.ONE_Q14, 0)] * angles


def merged(angles):
    # every point on the prior cell: all eight lanes ask one word in every cycle
    points = np.zeros((256, 2), dtype=np.int64)
    table = model.make_table(angles, PRIOR_ANGLE, math.radians(1.0))
    return model.Case(uniform_grid(), points, table, angles, PRIOR_ANGLE, (64, 64), name=f"merged{angles}")


def row(angles):
    # lane l reads column word l mod 4 of one row, the four words of a row lie in four banks,
    # and lanes l and l + 4 share a word
    points = np.array([[(16 + 32 * (p % 4)) * 256, 0] for p in range(256)], dtype=np.int64)
    return model.Case(uniform_grid(), points, identity_table(angles), angles, PRIOR_ANGLE, (0, 64),
                      name=f"row{angles}")


def offgrid(angles):
    # every point east of the grid for every offset: no bank is read
    points = np.tile(np.array([[100 * 256, 0]], dtype=np.int64), (256, 1))
    return model.Case(uniform_grid(), points, identity_table(angles), angles, PRIOR_ANGLE, (100, 64),
                      name=f"offgrid{angles}")


CASES = {
    "merged15": lambda: merged(15),
    "merged4": lambda: merged(4),
    "merged1": lambda: merged(1),
    "row15": lambda: row(15),
    "offgrid15": lambda: offgrid(15),
}

for name, build in CASES.items():
    case = build()
    command = f"tests/node_cost/make_cases.py, case {name}"
    result = model.write_case(OUT / name, [case], command)[0]
    cycles = {}
    for free in (False, True):
        timing = rate.run_match(rate.Params(conflict_free=free), case, 0)
        cycles[free] = timing.result - timing.start
    n = result.nodes
    formula = 32 * n + 136 + 12 * (n - 1 - 4 * case.angles) / 4
    print(f"MODEL {name} nodes {n} result {result.word():016x} model_cycles {cycles[False]} "
          f"model_conflict_free_cycles {cycles[True]} formula {formula:.0f}")
