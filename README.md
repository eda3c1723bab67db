# Bluegill-CSM

Bluegill-CSM is the correlative scan matcher of a mobile-robot SLAM processor. It takes a laser
scan of up to 256 points, turns it through up to 15 candidate headings, and finds the best pose in
a window of 16 by 16 cell offsets around the prior pose by depth-first branch-and-bound over four
max-pooled grid levels. It is one flat hard macro in ASAP7 with ten fakeram7_256x256 SRAMs, timed
at 943 ps on the core clock.

The block is **signed off** at release 1.1: the whole sign-off run R12 on commit ca200ee gave
SIGNOFF PASS with every check that applies to it, and its figures are recorded in
`runs/signoff.csv`. The `signoff` command installed on the machine is the project's sign-off and is
needed to judge the block; only SIGNOFF PASS counts. The run records are in `runs/` (1.1:
`runs/r10_power_recovery.rst`).

Release 1.1 gives each SRAM a clock gate of its own, so an SRAM's clock pin toggles only in cycles
in which it is read or written, and cuts the hold buffers on paths that switch in the functional
mode. Block power at TT falls from 42.72 to 26.88 mW at full load and from 31.36 to 2.66 mW idle,
with every target of 1.0 held.

**Release 1.1** is commit 0cc41b6 (named by its commit, since a tag may not travel with the
repository). From a clean checkout with an empty build folder, `make signoff` and
`signoff run signoff/bluegill_csm.toml --release` both gave SIGNOFF PASS, with every figure equal to
R12's, and CI passed (`runs/r13_release.rst`).

**Release 1.0**, the earlier release, is commit d568fd9 (`runs/r08_release.rst`). Checked out
again beside release 1.1, it still builds the same layout (`6_final.def` byte-equal to R07's,
md5 390ceee0).

RTL freeze: commit ed2fe19; the SRAM clock gates of release 1.1 (commit bed9a11) are the only RTL
change since. The netlist of 1.1 (41,962 standard cells and the ten SRAMs after synthesis, R12)
keeps the frozen outline: a core of 305.64 x 217.08 um and a die of 309.96 x 221.40 um (1.400:1)
at 52.6% starting utilization, as derived in `doc/plan.rst`.

![layout: ten SRAMs (green) around the standard-cell area](doc/layout.png)

## Targets

Figures come from the layout of commit ca200ee: the sign-off run R12, and the project's own checks
(`make checks-all`) on the same layout. Release 1.0's figures (R07, commit 8dcc71b) are given for
comparison. Power is at TT with the testbench's own activity, with the SRAM read-outs detached as
run R09 found necessary, so 1.0 is given as measured the same way.

| Target | Specification | 1.1 measured | 1.0 (R07) | Run (commit) |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV | 943 ps | setup +48.7 ps func, output setup +2,034 ps shift | +45.5 ps | R12 (ca200ee) sign-off |
| Hold at FF | met | +15.4 ps | +12.5 ps | R12 (ca200ee) sign-off |
| Configuration clock | 1886 ps, edge-aligned | timed with core_clk, met | met | R12 (ca200ee) sign-off |
| Insertion and skew, every flop and SRAM clock pin | at most 350 ps, 80 ps | 270.9 ps, 45.5 ps at SS | 288.9 ps, 46.2 ps | R12 (ca200ee), `make check-clock-tree` |
| Port registers against mean arrival | larger of 5% and 30 ps | 16.8 ps core_clk, 3.6 ps cfg_clk (func, SS) | 18.6 ps, 4.1 ps | R12 (ca200ee) sign-off |
| Lookup rate, sustained workload | at least 70% | 74% | 74% | R12 (ca200ee) bench |
| Cells | about 48,000 (ceiling 96,000) | 41,962 after synthesis, 54,814 placed (fill and taps apart) | 42,033 | R12 (ca200ee) |
| SLVT share | at most 35% | 8.5% | 5.3% | R12 (ca200ee), `make check-vt-mix` |
| Flops behind clock gates | at least 90% | 99.7% | 99.7% | R12 (ca200ee), `make check-clock-gating` |
| Idle and partial cell power against full load | at most 15%, 40% | 11.8%, 30.3% of 11.63 mW | 12.8%, 31.0% of 12.11 mW | R12 (ca200ee), `make check-power` (`doc/power_table.rst`) |
| Full-load cell power | at most 1.0's published 11.79 mW | 11.63 mW | 12.11 mW (11.79 published) | R12 (ca200ee), `make check-power` |
| Block power, idle | at most 3.5 mW | 2.66 mW (cells 1.37, SRAMs 1.29) | 31.36 mW | R12 (ca200ee), `make check-power` |
| Block power, partial load | at most 12 mW | 7.76 mW (cells 3.53, SRAMs 4.23) | 33.80 mW | R12 (ca200ee), `make check-power` |
| Block power, full load | at most 37.5 mW | 26.88 mW (cells 11.63, SRAMs 15.25) | 42.72 mW | R12 (ca200ee), `make check-power` |
| Outline | about 1.4:1, 53% starting | 1.400:1, 52.6% | same | R12 (ca200ee), `make check-utilization` |
| Static IR drop per rail, SRAMs at 3 mW | at most 3% | 0.43% VDD, 0.42% VSS | 0.79%, 0.75% | R12 (ca200ee) sign-off |
| Layers | signals M1-M7, M8-M9 power | met | met | R12 (ca200ee) sign-off routing |
| DRC | no class beyond a stock block's | none in 337 of 713 windows (eight draws) | none in 379 of 713 | R12 and seeds 1-7 (ca200ee), `runs/r13_release.rst` |
| LVS | clean | clean, SRAMs as black boxes | clean | R12 (ca200ee) sign-off |
| Scan | full scan, 8 chains | 8 chains shift | same | R12 (ca200ee), `make check-scan-shift` |

Figures that pass through an SRAM, and every SRAM power figure, rest on its typical-only view and
are estimates. The block has one level, so there is no flat timing across a hierarchy.

The layout picture above is of the same layout (placement only). Short excerpts of the sign-off
reports are committed with the run records: `runs/r12_signoff_excerpt.txt` (R12),
`runs/r13_release_excerpt.txt` (release run R13 of 1.1),
`runs/r07_signoff_excerpt.txt` (R07) and `runs/r08_release_excerpt.txt` (release run R08 of 1.0).

## Closed

* Every sign-off check that applies to the block passes, in both modes and at every corner (R12).
* Every power target of release 1.1 is met, and every target of 1.0 is held (`doc/power_table.rst`).
* The hand-off SDC of each mode now times the block as the mode SDC does (0.28 ps in func, 0.00 ps
  in shift, where 1.0 left 4.24 ps against a 5 ps tolerance).
* Clock gating, Vt mix, utilization, insertion and skew, scan shift, four-state and the hand-off
  views pass the project's own checks on the R12 layout.

## Open items

* DRC was checked on 337 of the die's 713 windows of 10 um, in the sign-off's draw and seven more
  seeds (`runs/r13_drc_windows.txt` lists them). The 376 windows never drawn are mostly over the
  SRAMs' interiors and at the die's edges.
* The testbench is locked for release 1.1 and has no check that counts SRAM clock edges during a
  core reset, which the plan states (design review G1).
* Two mutants of the control set survive in R12, as in R07 (`csm_search.sv:340`,
  `csm_rotator.sv:217`), and a third (`csm_search.sv:447`) in other draws of 1.0. None can change an
  output; the reasons are in `runs/r07_closure.rst`. The mutants that the sign-off sets aside by
  its rule, scan mode among them, are not proved equivalent.
* The ungated clock tree still draws 0.88 mW while every gate below it is closed (R12). Closing it
  needs a second gate level, which design review finding R7 excluded for the insertion limit.
* The sign-off's RTL comparison rests 262 of 27,248 compare points (R12, the score adders'
  partial sums) on 20,000 random cycles rather than a proof.
* The lookup rate is 74% at the bench against 86% in the throughput model, whose lookup pipeline is
  shorter than the RTL's.
* The SRAM views are typical only.

## Building

The flow is driven by make from the project's root. Each stage writes to `build/bluegill_csm/`.

| Command | Result |
|---|---|
| `make synth` | synthesized netlist `1_synth.v`, with cells and area by unit in `reports/synth_units.txt` |
| `make floorplan place cts route final gds` | the layout stages `2_floorplan.odb` to `6_final.gds` |
| `make picture` | a picture of the final layout |
| `make eqcheck` | the synthesized and the placed netlist proved equal to the RTL |
| `make early` | the constraints and taps judged on the placed layout |
| `make checks` | the placed layout held to the floorplan and scan targets |
| `make bench` | the testbench on the RTL |
| `make views` | hand-off views in `build/views/`: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make checks-all` | the project's own checks on the final layout (gating, Vt mix, utilization, clock tree, four-state, scan shift, power, views) |
| `make check-power-breakdown` | power of the three workloads by cell class, unit, hold-buffer path and clock branch |
| `make signoff` | the whole sign-off on the final layout, then the project's own checks |
| `make model` | the reference model's tests |

The tools that run each step, and their versions, are listed in [tools/README.rst](tools/README.rst).
The hand-off views and how chip integration uses them are described in `doc/integration.rst`.

## Testing

The test command is `.ci/run`. It runs the sign-off's lock, design and bench checks, the flow
through global placement, the equivalence proof of the placed netlist, the early sign-off on the
placed layout and the floorplan checks, and ends with a line that counts passed and failed steps.

## Constraints

`constraints/bluegill_csm.func.sdc` times the functional mode and
`constraints/bluegill_csm.shift.sdc` the scan shift mode. Both are read unchanged by synthesis, the
layout and the sign-off. The specification budgets the scan ports in shift only, so in the
functional mode they are given a fifth of the core period (189 ps), which the sign-off
configuration states as a port limit of its own.
