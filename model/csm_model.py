#!/usr/bin/env python3
"""Bit-exact reference model of the Bluegill-CSM scan matcher.

Gives the pose, score and node count that the block must return for a grid,
an angle table, a prior pose and a scan, and writes such cases as text and hex
files for the testbench.
"""

import argparse
import math
import os
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

GRID = 128
LEVELS = 4
ANGLES_MAX = 15
POINTS_MAX = 256
BANKS = 8
WORDS_PER_ROW = 4
BEATS = LEVELS * GRID * WORDS_PER_ROW
ONE_Q14 = 1 << 14
ROUND = 1 << 21
COARSE_OFFSETS = ((-8, -8), (0, -8), (-8, 0), (0, 0))

# deliberately wrong variants, only for showing that the tests can fail:
#   edge   a coordinate below 0 scores 0 at every level (no low-edge rule)
#   push   prune when a child is pushed instead of when it is popped
#   ties   a leaf equal to best replaces it whatever its key
#   floor  rotation truncates instead of rounding
FAULTS = set(filter(None, os.environ.get("CSM_MODEL_FAULT", "").split(",")))


def wrap16(value):
    return ((value + 0x8000) & 0xFFFF) - 0x8000


# number formats

def q88(value):
    return int(wrap16(int(round(value * 256.0))))


def q214(value):
    return int(wrap16(int(round(value * ONE_Q14))))


def table_entry(angle_rad):
    return q214(math.cos(angle_rad)), q214(math.sin(angle_rad))


def make_table(angles, prior_angle, step_rad):
    return [table_entry((a - prior_angle) * step_rad) for a in range(angles)]


# rotation

def rotate(points, entry, prior_cell):
    """Points (N, 2) signed Q8.8 to grid cells (N, 2), exactly as the rotator."""
    cos, sin = (int(v) for v in entry)
    x = np.asarray(points, dtype=np.int64)[:, 0]
    y = np.asarray(points, dtype=np.int64)[:, 1]
    xr = x * cos - y * sin
    yr = x * sin + y * cos
    if "floor" in FAULTS:
        cx = xr >> 22
        cy = yr >> 22
    else:
        cx = (xr + ROUND) >> 22
        cy = (yr + ROUND) >> 22
    out = np.empty((len(x), 2), dtype=np.int64)
    out[:, 0] = wrap16(cx + prior_cell[0])
    out[:, 1] = wrap16(cy + prior_cell[1])
    return out


# lookup

def lookup(grid, level, cells, dx, dy):
    """Cell values (N,) that the points of one candidate read; 0 off the grid."""
    cx = cells[:, 0] + dx
    cy = cells[:, 1] + dy
    low = -1 if "edge" in FAULTS else -(1 << level)
    on = (cx > low) & (cx <= GRID - 1) & (cy > low) & (cy <= GRID - 1)
    x = np.clip(cx, 0, GRID - 1)
    y = np.clip(cy, 0, GRID - 1)
    return np.where(on, grid[level, y, x].astype(np.int64), 0)


def lookup_address(level, cells, dx, dy, bank_of=None):
    """Per point: -1 off the grid, else bank * 256 + bank word (for the rate model)."""
    bank_of = bank_of or bank_default
    cx = cells[:, 0] + dx
    cy = cells[:, 1] + dy
    on = (cx > -(1 << level)) & (cx <= GRID - 1) & (cy > -(1 << level)) & (cy <= GRID - 1)
    x = np.clip(cx, 0, GRID - 1)
    y = np.clip(cy, 0, GRID - 1)
    bank = bank_of(y, x >> 5)
    word = level * 64 + (y >> 1)
    return np.where(on, bank * 256 + word, -1)


# grid stream and bank map

def bank_default(row, column_word):
    return (((row & 1) << 2) | column_word) ^ ((row >> 1) & 7)


def beat_position(beat):
    return (beat >> 9) & 3, (beat >> 2) & 127, beat & 3


def grid_beats(grid):
    """2,048 beats of 32 cells each, in stream order, as bytes (2048, 32)."""
    flat = np.ascontiguousarray(grid, dtype=np.uint8)
    return flat.reshape(LEVELS, GRID, WORDS_PER_ROW, 32).reshape(BEATS, 32)


def bank_image(grid, bank_of=bank_default):
    """Contents of the eight banks, (8, 256, 32) bytes, after a load."""
    banks = np.zeros((BANKS, 256, 32), dtype=np.uint8)
    beats = grid_beats(grid)
    for beat in range(BEATS):
        level, row, word = beat_position(beat)
        banks[bank_of(row, word), level * 64 + (row >> 1)] = beats[beat]
    return banks


# scoring and search

@dataclass(order=True)
class Node:
    order: tuple
    angle: int = field(compare=False)
    level: int = field(compare=False)
    dx: int = field(compare=False)
    dy: int = field(compare=False)
    bound: int = field(compare=False)

    @property
    def key(self):
        return (self.angle, self.dy, self.dx)


def make_node(angle, level, dx, dy, bound):
    return Node((-bound, angle, dy, dx), angle, level, dx, dy, bound)


@dataclass
class Result:
    angle: int
    dx: int
    dy: int
    score: int
    nodes: int
    trace: list = field(default_factory=list)

    def word(self):
        return ((self.dx & 0xFF) | ((self.dy & 0xFF) << 8) | ((self.angle & 0xF) << 16)
                | ((self.score & 0xFFFF) << 32) | ((self.nodes & 0xFFFF) << 48))

    def pose(self):
        return (self.angle, self.dx, self.dy, self.score)


def check_config(angles, prior_angle):
    if not 1 <= angles <= ANGLES_MAX:
        raise ValueError(f"angle count {angles} outside 1..{ANGLES_MAX}")
    if not 0 <= prior_angle < angles:
        raise ValueError(f"prior angle {prior_angle} not below {angles}")


def search(grid, points, table, angles, prior_angle, prior_cell, prune="pop"):
    """Depth-first branch-and-bound as the search controller runs it.

    trace holds, after the prior pose and the coarse candidates, one entry per
    node taken from the coarse list ("take") or the stack ("pop"): its kind, the
    node, and the four children scored when it was expanded (None if pruned).
    """
    check_config(angles, prior_angle)
    if "push" in FAULTS:
        prune = "push"
    points = np.asarray(points, dtype=np.int64).reshape(-1, 2)
    if not 1 <= len(points) <= POINTS_MAX:
        raise ValueError("a scan has 1 to 256 points")
    cells = [rotate(points, table[a], prior_cell) for a in range(angles)]
    nodes = 0
    trace = []

    def score(angle, level, dx, dy):
        nonlocal nodes
        nodes += 1
        return int(lookup(grid, level, cells[angle], dx, dy).sum())

    best_score = score(prior_angle, 0, 0, 0)
    best_key = (prior_angle, 0, 0)

    def offer(leaf):
        nonlocal best_score, best_key
        if leaf.bound > best_score:
            best_score, best_key = leaf.bound, leaf.key
        elif leaf.bound == best_score and (leaf.key < best_key or "ties" in FAULTS):
            best_key = leaf.key

    coarse = [make_node(a, 3, dx, dy, score(a, 3, dx, dy))
              for a in range(angles) for dx, dy in COARSE_OFFSETS]
    coarse.sort()
    stack = []

    def expand(node):
        step = 1 << (node.level - 1)
        children = [make_node(node.angle, node.level - 1, node.dx + ox, node.dy + oy,
                              score(node.angle, node.level - 1, node.dx + ox, node.dy + oy))
                    for ox, oy in ((0, 0), (step, 0), (0, step), (step, step))]
        if node.level == 1:
            for child in children:
                offer(child)
        else:
            kept = [c for c in children if prune != "push" or c.bound >= best_score]
            stack.extend(sorted(kept, reverse=True))
        return children

    for node in coarse:
        if node.bound < best_score:
            trace.append(("take", node, None))
            break
        trace.append(("take", node, expand(node)))
        while stack:
            top = stack.pop()
            if prune == "pop" and top.bound < best_score:
                trace.append(("pop", top, None))
                continue
            trace.append(("pop", top, expand(top)))

    angle, dy, dx = best_key
    return Result(angle, dx, dy, best_score, nodes, trace)


def exhaustive(grid, points, table, angles, prior_angle, prior_cell):
    """Best leaf over every angle and offset, with the same tie rule."""
    check_config(angles, prior_angle)
    points = np.asarray(points, dtype=np.int64).reshape(-1, 2)
    offsets = np.arange(-8, 8)
    best = None
    for a in range(angles):
        cells = rotate(points, table[a], prior_cell)
        cx = cells[None, None, :, 0] + offsets[None, :, None]
        cy = cells[None, None, :, 1] + offsets[:, None, None]
        cx, cy = np.broadcast_arrays(cx, cy)
        on = (cx >= 0) & (cx < GRID) & (cy >= 0) & (cy < GRID)
        values = np.where(on, grid[0, np.clip(cy, 0, GRID - 1), np.clip(cx, 0, GRID - 1)], 0)
        scores = values.astype(np.int64).sum(axis=2)
        top = int(scores.max())
        dy_index, dx_index = np.argwhere(scores == top)[0]
        candidate = (-top, a, int(offsets[dy_index]), int(offsets[dx_index]))
        if best is None or candidate < best:
            best = candidate
    score, angle, dy, dx = best
    return Result(angle, dx, dy, -score, 0)


# grids

def pool(level0):
    """Four levels; level h holds the max of level 0 over [x, x+2^h) x [y, y+2^h) in the grid."""
    levels = [np.asarray(level0, dtype=np.uint8)]
    for h in range(1, LEVELS):
        previous = levels[-1]
        step = 1 << (h - 1)
        padded = np.zeros((GRID + step, GRID + step), dtype=np.uint8)
        padded[:GRID, :GRID] = previous
        pooled = np.maximum(np.maximum(padded[:GRID, :GRID], padded[:GRID, step:step + GRID]),
                            np.maximum(padded[step:step + GRID, :GRID],
                                       padded[step:step + GRID, step:step + GRID]))
        levels.append(pooled)
    return np.stack(levels)


def dilate(mask):
    grown = mask.copy()
    grown[1:, :] |= mask[:-1, :]
    grown[:-1, :] |= mask[1:, :]
    grown[:, 1:] |= mask[:, :-1]
    grown[:, :-1] |= mask[:, 1:]
    return grown


def likelihood(walls, profile=(255, 170, 90, 40), floor=6):
    """Level 0 from a wall mask: a value that falls off with the distance to a wall."""
    level0 = np.full(walls.shape, floor, dtype=np.uint8)
    reached = walls.astype(bool)
    level0[reached] = profile[0]
    for value in profile[1:]:
        grown = dilate(reached)
        level0[grown & ~reached] = value
        reached = grown
    return level0


def office_walls(rng):
    walls = np.zeros((GRID, GRID), dtype=bool)
    walls[[2, GRID - 3], 2:GRID - 2] = True
    walls[2:GRID - 2, [2, GRID - 3]] = True
    for column in (40, 84):
        walls[2:GRID - 2, column] = True
        for door in rng.choice(np.arange(10, GRID - 16), 2, replace=False):
            walls[door:door + 6, column] = False
    for row in (34, 70, 100):
        walls[row, 2:GRID - 2] = True
        for door in rng.choice(np.arange(6, GRID - 14), 3, replace=False):
            walls[row, door:door + 7] = False
    for _ in range(10):
        x, y = rng.integers(8, GRID - 12, 2)
        w, h = rng.integers(2, 6, 2)
        walls[y:y + h, x:x + w] = True
    return walls


def corridor_walls(width=9, column=58):
    walls = np.zeros((GRID, GRID), dtype=bool)
    walls[:, column] = True
    walls[:, column + width + 1] = True
    walls[[0, GRID - 1], column:column + width + 2] = True
    return walls


def random_grid(rng, smooth=2):
    level0 = rng.integers(0, 256, (GRID, GRID)).astype(np.float64)
    for _ in range(smooth):
        level0 = (level0 + np.roll(level0, 1, 0) + np.roll(level0, 1, 1)
                  + np.roll(level0, -1, 0) + np.roll(level0, -1, 1)) / 5.0
    level0 = (level0 - level0.min()) / max(np.ptp(level0), 1e-9) * 255.0
    return pool(np.round(level0).astype(np.uint8))


# scans

def cast(walls, origin, bearing, max_range=110.0, step=0.05):
    distance = np.arange(0.5, max_range, step)
    x = np.floor(origin[0] + distance * math.cos(bearing)).astype(np.int64)
    y = np.floor(origin[1] + distance * math.sin(bearing)).astype(np.int64)
    inside = (x >= 0) & (x < GRID) & (y >= 0) & (y < GRID)
    hit = np.zeros(len(distance), dtype=bool)
    hit[inside] = walls[y[inside], x[inside]]
    stop = np.flatnonzero(hit | ~inside)
    if len(stop) == 0:
        return max_range
    return float(distance[stop[0]]) if hit[stop[0]] else min(float(distance[stop[0]]), max_range)


@dataclass
class Case:
    grid: np.ndarray
    points: np.ndarray
    table: list
    angles: int
    prior_angle: int
    prior_cell: tuple
    truth: tuple = None
    name: str = ""

    def run(self):
        return search(self.grid, self.points, self.table, self.angles, self.prior_angle,
                      self.prior_cell)

    def run_exhaustive(self):
        return exhaustive(self.grid, self.points, self.table, self.angles, self.prior_angle,
                          self.prior_cell)


def scan_case(walls, grid, rng, origin, heading, count=256, angles=15, step_deg=1.0,
              field_deg=360.0, noise=0.15, name=""):
    """A lidar scan from a true pose, given to the block against a perturbed prior pose."""
    prior_angle = angles // 2
    turn = int(rng.integers(-prior_angle, angles - prior_angle))
    shift = rng.integers(-6, 6, 2)
    step = math.radians(step_deg)
    prior_cell = (int(math.floor(origin[0])) - int(shift[0]),
                  int(math.floor(origin[1])) - int(shift[1]))
    points = np.empty((count, 2), dtype=np.int64)
    span = math.radians(field_deg)
    for i in range(count):
        relative = -span / 2 + span * i / count
        distance = cast(walls, origin, heading + relative) + rng.normal(0.0, noise)
        world = origin + distance * np.array([math.cos(heading + relative),
                                              math.sin(heading + relative)])
        offset = world - origin
        back = -turn * step
        given = (offset[0] * math.cos(back) - offset[1] * math.sin(back),
                 offset[0] * math.sin(back) + offset[1] * math.cos(back))
        points[i] = [q88(np.clip(given[0], -127.9, 127.9)), q88(np.clip(given[1], -127.9, 127.9))]
    table = make_table(angles, prior_angle, step)
    truth = (prior_angle + turn, int(shift[0]), int(shift[1]))
    return Case(grid, points, table, angles, prior_angle, prior_cell, truth, name)


def free_position(walls, rng, margin=3):
    while True:
        x, y = rng.uniform(margin + 3, GRID - margin - 3, 2)
        col, row = int(x), int(y)
        if not walls[max(row - margin, 0):row + margin + 1, max(col - margin, 0):col + margin + 1].any():
            return np.array([x, y])


def office_workload(seed=1, scans=8, count=256, angles=15):
    rng = np.random.default_rng(seed)
    walls = office_walls(rng)
    grid = pool(likelihood(walls))
    cases = []
    for n in range(scans):
        origin = free_position(walls, rng)
        heading = rng.uniform(-math.pi, math.pi)
        cases.append(scan_case(walls, grid, rng, origin, heading, count, angles,
                               name=f"office{n}"))
    return cases


def corridor_workload(seed=2, scans=8, count=256, angles=15):
    rng = np.random.default_rng(seed)
    walls = corridor_walls()
    grid = pool(likelihood(walls))
    cases = []
    for n in range(scans):
        origin = np.array([63.5 + rng.uniform(-1.0, 1.0), 20.0 + 11.0 * n + rng.uniform(0, 3)])
        heading = math.pi / 2 + rng.uniform(-0.2, 0.2)
        cases.append(scan_case(walls, grid, rng, origin, heading, count, angles,
                               field_deg=270.0, name=f"corridor{n}"))
    return cases


def random_case(rng, count=None, angles=None):
    grid = random_grid(rng)
    angles = angles or int(rng.integers(1, ANGLES_MAX + 1))
    prior_angle = int(rng.integers(0, angles))
    count = count or int(rng.integers(1, POINTS_MAX + 1))
    points = rng.integers(-40 * 256, 40 * 256, (count, 2))
    prior_cell = (int(rng.integers(-10, GRID + 10)), int(rng.integers(-10, GRID + 10)))
    table = make_table(angles, prior_angle, math.radians(float(rng.uniform(0.3, 3.0))))
    return Case(grid, points, table, angles, prior_angle, prior_cell, name="random")


# directed cases

def edge_case():
    """Best pose against the west and south edges (low-edge rule)."""
    level0 = np.full((GRID, GRID), 2, dtype=np.uint8)
    level0[:, 0] = 250
    level0[0, :] = 250
    level0[:, 4] = 100
    level0[4, :] = 100
    points = np.array([[0, q88(i)] for i in range(0, 40)] + [[q88(i), 0] for i in range(1, 40)])
    prior_cell = (4, 4)
    table = [(ONE_Q14, 0)]
    return Case(pool(level0), points, table, 1, 0, prior_cell, (0, -4, -4), "edge")


def prune_order_case():
    """Children bounds 90, 80, 30, 20 against best 70: pruned at pop, expanded at push."""
    level0 = np.zeros((GRID, GRID), dtype=np.uint8)
    level0[20, 20] = 70
    level0[12, 12] = 90
    level0[12, 14] = 80
    level0[14, 12] = 30
    level0[14, 14] = 20
    return Case(pool(level0), np.array([[0, 0]]), [(ONE_Q14, 0)], 1, 0, (20, 20),
                (0, -8, -8), "prune_order")


def half_cell_case():
    """Points half a cell off the grid lines at the prior heading; ties round up."""
    level0 = np.zeros((GRID, GRID), dtype=np.uint8)
    level0[50, 61] = 200
    level0[50, 60] = 100
    points = np.array([[0x0080, 0], [-0x0080, -0x0080]])
    table = [table_entry(math.radians(a)) for a in range(3)]
    return Case(pool(level0), points, table, 3, 0, (60, 50), (0, 0, 0), "half_cell")


# case files

def write_case(path, cases, command):
    """Writes a grid, the scans and their results for the testbench.

    grid.hex      2,048 lines, one grid_tdata beat each (byte 0 in the last two digits)
    points.hex    one line a point: bit 33 point_last, bit 32 point_first, [31:0] point_data
    config.hex    18 lines a scan: ANGLES, PRIOR_ANGLE, PRIOR_CELL, TABLE[0..14]
    results.hex   one result_data word a scan
    case.txt      the same in words, with the points evaluated
    """
    path = Path(path)
    path.mkdir(parents=True, exist_ok=True)
    header = f"// generated by {command}\n"
    grid = cases[0].grid
    if any(c.grid is not grid and not np.array_equal(c.grid, grid) for c in cases):
        raise ValueError("every scan of a case uses one grid")
    beats = grid_beats(grid)
    with open(path / "grid.hex", "w") as out:
        out.write(header)
        for beat in beats:
            out.write("".join(f"{b:02x}" for b in beat[::-1]) + "\n")
    results = [c.run() for c in cases]
    with open(path / "points.hex", "w") as out:
        out.write(header)
        for case in cases:
            count = len(case.points)
            for i, (x, y) in enumerate(case.points):
                flags = (int(i == count - 1) << 1) | int(i == 0)
                word = ((int(y) & 0xFFFF) << 16) | (int(x) & 0xFFFF)
                out.write(f"{flags:01x}{word:08x}\n")
    with open(path / "config.hex", "w") as out:
        out.write(header)
        for case in cases:
            out.write(f"{case.angles:08x}\n{case.prior_angle:08x}\n")
            out.write(f"{((case.prior_cell[1] & 0xFFFF) << 16) | (case.prior_cell[0] & 0xFFFF):08x}\n")
            for a in range(ANGLES_MAX):
                cos, sin = case.table[a] if a < case.angles else (0, 0)
                out.write(f"{((sin & 0xFFFF) << 16) | (cos & 0xFFFF):08x}\n")
    with open(path / "results.hex", "w") as out:
        out.write(header)
        for result in results:
            out.write(f"{result.word():016x}\n")
    with open(path / "case.txt", "w") as out:
        out.write(header.replace("//", "#"))
        out.write(f"scans {len(cases)}\n")
        for n, (case, result) in enumerate(zip(cases, results)):
            out.write(f"scan {n} {case.name} points {len(case.points)} angles {case.angles} "
                      f"prior_angle {case.prior_angle} prior_cell {case.prior_cell[0]} "
                      f"{case.prior_cell[1]} angle {result.angle} dx {result.dx} dy {result.dy} "
                      f"score {result.score} nodes {result.nodes} "
                      f"points_evaluated {result.nodes * len(case.points)} "
                      f"result {result.word():016x}\n")
    return results


CASES = ["office", "corridor", "edge", "prune_order", "half_cell"]
DEFAULT_SCANS = {"office": 8, "corridor": 4, "random": 4}


def named_cases(name, scans):
    rng = np.random.default_rng(7)
    if name == "office":
        return office_workload(scans=scans)
    if name == "corridor":
        return corridor_workload(scans=scans)
    if name == "edge":
        return [edge_case()]
    if name == "prune_order":
        return [prune_order_case()]
    if name == "half_cell":
        return [half_cell_case()]
    if name == "random":
        grid = random_grid(rng)
        cases = []
        for _ in range(scans):
            case = random_case(rng)
            case.grid = grid
            cases.append(case)
        return cases
    raise ValueError(f"unknown case {name}")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("case", choices=CASES + ["random", "all"])
    parser.add_argument("--scans", type=int, default=None, help="scans of a workload case")
    parser.add_argument("--out", default=None, help="folder, default tests/cases/CASE")
    args = parser.parse_args(argv)
    root = Path(__file__).resolve().parent.parent
    for name in CASES if args.case == "all" else [args.case]:
        scans = args.scans or DEFAULT_SCANS.get(name, 1)
        cases = named_cases(name, scans)
        out = Path(args.out) if args.out and args.case != "all" else root / "tests" / "cases" / name
        command = f"python3 model/csm_model.py {name} --scans {scans}"
        results = write_case(out, cases, command)
        for case, result in zip(cases, results):
            print(f"{case.name}: angle {result.angle} dx {result.dx} dy {result.dy} "
                  f"score {result.score} nodes {result.nodes}")
        print(f"wrote {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
