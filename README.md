# Bluegill-CSM

Bluegill-CSM is the correlative scan matcher of a mobile-robot SLAM processor. It takes a laser
scan of up to 256 points, turns it through up to 15 candidate headings, and finds the best pose in
a window of 16 by 16 cell offsets around the prior pose by depth-first branch-and-bound over four
max-pooled grid levels. It is one flat hard macro in ASAP7 with ten fakeram7_256x256 SRAMs, timed
at 943 ps on the core clock.

The block is **signed off** at release 1.2: the whole sign-off run R15 on commit e4ec935 gave
SIGNOFF PASS with every check that applies to it, and its figures are recorded in
`runs/signoff.csv`. The `signoff` command installed on the machine is the project's sign-off and is
needed to judge the block; only SIGNOFF PASS counts. The run records are in `runs/` (1.2:
`runs/r14_spares_and_eco.rst`, `runs/r16_release.rst`).

Release 1.2 carries 540 spare cells in 60 islands, and stops every SRAM clock while the core is in
reset (design review finding G1): each SRAM clock gate's enable is ce & ~core_reset. The change was
made on the signed-off base layout in metal alone, through ten spare AND2 cells, with no cell added,
removed, moved or resized.

**Release 1.2** is commit 33a3c50 (named by its commit, since a tag may not travel with the
repository). From a fresh clone of it with an empty build folder, `make eco-gds eco` and
`make eco-source` rebuilt both layouts byte-equal to R14's and R15's and the changed sources, and
`signoff run signoff/bluegill_csm.toml --release` then gave SIGNOFF PASS with 30 checks, every
figure equal to R15's (R17, `runs/r16_release.rst`). `make signoff` from a clean checkout with an empty build
folder gave SIGNOFF PASS as R15 (commit e4ec935); it was not repeated on 33a3c50, whose changes
after e4ec935 are the SRAM simulation model's edge counter, the views target, records and documents.

**The 1.2 base** is the layout that `make` builds from `rtl/` as committed, which is release 1.1's
RTL, with the spare cells (`signoff/bluegill_csm_base.toml`, run R14 on commit e4ec935). The RTL and
testbench of release 1.2 are not kept as separate files: `make eco-source` applies
`eco/sram_reset.patch` to a copy of `rtl/` and `tb/` in `build/eco/source/`, and the change script
`flow/bluegill_csm/eco_sram_reset.tcl` applies it to the base's routed database. `make` builds the
base and then the changed layout, without a committed database.

**Release 1.1** is commit 0cc41b6 (`runs/r13_release.rst`) and **release 1.0** commit d568fd9
(`runs/r08_release.rst`). Each still builds the layout it was released with (`runs/r16_release.rst`).

RTL freeze: commit ed2fe19. Since then the RTL changed twice: the SRAM clock gates of release 1.1
(commit bed9a11) and the reset term of release 1.2 (the patch in `eco/`). The netlist (41,962
standard cells and the ten SRAMs after synthesis, R14) keeps the frozen outline: a core of
305.64 x 217.08 um and a die of 309.96 x 221.40 um (1.400:1) at 52.6% starting utilization, as
derived in `doc/plan.rst`.

![layout: ten SRAMs (green) around the standard-cell area](doc/layout.png)

## Targets

Figures come from the sign-off runs of release 1.2 on commit e4ec935: R15 on the changed layout
and R14 on the base, with the project's own checks (`make checks-all`) in the same clones; R17
(commit 33a3c50) repeated every R15 sign-off figure. Power of 1.2 comes from `make check-power` on
the same changed layout (md5 24dd1765) with the checks of commit f5addb5, scan shift from
`make check-scan-shift` on R15's layout with the SRAM model of 33a3c50, and DRC
from R15's draw and seeds 1 and 2 on a copy of that layout. Release 1.1's figures (R12, commit
ca200ee) are given for comparison. Power is at TT with the testbench's own activity, with the SRAM
read-outs detached (`doc/power_table.rst`).

| Target | Specification | 1.2 (R15) | 1.2 base (R14) | 1.1 (R12) |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV | 943 ps | setup +42.1 ps func, +2,038 ps shift | +42.1 ps | +48.7 ps |
| Hold at FF | met | +15.3 ps | +15.3 ps | +15.4 ps |
| Configuration clock | 1886 ps, edge-aligned | timed with core_clk, met | met | met |
| Insertion and skew, every flop and SRAM clock pin | at most 350 ps, 80 ps | 301.9 ps, 78.0 ps at SS | same | 270.9 ps, 45.5 ps |
| Port registers against mean arrival | larger of 5% and 30 ps | 15.2 ps (func, SS) | 15.2 ps | 16.8 ps |
| Lookup rate, sustained workload | at least 70% | 74% | 74% | 74% |
| Cells | about 48,000 (ceiling 96,000) | 41,972 in the reference netlist, 55,000 placed with 540 spares (fill and taps apart) | 41,962, 55,000 | 41,962, 54,814 |
| SLVT share | at most 35% | 8.5% | 8.5% | 8.5% |
| Flops behind clock gates | at least 90% | 99.7% of the RTL's flops (98.9% with the 60 spare flops) | 99.7% | 99.7% |
| Idle and partial cell power against full load | at most 15%, 40% | 13.1%, 31.4% of 11.63 mW | not run | 11.8%, 30.3% of 11.63 mW |
| Full-load cell power | at most 11.79 mW | 11.63 mW | not run | 11.63 mW |
| Block power, idle | at most 3.5 mW | 2.82 mW | not run | 2.66 mW |
| Block power, partial load | at most 12 mW | 7.89 mW | not run | 7.76 mW |
| Block power, full load | at most 37.5 mW | 26.89 mW | not run | 26.88 mW |
| Outline | about 1.4:1, 53% starting | 1.400:1, 52.6% | same | same |
| Static IR drop per rail, SRAMs at 3 mW | at most 3% | 0.44% | 0.44% | 0.43% |
| Layers | signals M1-M7, M8-M9 power | met | met | met |
| DRC | no class beyond a stock block's | none in 235 of 713 windows (three draws), 57 of the 89 windows holding changed wires | none in 143 | none in 337 |
| LVS | clean | clean, SRAMs as black boxes | clean | clean |
| Metal-only change | no cell added, removed, moved or resized | 0, 0, 0, 0; 38 nets rerouted | - | - |
| Spares | an island within 45 um of every register and SRAM clock gate | 34.6 um, 19.1 um | same | none |
| Scan | full scan, 8 chains | 8 chains shift | same | same |

Figures that pass through an SRAM, and every SRAM power figure, rest on its typical-only view and
are estimates. The block has one level, so there is no flat timing across a hierarchy.

The layout picture above is of the changed layout (R15, placement only), with each spare island
circled, the ten islands whose AND2 the change uses in blue. Short excerpts of the sign-off reports
are committed with the run records: `runs/r14_signoff_excerpt.txt` (R14 and R15),
`runs/r16_release_excerpt.txt` (release run R17), and those of earlier releases.

## Closed

* Every sign-off check that applies to the block passes, on the changed layout (R15) and on the base
  (R14), in both modes and at every corner. The change kept every cell of the base in place
  (`[frozen]`: base layers, placement, pins, pin order and outline).
* Design review finding G1 is fixed: no SRAM clock edge occurs while the core reset is high, which
  the testbench now checks in every core reset and which fails on release 1.1's RTL (R15 record).
* Every power target is met (`doc/power_table.rst`).
* Clock gating, Vt mix, utilization, insertion and skew, scan shift, four-state, spares and the
  hand-off views pass the project's own checks.

## Open items

* Skew to the flops and SRAM clock pins is 78.0 ps at SS against the 80 ps limit, and insertion
  301.9 ps (R15; 1.1 had 45.5 and 270.9 ps). The point SRAMs are aimed 55 ps ahead of the latest
  register by design, and the latest register (a bank extract byte) came 31 ps later in the base's
  tree than in 1.1's. The cause in the tree was not traced.
* Three mutants that survive in some draws (`csm_search.sv:340` and `:447`, `csm_rotator.sv:217`)
  have neither a bench check nor a proof. A miter proof of `:447` was undecided at 1,800 s; the
  arguments of `runs/r07_closure.rst` stand. The mutants that the sign-off sets aside by its rule
  are not proved equivalent.
* DRC was drawn on 235 of the die's 713 windows of 10 um on the changed layout, and on 57 of the 89
  windows that hold changed wires (`runs/r14_spares_and_eco.rst`).
* In R15 and R14 the scan-shift check did not compile the SRAM model's new edge counter (Icarus
  rejects a package array on the left of an assignment); the model was fixed in commit 1b4c847 and
  the check passes on R15's layout. That change broke the sign-off's mutant check in the first
  release run R16 (the model's module header), and was corrected in 33a3c50, which R17 judged.
* The base's power was not measured: R14's own checks were stopped during check-power to give the
  release run the machine, as were R15's power and views checks. Release 1.2's power comes from
  `make check-power` on the same changed layout (md5 24dd1765). Its hand-off views were written by
  `make views VIEWS_LAYOUT=build/bluegill_csm_eco` from that layout and checked by
  `make check-views`, which passed (`runs/r16_release.rst`).
* Idle cell power rose from 1.37 to 1.53 mW (13.1% of full load) with the re-placed base, mostly in
  the clock tree; the ungated tree still draws most of it, and a second gate level was excluded by
  review finding R7.
* Grid points of the spare islands on two sides of one SRAM move into the same channel, so the 60
  islands stand on about 52 sites.
* The sign-off's RTL comparison rests some compare points (the score adders' partial sums) on
  random cycles rather than a proof.
* The lookup rate is 74% at the bench against 86% in the throughput model.
* The SRAM views are typical only.

## Building

The flow is driven by make from the project's root. Each stage of the base writes to
`build/bluegill_csm/`, and the change to `build/bluegill_csm_eco/`.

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
| `make checks-all` | the project's own checks on the final layout (gating, Vt mix, utilization, clock tree, four-state, scan shift, spares, power, views) |
| `make check-power-breakdown` | power of the three workloads by cell class, unit, hold-buffer path and clock branch |
| `make eco-source` | the RTL and testbench of release 1.2: `eco/sram_reset.patch` applied to a copy in `build/eco/source/` |
| `make eco eco-gds eco-picture` | the base layout, then release 1.2's layout by the metal-only change, in `build/bluegill_csm_eco/` |
| `make eqcheck-eco` | the change's reference netlist proved equal to release 1.2's RTL |
| `make signoff` | the whole sign-off of release 1.2, then the project's own checks on its layout |
| `make signoff-base` | the same for the base layout |
| `make model` | the reference model's tests |

The tools that run each step, and their versions, are listed in [tools/README.rst](tools/README.rst).
The hand-off views and how chip integration uses them are described in `doc/integration.rst`.

## Testing

The test command is `.ci/run`. It runs the sign-off's lock, design, bench, coverage and mutant
checks of release 1.2 and of the base, the flow
through global placement, the equivalence proof of the placed netlist, the early sign-off on the
placed layout and the floorplan checks, and ends with a line that counts passed and failed steps.

## Constraints

`constraints/bluegill_csm.func.sdc` times the functional mode and
`constraints/bluegill_csm.shift.sdc` the scan shift mode. Both are read unchanged by synthesis, the
layout and the sign-off. The specification budgets the scan ports in shift only, so in the
functional mode they are given a fifth of the core period (189 ps), which the sign-off
configuration states as a port limit of its own.
