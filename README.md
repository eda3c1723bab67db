# Bluegill-CSM

Bluegill-CSM is the correlative scan matcher of a mobile-robot SLAM processor. It takes a laser
scan of up to 256 points, turns it through up to 15 candidate headings, and finds the best pose in
a window of 16 by 16 cell offsets around the prior pose by depth-first branch-and-bound over four
max-pooled grid levels. It is one flat hard macro in ASAP7 with ten fakeram7_256x256 SRAMs, in three
layouts of the same RTL and top module: the 1.06 GHz grade (core clock 943 ps, sign-off level
`bluegill_csm`), the 1.2 GHz grade (833 ps, `bluegill_csm_1200`), a drop-in replacement with the
same outline, pins, port budgets and function, and the compact derivative (943 ps,
`bluegill_csm_compact`), the 1.06 GHz grade's function and port budgets in a die about a quarter
smaller, with pins and views of its own.

All three are **signed off**. Release 1.5 adds the compact derivative: its sign-off run R25
(`signoff run signoff/bluegill_csm_compact.toml --record` in a clean clone of commit fa4f45e, layout
md5 3201da62) gave SIGNOFF PASS with 28 checks (`runs/r25_compact.rst`), and the release run R26
(`runs/r26_release.rst`) repeated it from a clean checkout under `--release` and rebuilt both released
grades byte-equal. Release 1.4 added the 1.2 GHz grade: its sign-off run R21
(`signoff run signoff/bluegill_csm_1200.toml --record`, layout md5 ebfd048b) gave SIGNOFF PASS
with 28 checks (`runs/r21_grade_1200.rst`). The 1.06 GHz grade is release 1.3 unchanged (R19,
`runs/r19_release13.rst`), and `make` rebuilds its layout byte-equal (6_final.def md5 743545ee). The
release run R22 (`runs/r22_release.rst`) built both grades from a clean checkout of commit 5e12421
with an empty build folder, and both gave SIGNOFF PASS under the release bars (`--release`, 29
checks each, record included); R23 repeated the 1.2 GHz grade from commit d211783, after a fix of
its hand-off SDCs. The `signoff` command installed on the machine is the
project's sign-off and is needed to judge the block; only SIGNOFF PASS counts. `doc/integration.rst`
says how to choose and swap the grades and what differs for a chip that takes the derivative.

| Release | Commit | Build | Run records |
|---|---|---|---|
| 1.5 (compact derivative; both grades as 1.4) | 9ca752f | `make GRADE=compact gds`; `make GRADE=1200 gds`; `make gds` | `runs/r25_compact.rst`, `runs/r26_release.rst` |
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
The compact derivative has a core of 263.304 x 186.84 um (4,876 sites by 692 rows, fixed in its
settings) and a die of 267.624 x 191.16 um (51,159 um2, 1.400:1), also derived in `doc/plan.rst`.

| 1.06 GHz grade (R19) | 1.2 GHz grade (R21) | Compact derivative (R25) |
|---|---|---|
| ![layout of the 1.06 GHz grade](doc/layout.png) | ![layout of the 1.2 GHz grade](doc/layout_1200.png) | ![layout of the compact derivative](doc/layout_compact.png) |

The pictures show the placement: ten SRAMs (green) around the standard-cell area, the spare islands
circled and the lockup latch in a square (`make picture PICTURE_MARKS=scan_lockup`, with
`GRADE=1200` or `GRADE=compact` for the other layouts). Each picture is 1,200 pixels wide, whatever
its die's size.

## Targets

Each figure names its run. The 1.06 GHz grade's come from R19 (commit a5dfee7) and the project's
own checks in the same clone, repeated by R20 and R22; the 1.2 GHz grade's from R21 (flow of commit
c652788, the same layout as R22's from 5e12421 and R23's from the release commit d211783) and
`make GRADE=1200 checks-all` on that layout; the compact derivative's from R25 (flow of commit
9067351, in a clean clone of fa4f45e) and `make GRADE=compact checks checks-all` on the same layout
(6_final.def md5 3201da62).
Power is at TT with the testbench's own activity at each layout's period, with the SRAM read-outs
detached (`doc/power_table.rst`, `doc/power_table_1200.rst`, `doc/power_table_compact.rst`). Setup
in shift is the sign-off's shift slack, which lies at an output port; its items on registers read
+4,096, +4,134 and +4,080 ps.

| Target | Specification | 1.06 GHz grade (R19) | 1.2 GHz grade (R21) | Compact derivative (R25) |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV | 943 ps; 833 ps; 943 ps | setup +60.9 ps func, +2,009 ps shift | setup +40.8 ps func, +2,035 ps shift | setup +46.6 ps func, +2,028 ps shift |
| Hold at FF | met | +15.6 ps | +15.1 ps | +12.6 ps |
| Configuration clock | half rate, edge-aligned | 1,886 ps, timed with core_clk, met | 1,666 ps, met | 1,886 ps, met |
| SRAM derate (typical-only view) | 10%; 40%; 40% | in the SDCs | in the SDCs | in the SDCs |
| Port budgets outside the block | 380, 515, 425, 940 ps | met | met (the same in ps) | met |
| Reset inputs | within one core period | 943 ps bound | 833 ps bound | 943 ps bound |
| Insertion and skew, every flop and SRAM clock pin | at most 350 ps, 80 ps | 260.4 ps, 44.1 ps at SS | 277.8 ps, 61.2 ps at SS | 264.3 ps, 57.4 ps at SS |
| Port registers against mean arrival | larger of 5% and 30 ps | 17.5 ps (sign-off, func, SS); 9.7 ps (own check) | 15.8 ps (sign-off); 15.8 ps (own check) | 17.8 ps (sign-off, SS), 20.3 ps (sign-off, FF); 20.3 ps (own check, FF) |
| Lookup rate, sustained workload | at least 70% | 74% | 74% | 74% |
| Cells | about 48,000 (ceiling 96,000) | 41,916 synthesized, 55,155 placed | 42,813 synthesized, 56,780 placed | 42,432 synthesized, 55,858 placed |
| SLVT share | at most 35% | 9.3% | 13.9% | 11.4% |
| Flops behind clock gates | at least 90% | 99.7% | 99.7% | 99.7% |
| Idle and partial cell power against full load | at most 15%, 40% | 11.2%, 29.8% of 11.59 mW | 12.2%, 30.6% of 13.37 mW | 11.5%, 30.1% of 12.28 mW |
| Block power, idle, partial, full load (SRAMs included, estimate) | | 2.58, 7.68, 26.83 mW | 2.92, 8.71, 30.45 mW | 2.70, 7.91, 27.48 mW |
| Outline | 309.96 x 221.40 um, 1.4:1; 50,600 to 51,800 um2, 1.39 to 1.41 | 1.400:1, 52.6% starting | the same outline, 52.75% starting | 267.624 x 191.16 um (51,159 um2), 1.400:1, 71.00% starting (70% within 1.5) |
| Pins | edges of the specification; 1.2 GHz grade the 1.06 GHz grade's | met | equal in layer, box and position (`make GRADE=1200 check-dropin`) | same edges, own positions; 102 west pins on M4 and M6 over 37 um |
| Static IR drop per rail | at most 3% (SRAMs at 3 mW; 3.4 mW; 3 mW) | 0.54% VDD, 0.47% VSS | 0.59% VDD, 0.54% VSS | 0.65% VDD, 0.57% VSS |
| Layers | signals M1-M7, M8-M9 power | met | met | met |
| DRC | no class beyond a stock block's | none in the 352 windows of R19's draw and seeds 1 to 7 | none in the 241 windows of R21's draw and seeds 1 and 2 | none in the 229 of 540 windows of R25's draw, seeds 1 to 4 and R26's draw |
| LVS | clean | clean, SRAMs as black boxes | clean, SRAMs as black boxes | clean, SRAMs as black boxes |
| Scan | full scan, 8 chains within 2% | 8 chains of 1,018 to 1,019, shift and capture | the same | the same |
| Spares | an island within 45 um of every register and SRAM clock gate | 34.6 um, 19.1 um | 34.6 um, 18.9 um | 31.6 um, 15.1 um (48 islands) |

Figures that pass through an SRAM, and every SRAM power figure, rest on its typical-only view and
are estimates. The block has one level, so there is no flat timing across a hierarchy.

Goals that the project set itself beyond the specification:

| Goal | 1.06 GHz grade (R19) | 1.2 GHz grade (R21) | Compact derivative (R25) |
|---|---|---|---|
| Hold buffers at most release 1.1's 6,489 | 6,184 (scan-in 2,466, SRAM inputs 1,319, input ports 923, other 1,476), met | 6,499 (2,423, 1,586, 1,221, 1,269), **missed by 10** | 7,316 (2,312, 1,712, 1,298, 1,994), **missed by 827** |
| Full-load, idle and partial cell power at most 11.63, 1.37 and 3.52 mW (release 1.1's) | 11.591, 1.296, 3.453 mW, met | not a goal of this grade (power rises with the clock) | 12.284, 1.416, 3.693 mW, **missed** |
| Hand-off SDCs within 1 ps of the mode SDCs (`make check-views`) | 0.00 ps, met | 0.00 ps, met (timing models within 0.55 ps) | 0.00 ps, met (timing models within 0.86 ps) |
| Longest scan chain within 2% of the mean | 1,019 against 1,018.6, met | 1,019 against 1,018.6, met | 1,019 against 1,018.6, met |
| Released placed layouts equal to release 1.4's (`make check-release-layout`) | met | met | no release to compare |

Short excerpts of the sign-off reports are committed with the run records:
`runs/r25_signoff_excerpt.txt` (R25), `runs/r26_release_excerpt.txt` (R26, with the own checks and the
released grades' rebuilt md5s), `runs/r25_congestion_excerpt.txt` (R25's global route),
`runs/r21_signoff_excerpt.txt` (R21), `runs/r19_signoff_excerpt.txt` (R19) and those of earlier
releases.

## Closed

* Every sign-off check that applies to the block passes on both grades (R19, R21) and on the compact
  derivative (R25), in both modes and at every corner, and again in the release runs R22 and R26
  with `--release`.
* The compact derivative closed on its first floorplan (trial C1): placed -12.0 ps with one failing
  endpoint in the rotator, and +46.6 ps at sign-off. Its 102 west pins take the band's M4 and M6
  slots and M6 slots over the point SRAMs (design review C1), its point channel is sized from the
  rotator, point input and search, and every rule of it is chosen by its own settings, so both
  released grades' floorplan and placement DEFs stay byte-equal to release 1.4's
  (`make check-release-layout`, in CI; design review C2, C3; `runs/r25_compact.rst`).
* The lookup rate's gap to the throughput model (R24, `runs/r24_throughput.rst`): on the bench's own
  jobs the model gives 82.4%, so 3.7 of the 12 points are the workload and 8.35 are cycles that the
  RTL loses.
* The 1.2 GHz grade closed at its cause: synthesis at 833 ps took release 1.3's netlist from
  -46.2 ps and 118 failing endpoints at placement (99 in the rotator's sums) to -2.7 ps and three,
  with no RTL change; the SRAM read paths keep 137 ps at the 40% derate, so no register at the SRAM
  outputs was needed (design review V2, `runs/r21_grade_1200.rst`).
* Release 1.3's SRAM paths at the 40% derate, as an analysis (`make sram-risk` on R19's layout): none
  of 4,004 endpoints fails at SS, worst +187.3 ps at an SRAM input and +232.4 ps on a read path, so
  the released grade carries no SRAM timing risk at that derate (`runs/r21_sram_risk_excerpt.txt`).
* `.ci/run` runs all three levels through placement side by side; its last full pass is in
  `runs/r26_release.rst`.
* The clock trunk, hand-off SDCs, scan chains and spares of release 1.3 (`runs/r18_release13.rst`,
  `runs/r19_release13.rst`), and the mutant at `csm_rotator.sv:217` proved unable to change the
  rotator's outputs (`make prove-rotator-217`).

## Open items

* The compact derivative has 7,316 hold buffers against the project's goal of 6,489, and its cells
  draw 12.284, 1.416 and 3.693 mW at full load, idle and partial load against the goals of 11.63,
  1.37 and 3.52 mW that it shares with the 1.06 GHz grade, so `make GRADE=compact checks-all` fails
  its hold-buffer and power checks. The specification's power ratios, gating and block limits hold.
  Against release 1.3 the tree draws 0.26 mW more (669 buffers against 657, 48 BUFx12f against
  40) and combinational cells, among them 1,132 more hold buffers, 0.49 mW. A trace of the hold
  buffers puts their growth on clock arrivals: the ports' reference register 12.9 ps earlier than
  the grid loader's, g_table's clock 3.6 ps earlier against work_table's, and bank 3's SRAM gate 12.2
  ps late (`runs/r25_hold_trace.txt`). Why the tree builder gave that shape and chose more and
  larger buffers was not traced, and no recovery was tried (`runs/r25_compact.rst`).
* The compact derivative's global route ended 14 tracks over the router's adjusted capacity on 12
  gcell edges at the east bank channel's north mouth, under the grid pins; detailed routing ended
  with 0 violations, but the plan's rule of no overflow before detailed routing was not met
  (`runs/r25_congestion_excerpt.txt`).
* DRC on the compact derivative was drawn on 229 of its 540 windows (R25's own draw, seeds 1 to 4,
  and R26's draw, `runs/r25_drc_windows.txt`); 208 of its 432 windows with signal wires were never
  drawn.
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
* The lookup rate is 74% at the bench against 86% in the throughput model. R24 puts 8.35 points on
  cycles that the RTL loses, nearly all in the lanes' request loop (`rtl/csm_lane.sv`). A new entry
  is not yet asking while its request register fills (3.99 points), a lane retires one word a cycle
  and drops a second granted word (3.59), and an entry that lost arbitration cannot ask again at
  once (0.97). The model lets a lane ask and retire in one cycle. No RTL change was made.
* The SRAM views are typical only; the 40% derate of the 1.2 GHz grade and the compact derivative
  stands in for a slow view.

## Building

The flow is driven by make from the project's root, and each stage writes to `build/bluegill_csm/`.
Every target below serves the 1.2 GHz grade with `GRADE=1200`, which writes to
`build/bluegill_csm_1200/`, `build/views_1200/` and `build/checks_1200/` and reads the grade's design
description (`designs/bluegill_csm_1200.json`), SDCs, layout settings
(`flow/bluegill_csm/grade_1200.tcl`), make options (`designs/bluegill_csm_1200.mk`) and sign-off
configuration. `GRADE=compact` does the same for the compact derivative (`build/bluegill_csm_compact/`,
`build/views_compact/`, `build/checks_compact/`, `flow/bluegill_csm/grade_compact.tcl`).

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
| `make check-release-layout` | a released grade's floorplan and placement DEFs against the digests of release 1.4 (`checks/release_layouts.txt`), naming any moved SRAM or pin; with `GRADE=1200` for that grade |
| `make GRADE=compact floorplan-pin-fault` | the floorplan with the west pins held to the band, which must stop on the slot count |
| `tests/throughput/run.sh` | the bench's sustained workload with a probe, sorted by what each lane does in each cycle, against the throughput model (R24) |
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

The test command is `.ci/run`. It runs the three levels side by side, each chain one step at a
time, with at most 14 threads in all. For the 1.06 GHz grade it runs the model's tests and the
sign-off's lock, design, bench, coverage and mutant checks, the flow through global placement, the
comparison of the placed layout with release 1.4's digests, the checks' self-tests, the equivalence
proof of the placed netlist, the early sign-off on the placed layout and the floorplan checks; for
the 1.2 GHz grade the bench at 833 ps and the same layout steps; for the compact derivative the
lock and design checks (its RTL and bench are the 1.06 GHz grade's), placement, the pin-slot fault,
the equivalence proof, the early sign-off and the floorplan checks. It prints each step's verdict
and time, the tail of any failed step's log, and a line that counts passed and failed steps.
`CI_LEVELS` chooses the levels and `CI_THREADS` caps every step's threads.

## Constraints

`constraints/bluegill_csm.func.sdc` times the functional mode and
`constraints/bluegill_csm.shift.sdc` the scan shift mode. Both are read unchanged by synthesis, the
layout and the sign-off. The specification budgets the scan ports in shift only, so in the
functional mode they are given a fifth of the core period (189 ps), which the sign-off
configuration states as a port limit of its own. The 1.2 GHz grade's
`constraints/bluegill_csm_1200.func.sdc` and `.shift.sdc` are arranged the same way, at 833 and
1,666 ps, with the SRAMs derated 40%, the resets bounded by 833 ps and every port budget, the scan
ports' 189 ps included, in the same ps as the 1.06 GHz grade's. The compact derivative's
`constraints/bluegill_csm_compact.func.sdc` and `.shift.sdc` are the 1.06 GHz grade's with the SRAMs
derated 40%.
