# Bluegill-CSM

Bluegill-CSM is the correlative scan matcher of a mobile-robot SLAM processor. It takes a laser
scan of up to 256 points, turns it through up to 15 candidate headings, and finds the best pose in
a window of 16 by 16 cell offsets around the prior pose by depth-first branch-and-bound over four
max-pooled grid levels. It is one flat hard macro in ASAP7 with ten fakeram7_256x256 SRAMs, in two
speed grades of the same RTL and top module: the 1.06 GHz grade (core clock 943 ps, sign-off level
`bluegill_csm`) and the 1.2 GHz grade (833 ps, `bluegill_csm_1200`), a drop-in replacement with the
same outline, pins, port budgets and function.

Both grades are **signed off**. Release 1.4 adds the 1.2 GHz grade: its sign-off run R21
(`signoff run signoff/bluegill_csm_1200.toml --record`, layout md5 ebfd048b) gave SIGNOFF PASS
with 28 checks (`runs/r21_grade_1200.rst`). The 1.06 GHz grade is release 1.3 unchanged (R19,
`runs/r19_release13.rst`), and `make` rebuilds its layout byte-equal (6_final.def md5 743545ee). The
release run R22 (`runs/r22_release.rst`) built both grades from a clean checkout of commit 5e12421
with an empty build folder, and both gave SIGNOFF PASS under the release bars (`--release`, 29
checks each, record included); R23 repeated the 1.2 GHz grade from commit d211783, after a fix of
its hand-off SDCs. The `signoff` command installed on the machine is the
project's sign-off and is needed to judge the block; only SIGNOFF PASS counts. `doc/integration.rst`
says how to choose and swap the grades.

| Release | Commit | Build | Run records |
|---|---|---|---|
| 1.4 (1.2 GHz grade; 1.06 GHz grade as 1.3) | d211783 | `make GRADE=1200 gds`; `make gds` | `runs/r21_grade_1200.rst`, `runs/r22_release.rst` |
| 1.3 | 3f3007a (layout of a5dfee7) | `make gds` | `runs/r19_release13.rst`, `runs/r20_release.rst` |
| 1.2 | 33a3c50 | `make eco-gds eco` (the base layout, then the metal-only change) | `runs/r14_spares_and_eco.rst`, `runs/r16_release.rst` |
| 1.1 | 0cc41b6 | `make gds` | `runs/r13_release.rst` |
| 1.0 | d568fd9 | `make gds` | `runs/r08_release.rst` |

An earlier release is built from its commit in a fresh clone with an empty build folder; release
1.3 rebuilt 1.0 to 1.2 byte-equal to their records (`runs/r18_release13.rst`). RTL freeze was
commit ed2fe19, and the RTL changed since only for the SRAM clock gates of 1.1 (bed9a11) and the
reset term of 1.2 (d841eb0). Both grades have a core of 305.64 x 217.08 um and a die of
309.96 x 221.40 um (1.400:1), as derived in `doc/plan.rst`; the 1.2 GHz grade takes them, its bank
channels and its pins from the 1.06 GHz grade's settings and DEF rather than from its own netlist.

| 1.06 GHz grade (R19) | 1.2 GHz grade (R21) |
|---|---|
| ![layout of the 1.06 GHz grade](doc/layout.png) | ![layout of the 1.2 GHz grade](doc/layout_1200.png) |

The pictures show the placement: ten SRAMs (green) around the standard-cell area, the spare islands
circled and the lockup latch in a square (`make picture PICTURE_MARKS=scan_lockup`, with
`GRADE=1200` for the faster grade).

## Targets

Each figure names its run. The 1.06 GHz grade's come from R19 (commit a5dfee7) and the project's
own checks in the same clone, repeated by R20 and R22; the 1.2 GHz grade's from R21 (flow of commit
c652788, the same layout as R22's from 5e12421 and R23's from the release commit d211783) and
`make GRADE=1200 checks-all` on that layout.
Power is at TT with the testbench's own activity at each grade's period, with the SRAM read-outs
detached (`doc/power_table.rst`, `doc/power_table_1200.rst`).

| Target | Specification | 1.06 GHz grade (R19) | 1.2 GHz grade (R21) |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV | 943 ps; 833 ps | setup +60.9 ps func, +4,096 ps shift | setup +40.8 ps func, +4,134 ps shift |
| Hold at FF | met | +15.6 ps | +15.1 ps |
| Configuration clock | half rate, edge-aligned | 1,886 ps, timed with core_clk, met | 1,666 ps, met |
| SRAM derate (typical-only view) | 10%; 40% | in the SDCs | in the SDCs |
| Port budgets outside the block | 380, 515, 425, 940 ps | met | met (the same in ps) |
| Reset inputs | within one core period | 943 ps bound | 833 ps bound |
| Insertion and skew, every flop and SRAM clock pin | at most 350 ps, 80 ps | 260.4 ps, 44.1 ps at SS | 277.8 ps, 61.2 ps at SS |
| Port registers against mean arrival | larger of 5% and 30 ps | 17.5 ps (sign-off, func, SS); 9.7 ps (own check) | 15.8 ps (sign-off); 15.8 ps (own check) |
| Lookup rate, sustained workload | at least 70% | 74% | 74% |
| Cells | about 48,000 (ceiling 96,000) | 41,916 synthesized, 55,155 placed | 42,813 synthesized, 56,780 placed |
| SLVT share | at most 35% | 9.3% | 13.9% |
| Flops behind clock gates | at least 90% | 99.7% | 99.7% |
| Idle and partial cell power against full load | at most 15%, 40% | 11.2%, 29.8% of 11.59 mW | 12.2%, 30.6% of 13.37 mW |
| Block power, idle, partial, full load (SRAMs included, estimate) | | 2.58, 7.68, 26.83 mW | 2.92, 8.71, 30.45 mW |
| Outline | 309.96 x 221.40 um, 1.4:1 | 1.400:1, 52.6% starting | the same outline, 52.75% starting |
| Pins | the 1.06 GHz grade's | | equal in layer, box and position (`make GRADE=1200 check-dropin`) |
| Static IR drop per rail | at most 3% (SRAMs at 3 mW; 3.4 mW) | 0.54% VDD, 0.47% VSS | 0.59% VDD, 0.54% VSS |
| Layers | signals M1-M7, M8-M9 power | met | met |
| DRC | no class beyond a stock block's | none in the 352 windows of R19's draw and seeds 1 to 7 | none in the 241 windows of R21's draw and seeds 1 and 2 |
| LVS | clean | clean, SRAMs as black boxes | clean, SRAMs as black boxes |
| Scan | full scan, 8 chains within 2% | 8 chains of 1,018 to 1,019, shift and capture | the same |
| Spares | an island within 45 um of every register and SRAM clock gate | 34.6 um, 19.1 um | 34.6 um, 18.9 um |

Figures that pass through an SRAM, and every SRAM power figure, rest on its typical-only view and
are estimates. The block has one level, so there is no flat timing across a hierarchy.

Goals that the project set itself beyond the specification:

| Goal | 1.06 GHz grade (R19) | 1.2 GHz grade (R21) |
|---|---|---|
| Hold buffers at most release 1.1's 6,489 | 6,184 (scan-in 2,466, SRAM inputs 1,319, input ports 923, other 1,476), met | 6,499 (2,423, 1,586, 1,221, 1,269), **missed by 10** |
| Full-load, idle and partial cell power at most 11.63, 1.37 and 3.52 mW (release 1.1's) | 11.591, 1.296, 3.453 mW, met | not a goal of this grade (power rises with the clock) |
| Hand-off SDCs within 1 ps of the mode SDCs (`make check-views`) | 0.00 ps, met | 0.00 ps, met (timing models within 0.55 ps) |
| Longest scan chain within 2% of the mean | 1,019 against 1,018.6, met | 1,019 against 1,018.6, met |

Short excerpts of the sign-off reports are committed with the run records:
`runs/r21_signoff_excerpt.txt` (R21), `runs/r19_signoff_excerpt.txt` (R19) and those of earlier
releases.

## Closed

* Every sign-off check that applies to the block passes on both grades (R19, R21), in both modes and
  at every corner, and again in the release run R22 with `--release`.
* The 1.2 GHz grade closed at its cause: synthesis at 833 ps took release 1.3's netlist from
  -46.2 ps and 118 failing endpoints at placement (99 in the rotator's sums) to -2.7 ps and three,
  with no RTL change; the SRAM read paths keep 137 ps at the 40% derate, so no register at the SRAM
  outputs was needed (design review V2, `runs/r21_grade_1200.rst`).
* Release 1.3's SRAM paths at the 40% derate, as an analysis (`make sram-risk` on R19's layout): none
  of 4,004 endpoints fails at SS, worst +187.3 ps at an SRAM input and +232.4 ps on a read path, so
  the released grade carries no SRAM timing risk at that derate (`runs/r21_sram_risk_excerpt.txt`).
* `.ci/run` passed 12 of 12 steps on a clean clone of commit d211783 with an empty HOME (about
  14 minutes on a loaded machine), both grades through placement.
* The clock trunk, hand-off SDCs, scan chains and spares of release 1.3 (`runs/r18_release13.rst`,
  `runs/r19_release13.rst`), and the mutant at `csm_rotator.sv:217` proved unable to change the
  rotator's outputs (`make prove-rotator-217`).

## Open items

* The 1.2 GHz grade has 6,499 hold buffers against the project's goal of 6,489 (release 1.1's count),
  so `make GRADE=1200 checks-all` fails its hold-buffer check. The SRAM input pins gain 267 and the
  input ports 298 against release 1.3. Listed, not repaired in this release.
* DRC on the 1.2 GHz grade was drawn on 241 of the 713 windows (R21's own draw and seeds 1 and 2,
  `runs/r23_drc_windows.txt`); 346 of its 571 windows with signal wires were never drawn. On the 1.06 GHz grade 352
  of the die's 713 windows were drawn (R19 and seeds 1 to 7, `runs/r20_drc_windows.txt`), and 249 of
  the 569 windows with signal wires were never drawn.
* The sign-off's port figure of the 1.06 GHz grade (412 registers) is 17.5 ps against R18's 10.6 ps
  (limit 47.2 ps): lane input registers behind clock gates come early.
* The 1.06 GHz grade's full-load cell power meets its goal by 0.04 mW only.
* csm_search.sv:447 (score_valid held at 1 in the condition of the best-pose load) has no proof:
  a miter of the search unit alone differs before the prior pose's score arrives, which the result
  port never takes in the functional mode, and the miter with the result port
  (`make prove-search-447`) is undecided at 541 s.
* csm_search.sv:340 has no proof. The RTL loads the working angle count only at a match start, but
  with the count held (`make prove-search-340-held`, undecided) a directed simulation shows the
  mutant raising cand_valid when scores arrive for candidates never issued
  (`tests/mutants/csm_search_340_held_tb.sv`), so a proof also needs properties of the lookup and the
  rotator, which were not proved; the hold of the angle count at the ports is read in the RTL, not
  proved. csm_rotator.sv:217 is proved from a start of zeros only.
* The sign-off's RTL comparison rests 256 of 27,248 compare points on random cycles (R19).
* The lookup rate is 74% at the bench against 86% in the throughput model.
* The SRAM views are typical only; the 40% derate of the 1.2 GHz grade stands in for a slow view.

## Building

The flow is driven by make from the project's root, and each stage writes to `build/bluegill_csm/`.
Every target below serves the 1.2 GHz grade with `GRADE=1200`, which writes to
`build/bluegill_csm_1200/`, `build/views_1200/` and `build/checks_1200/` and reads the grade's design
description (`designs/bluegill_csm_1200.json`), SDCs, layout settings
(`flow/bluegill_csm/grade_1200.tcl`), make options (`designs/bluegill_csm_1200.mk`) and sign-off
configuration.

| Command | Result |
|---|---|
| `make synth` | synthesized netlist `1_synth.v`, with cells and area by unit in `reports/synth_units.txt` |
| `make floorplan place cts route final gds` | the layout stages `2_floorplan.odb` to `6_final.gds` |
| `make picture` | pictures of the final layout and of its placement with the spare islands marked |
| `make eqcheck` | the synthesized and the placed netlist proved equal to the RTL |
| `make early` | the constraints and taps judged on the placed layout |
| `make checks` | the placed layout held to the floorplan and scan targets |
| `make bench` | the testbench on the RTL |
| `make views` | hand-off views in `build/views/`: GDS, LEF, Liberty per corner, netlist, SPEF, an SDC per mode and corner |
| `make checks-all` | the project's own checks on the final layout (gating, Vt mix, utilization, clock tree, four-state, scan shift and capture, hold buffers, spares, power, views) |
| `make check-power-breakdown` | power of the three workloads by cell class, unit, hold-buffer path and clock branch |
| `make signoff` | the whole sign-off, then the hand-off views and the project's own checks on the layout |
| `make GRADE=1200 check-dropin` | the grade's abstract LEF against the 1.06 GHz grade's in `build/views/` (run `make views` first), pin by pin; it fails while either is missing |
| `make sram-risk` | release 1.3's SRAM paths at a 40% SRAM derate (`SRAM_RISK_DERATE`), as an analysis |
| `make prove-search-447`, `make prove-search-340-held` | proof attempts of two search mutants (both undecided) |
| `make prove-rotator-217` | the rotator mutant of line 217 proved unable to change an output (a control mutant first) |
| `make model` | the reference model's tests |

An earlier release is built in a clone of its own: `git clone` this repository, `git checkout`
the release's commit from the table at the top, and run its build command there with an empty
`build/`.

The tools that run each step, and their versions, are listed in [tools/README.rst](tools/README.rst).
The hand-off views and how chip integration uses them are described in `doc/integration.rst`.

## Testing

The test command is `.ci/run`. For the 1.06 GHz grade it runs the sign-off's lock, design, bench,
coverage and mutant checks, the checks' self-tests, the flow through global placement, the
equivalence proof of the placed netlist, the early sign-off on the placed layout and the floorplan
checks; for the 1.2 GHz grade the bench at 833 ps, the flow through placement, the equivalence
proof, the early sign-off and the floorplan checks. It ends with a line that counts passed and
failed steps.

## Constraints

`constraints/bluegill_csm.func.sdc` times the functional mode and
`constraints/bluegill_csm.shift.sdc` the scan shift mode. Both are read unchanged by synthesis, the
layout and the sign-off. The specification budgets the scan ports in shift only, so in the
functional mode they are given a fifth of the core period (189 ps), which the sign-off
configuration states as a port limit of its own. The 1.2 GHz grade's
`constraints/bluegill_csm_1200.func.sdc` and `.shift.sdc` are arranged the same way, at 833 and
1,666 ps, with the SRAMs derated 40%, the resets bounded by 833 ps and every port budget, the scan
ports' 189 ps included, in the same ps as the 1.06 GHz grade's.
