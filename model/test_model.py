#!/usr/bin/env python3
"""Tests of the reference model: branch-and-bound against exhaustive search.

Runs with `python3 model/test_model.py` or under pytest. The environment
variable CSM_MODEL_FAULT switches the model to a deliberately wrong variant,
and each variant was seen to fail here (python3 model/test_model.py):

    edge   4 failed: test_edge_case (pose (0, 0, 0, 7900), expected (0, -4, -4, 19450)),
           test_few_points_and_angles, test_random_cases, test_workload_cases
    push   1 failed: test_prune_at_pop (nodes 21, expected 17)
    floor  2 failed: test_half_cell (cells [[60, 50], [59, 49]]), test_rounding
    ties   3 failed: test_few_points_and_angles, test_random_cases,
           test_tie_order (pose (2, 1, 0, 100), expected (0, 6, -2, 100))
"""

import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import csm_model as model  # noqa: E402


def check_against_exhaustive(case):
    found = case.run()
    best = case.run_exhaustive()
    assert found.pose() == best.pose(), f"{case.name}: {found.pose()} against {best.pose()}"
    coarse = 4 * case.angles
    assert 1 + coarse + 12 <= found.nodes <= 1 + coarse + coarse * (4 + 16 + 64)
    return found


def test_random_cases():
    rng = np.random.default_rng(11)
    for _ in range(25):
        check_against_exhaustive(model.random_case(rng))


def test_few_points_and_angles():
    rng = np.random.default_rng(12)
    for count, angles in ((1, 1), (2, 15), (17, 3), (256, 1), (255, 15)):
        check_against_exhaustive(model.random_case(rng, count=count, angles=angles))


def test_workload_cases():
    for case in model.office_workload(scans=2) + model.corridor_workload(scans=2):
        found = check_against_exhaustive(case)
        angle, dx, dy = case.truth
        assert abs(found.angle - angle) <= 1 and abs(found.dx - dx) <= 1 and abs(found.dy - dy) <= 1


def test_edge_case():
    case = model.edge_case()
    found = case.run()
    best = case.run_exhaustive()
    assert best.pose() == (0, -4, -4, 19450)
    assert found.pose() == best.pose(), f"pose {found.pose()}, expected {best.pose()}"


def test_prune_at_pop():
    case = model.prune_order_case()
    found = case.run()
    assert found.pose() == (0, -8, -8, 90)
    assert found.nodes == 17, f"nodes {found.nodes}, expected 17"
    at_push = model.search(case.grid, case.points, case.table, case.angles, case.prior_angle,
                           case.prior_cell, prune="push")
    assert at_push.pose() == found.pose() and at_push.nodes == 21


def test_half_cell():
    case = model.half_cell_case()
    assert case.table[0] == (0x4000, 0)
    cells = model.rotate(case.points, case.table[0], case.prior_cell)
    assert cells.tolist() == [[61, 50], [60, 50]], f"cells {cells.tolist()}"
    found = case.run()
    assert found.pose() == (0, 0, 0, 300)
    assert found.pose() == case.run_exhaustive().pose()

    # the largest Q1.15 value falls short of 1.0 and would put x = +0.5 on cell 0
    x = 0x0080 * 0x7FFF
    assert (x + (1 << 22)) >> 23 == 0


def test_rounding():
    table = (0x4000, 0)
    points = np.array([[0x0080, -0x0080], [0x017F, -0x0180], [-0x0081, 0x0181]])
    cells = model.rotate(points, table, (0, 0)).tolist()
    assert cells == [[1, 0], [1, -1], [-1, 2]], f"cells {cells}"
    half_turn = model.table_entry(math.pi / 2)
    assert half_turn == (0, 0x4000)
    assert model.rotate(np.array([[0x0100, 0]]), half_turn, (10, 20)).tolist() == [[10, 21]]


def test_tie_order():
    level0 = np.zeros((model.GRID, model.GRID), dtype=np.uint8)
    level0[40, 45] = 100
    level0[40, 43] = 100
    level0[38, 50] = 100
    grid = model.pool(level0)
    points = np.array([[0, 0]])
    table = [(0x4000, 0)] * 3
    found = model.search(grid, points, table, 3, 2, (44, 40))
    assert found.pose() == (0, 6, -2, 100), f"pose {found.pose()}"
    best = model.exhaustive(grid, points, table, 3, 2, (44, 40))
    assert best.pose() == found.pose()


def test_result_word():
    result = model.Result(angle=14, dx=-8, dy=7, score=65280, nodes=5101)
    word = result.word()
    assert word & 0xFF == 0xF8 and (word >> 8) & 0xFF == 0x07
    assert (word >> 16) & 0xF == 14 and (word >> 20) & 0xFFF == 0
    assert (word >> 32) & 0xFFFF == 65280 and word >> 48 == 5101


def test_bank_map():
    for level in range(model.LEVELS):
        seen = set()
        for row in range(model.GRID):
            for word in range(model.WORDS_PER_ROW):
                seen.add((model.bank_default(row, word), level * 64 + (row >> 1)))
        assert len(seen) == model.GRID * model.WORDS_PER_ROW
    rng = np.random.default_rng(5)
    grid = model.random_grid(rng)
    banks = model.bank_image(grid)
    for _ in range(200):
        level, x, y = (int(v) for v in (rng.integers(0, 4), rng.integers(0, 128),
                                        rng.integers(0, 128)))
        bank = model.bank_default(y, x >> 5)
        assert banks[bank, level * 64 + (y >> 1), x & 31] == grid[level, y, x]


def test_pooling():
    rng = np.random.default_rng(6)
    grid = model.random_grid(rng)
    for _ in range(200):
        level, x, y = (int(v) for v in (rng.integers(1, 4), rng.integers(0, 128),
                                        rng.integers(0, 128)))
        size = 1 << level
        assert grid[level, y, x] == grid[0, y:y + size, x:x + size].max()


def test_config_limits():
    case = model.edge_case()
    for angles, prior in ((0, 0), (16, 0), (3, 3)):
        try:
            model.search(case.grid, case.points, case.table * 16, angles, prior, case.prior_cell)
        except ValueError:
            continue
        raise AssertionError(f"angles {angles} prior {prior} accepted")


def main():
    tests = [(name, value) for name, value in sorted(globals().items())
             if name.startswith("test_") and callable(value)]
    failed = 0
    for name, test in tests:
        try:
            test()
            print(f"PASS {name}")
        except AssertionError as error:
            failed += 1
            print(f"FAIL {name}: {error}")
    faults = os.environ.get("CSM_MODEL_FAULT")
    print(f"{len(tests) - failed} passed, {failed} failed" + (f" (fault {faults})" if faults else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
