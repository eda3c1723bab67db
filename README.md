# Bluegill-CSM

Bluegill-CSM is the correlative scan matcher of a mobile-robot SLAM processor. It takes a laser
scan of up to 256 points, turns it through up to 15 candidate headings, and finds the best pose in
a window of 16 by 16 cell offsets around the prior pose by depth-first branch-and-bound over four
max-pooled grid levels. It is one flat hard macro in ASAP7 with ten fakeram7_256x256 SRAMs, timed
at 943 ps on the core clock.

The block is **signed off** at release 1.3: the whole sign-off run R19 (`make signoff` with
`--record`, commit a5dfee7) gave SIGNOFF PASS with every check that applies to it, and its figures
are recorded in `runs/signoff.csv`. The `signoff` command installed on the machine is the project's
sign-off and is needed to judge the block; only SIGNOFF PASS counts. The run records are
`runs/r18_release13.rst` (the release's function, tree trace, scan chains and spares) and
`runs/r19_release13.rst` (the clock trunk's power and the hand-off SDCs). The release run R20
(`runs/r20_release.rst`) repeated it from a clean checkout of commit 8525d12 with an empty build
folder: `make signoff` gave SIGNOFF PASS with 29 checks (lock and record among them) and a
byte-equal layout, and `signoff run signoff/bluegill_csm.toml --release` passed with 29 checks.

Release 1.3 is release 1.2's function laid out anew from `rtl/`: the SRAM clock enables of 1.2
(each SRAM clock gate's enable is ce & ~core_reset, design review G1) are in the sources, the clock
tree arrives at 260 ps with its ungated trunk down to 0.78 mW, eight scan chains of 1,018 or 1,019
flops shift in 1,019 cycles with a lockup latch where chain 7 passes from cfg_clk to core_clk, and
60 spare islands stand on sites of their own. An earlier layout of 1.3 (R18, commit 87984c4) met
every target but not the release's cell-power goals; R19's differs from it in the clock tree stage
alone.

**Earlier releases** are built from their commits, each in a fresh clone with an empty build folder
(a tag may not travel with the repository), and each rebuilt byte-equal to its record in release
1.3 (`runs/r18_release13.rst`):

| Release | Commit | Build | Run records |
|---|---|---|---|
| 1.2 | 33a3c50 | `make eco-gds eco` (the base layout, then the metal-only change) | `runs/r14_spares_and_eco.rst`, `runs/r16_release.rst` |
| 1.2 base | 33a3c50 | `make gds` (release 1.1's RTL with spare cells) | `runs/r14_spares_and_eco.rst` |
| 1.1 | 0cc41b6 | `make gds` | `runs/r13_release.rst` |
| 1.0 | d568fd9 | `make gds` | `runs/r08_release.rst` |

RTL freeze: commit ed2fe19. Since then the RTL changed twice: the SRAM clock gates of release 1.1
(commit bed9a11) and the reset term of release 1.2 (commit d841eb0 in `rtl/`). The netlist (41,916
standard cells and the ten SRAMs after synthesis, R19) keeps the frozen outline: a core of
305.64 x 217.08 um and a die of 309.96 x 221.40 um (1.400:1) at 52.6% starting utilization, as
derived in `doc/plan.rst`.

![layout: ten SRAMs (green) around the standard-cell area, spare islands circled, the lockup latch in a square](doc/layout.png)

## Targets

Figures of 1.3 come from the sign-off run R19 on commit a5dfee7 and the project's own checks in the
same clone (`make signoff`), power from `make check-power` there, and DRC from R19's own draw and
seven further seeds on the same layout; the release run R20 repeated every figure. Release 1.2's figures are R15's (commit e4ec935) and 1.1's R12's
(commit ca200ee). Power is at TT with the testbench's own activity, with the SRAM read-outs
detached (`doc/power_table.rst`, written from R19's `make check-power` on layout md5 743545ee).

| Target | Specification | 1.3 (R19) | 1.2 (R15) | 1.1 (R12) |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV | 943 ps | setup +60.9 ps func, +4,096 ps shift | +42.1 ps | +48.7 ps |
| Hold at FF | met | +15.6 ps | +15.3 ps | +15.4 ps |
| Configuration clock | 1886 ps, edge-aligned | timed with core_clk, met | met | met |
| Insertion and skew, every flop and SRAM clock pin | at most 350 ps, 80 ps | 260.4 ps, 44.1 ps at SS | 301.9 ps, 78.0 ps | 270.9 ps, 45.5 ps |
| Port registers against mean arrival | larger of 5% and 30 ps | 17.5 ps (sign-off, func, SS); 9.7 ps (own clock check) | 15.2 ps | 16.8 ps |
| Lookup rate, sustained workload | at least 70% | 74% | 74% | 74% |
| Cells | about 48,000 (ceiling 96,000) | 41,916 synthesized, 55,155 placed with 540 spares (fill and taps apart) | 41,972, 55,000 | 41,962, 54,814 |
| SLVT share | at most 35% | 9.3% | 8.5% | 8.5% |
| Flops behind clock gates | at least 90% | 99.7% | 99.7% | 99.7% |
| Idle and partial cell power against full load | at most 15%, 40% | 11.2%, 29.8% of 11.59 mW | 13.1%, 31.4% of 11.63 mW | 11.8%, 30.3% of 11.63 mW |
| Block power, idle | at most 3.5 mW | 2.58 mW | 2.82 mW | 2.66 mW |
| Block power, partial load | at most 12 mW | 7.68 mW | 7.89 mW | 7.76 mW |
| Block power, full load | at most 37.5 mW | 26.83 mW | 26.89 mW | 26.88 mW |
| Outline | about 1.4:1, 53% starting | 1.400:1, 52.6% | same | same |
| Static IR drop per rail, SRAMs at 3 mW | at most 3% | 0.54% VDD, 0.47% VSS | 0.44% | 0.43% |
| Layers | signals M1-M7, M8-M9 power | met | met | met |
| DRC | no class beyond a stock block's | none in the 352 windows of R19's draw and seeds 1 to 7 | none in 235 | none in 337 |
| LVS | clean | clean, SRAMs as black boxes | clean | clean |
| Scan | full scan, 8 chains | 8 chains of 1,018 to 1,019 shift and capture | 7 of about 1,150 and one of 101 | same as 1.2 |
| Spares | an island within 45 um of every register and SRAM clock gate | 34.6 um, 19.1 um; 60 islands on 60 sites | 34.6 um, 19.1 um; about 52 sites | none |

Figures that pass through an SRAM, and every SRAM power figure, rest on its typical-only view and
are estimates. The block has one level, so there is no flat timing across a hierarchy. The
sign-off's port figure takes 412 core_clk registers that meet the ports, the own clock check the
397 of the point, grid and result interfaces; its worst register in R19 is a lane's input register
(`u_lookup.u_lane[3].u_lane.g_in[0].g_used.y_q[8]`, 17.5 ps early), behind a clock gate.

Goals that release 1.3 set itself beyond the specification (R19 unless named):

| Goal | 1.3 | Result |
|---|---|---|
| Insertion at most 280 ps, skew at most 50 ps, port registers held (own clock check, SS) | 260.4 ps, 44.1 ps; ports 9.7 ps (R18 10.6, 1.2 15.2) | met; the sign-off's wider port figure rose from R18's 10.6 ps to 17.5 ps |
| Setup at SS at least 1.2's +42.1 ps; hold at FF positive | +60.9 ps, +15.6 ps | met |
| Longest scan chain within 2% of the mean | 1,019 against 1,018.6 (0.04%) | met |
| Hold buffers at most release 1.1's 6,489 | 6,184 (scan-in 2,466, SRAM inputs 1,319, input ports 923, other 1,476) | met |
| Spare islands each on a site of its own, none closer than half the grid pitch | 60 sites, closest pair at 0.50 of a pitch | met |
| Full-load, idle and partial cell power at most 11.63, 1.37 and 3.52 mW (release 1.1's) | 11.591, 1.296 and 3.453 mW | met (R18 missed with 11.894, 1.542 and 3.708 mW) |
| Hand-off SDCs within 1 ps of the mode SDCs (`make check-views`) | 0.00 ps, both modes and corners | met (R18 failed by 1.76 ps in func at SS and 7.23 ps in shift at FF) |

The layout picture above is of R19's layout (placement only), with each spare island circled and
the lockup latch `scan_lockup_7` in a square (`make picture PICTURE_MARKS=scan_lockup` on the same
layout, md5 743545ee). Short excerpts of the sign-off reports are committed with the run records:
`runs/r19_signoff_excerpt.txt` (R19), and those of earlier releases.

## Closed

* Every sign-off check that applies to the block passes on release 1.3 (R19), in both modes and at
  every corner.
* The clock tree's regression in the 1.2 base was traced to the tree builder easing its slew aim and
  building a deeper trunk, not to the spare islands, and fixed at that cause; the point SRAMs' gates
  are hung on timed candidate nets (`runs/r18_release13.rst`).
* The cell power that R18 lost in the ungated trunk (1.02 mW against 1.1's 0.88) was traced to
  BUFx12f leaf drivers on the clock-gate clusters; with BUFx12f kept to the trunk's long nets the
  trunk draws 0.78 mW, and ungated registers get balance buffers to the mean
  (`runs/r19_release13.rst`, eleven trial layouts).
* The hand-off SDC misses were traced to the sign-off's procedure picking its reference register
  again at each corner; each mode now has an SDC for each corner with the procedure's own pick.
* The scan chains are balanced, with a reviewed lockup latch (design review K1 to K8) and tests that
  fail on a missing latch, a latch of the wrong phase or clock, a latch in the wrong place and an
  unbalanced chain; the capture step of `make check-scan-shift` passes on R19's layout.
* The mutant at `csm_rotator.sv:217` is proved unable to change the rotator's outputs
  (`make prove-rotator-217`).
* Clock gating, Vt mix, utilization, insertion and skew, four-state, scan shift and capture, hold
  buffers, spares, power and the views pass the project's own checks on R19's layout.
* `.ci/run` passed 7 of 7 steps on a clean clone of commit 8525d12 with an empty HOME (about
  10 minutes).

## Open items

* DRC was drawn on 352 of the die's 713 windows (R19's own draw and seeds 1 to 7, each 143
  windows, `runs/r20_drc_windows.txt`); of the 569 windows that hold signal wires, 249 were never
  drawn (`scripts/drc_windows.py --all-nets`).
* The sign-off's port figure (412 registers that meet the ports) rose from R18's 10.6 ps to 17.5 ps
  (limit 47.2 ps): lane input registers behind clock gates come early. The alignment of R19 covers
  the ungated registers only, which brought the own check's 397 interface registers to 9.7 ps.
* Full-load cell power meets its goal by 0.04 mW only (11.591 against 11.63 mW); the repair's
  outcome moved full-load power by about 0.1 mW between trial layouts of one flow.
* csm_search.sv:340 and :447 have no proof (a miter of the search unit alone gives a counterexample
  to :340 on inputs that the block never gives it); csm_rotator.sv:217 is proved from a start of
  zeros only, and eqcheck left it undecided.
* The sign-off's RTL comparison rests 256 of 27,248 compare points on random cycles (R19).
* The lookup rate is 74% at the bench against 86% in the throughput model.
* The SRAM views are typical only.

## Building

The flow is driven by make from the project's root, and each stage writes to `build/bluegill_csm/`.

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
| `make prove-rotator-217` | the rotator mutant of line 217 proved unable to change an output (a control mutant first) |
| `make model` | the reference model's tests |

An earlier release is built in a clone of its own: `git clone` this repository, `git checkout`
the release's commit from the table at the top, and run its build command there with an empty
`build/`.

The tools that run each step, and their versions, are listed in [tools/README.rst](tools/README.rst).
The hand-off views and how chip integration uses them are described in `doc/integration.rst`.

## Testing

The test command is `.ci/run`. It runs the sign-off's lock, design, bench, coverage and mutant
checks, the checks' self-tests, the flow through global placement, the equivalence proof of the placed netlist, the early sign-off on the
placed layout and the floorplan checks, and ends with a line that counts passed and failed steps.

## Constraints

`constraints/bluegill_csm.func.sdc` times the functional mode and
`constraints/bluegill_csm.shift.sdc` the scan shift mode. Both are read unchanged by synthesis, the
layout and the sign-off. The specification budgets the scan ports in shift only, so in the
functional mode they are given a fifth of the core period (189 ps), which the sign-off
configuration states as a port limit of its own.
