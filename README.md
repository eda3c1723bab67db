# Bluegill-CSM

Bluegill-CSM is the correlative scan matcher of a mobile-robot SLAM processor. It takes a laser
scan of up to 256 points, turns it through up to 15 candidate headings, and finds the best pose in
a window of 16 by 16 cell offsets around the prior pose by depth-first branch-and-bound over four
max-pooled grid levels. It is one flat hard macro in ASAP7 with ten fakeram7_256x256 SRAMs, timed
at 943 ps on the core clock.

The block is **signed off**: the whole sign-off run R07 on commit 8dcc71b gave SIGNOFF PASS
with every check that applies to it, and its figures are recorded in `runs/signoff.csv`. The
`signoff` command installed on the machine is the project's sign-off and is needed to judge the
block; only SIGNOFF PASS counts. The run records are in `runs/` (see `runs/r07_closure.rst`).

**Release 1.0** is commit d568fd9 (tag `v1.0`). From a clean checkout with an empty build folder,
`make signoff` and `signoff run signoff/bluegill_csm.toml --release` both gave SIGNOFF PASS, with
every figure equal to R07's (`runs/r08_release.rst`).

RTL freeze: commit ed2fe19. The frozen netlist (42,033 standard cells and the ten SRAMs after
synthesis, R07) gives a core of 305.64 x 217.08 um and a die of 309.96 x 221.40 um (1.400:1) at
52.6% starting utilization, as derived in `doc/plan.rst`.

![layout: ten SRAMs (green) around the standard-cell area](doc/layout.png)

## Targets

Figures come from the layout of commit 8dcc71b: the sign-off run R07, and the project's own checks
(`make checks-all`) on the same layout.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV | 943 ps | setup +45.5 ps func, output setup +2,016 ps shift | R07 (8dcc71b) sign-off |
| Hold at FF | met | +12.5 ps | R07 (8dcc71b) sign-off |
| Configuration clock | 1886 ps, edge-aligned | timed with core_clk, met | R07 (8dcc71b) sign-off |
| Insertion and skew, every flop and SRAM clock pin | at most 350 ps, 80 ps | 288.9 ps, 46.2 ps at SS | R07 (8dcc71b), `make check-clock-tree` |
| Port registers against mean arrival | larger of 5% and 30 ps | 18.6 ps core_clk, 4.1 ps cfg_clk (func, SS) | R07 (8dcc71b) sign-off |
| Lookup rate, sustained workload | at least 70% | 74% | R07 (8dcc71b) bench |
| Cells | about 48,000 (ceiling 96,000) | 42,033 after synthesis, 58,956 placed (fill and taps apart) | R07 (8dcc71b) |
| SLVT share | at most 35% | 5.3% | R07 (8dcc71b), `make check-vt-mix` |
| Flops behind clock gates | at least 90% | 99.7% | R07 (8dcc71b), `make check-clock-gating` |
| Idle and partial power against full load | at most 15%, 40% | 13.1%, 31.3% of 11.79 mW full-load cell power at TT | R07 (8dcc71b), `make check-power` (`doc/power_table.rst`) |
| Outline | about 1.4:1, 53% starting | 1.400:1, 52.6% | R07 (8dcc71b), `make check-utilization` |
| Static IR drop per rail | at most 3% | 0.79% VDD, 0.75% VSS | R07 (8dcc71b) sign-off |
| Layers | signals M1-M7, M8-M9 power | met | R07 (8dcc71b) sign-off routing |
| DRC | no class beyond a stock block's | none in 379 of 713 windows (ten draws) | R07 and seeds 1-9 (8dcc71b) |
| LVS | clean | clean, SRAMs as black boxes | R07 (8dcc71b) sign-off |
| Scan | full scan, 8 chains | 8 chains shift | R07 (8dcc71b), `make check-scan-shift` |

Figures that pass through an SRAM rest on its typical-only view and are estimates. The block has
one level, so there is no flat timing across a hierarchy.

The layout picture above is of the same layout (placement only). Short excerpts of the sign-off
reports are committed with the run records: `runs/r07_signoff_excerpt.txt` (R07) and
`runs/r08_release_excerpt.txt` (release run R08, commit d568fd9, with equal figures).

## Closed

* Every sign-off check that applies to the block passes, in both modes and at every corner (R07,
  and again in R08 from a clean checkout, `make signoff` and `--release`).
* The M4.S.2 markers at the SRAM pins are fixed at their cause (`runs/r07_closure.rst`); no pending
  row remains.
* Setup and hold stand above the R05 figures with no margin given away; no electrical miss.
* Power ratios, clock gating, Vt mix, utilization, insertion and skew, scan shift, four-state and
  the hand-off views pass the project's own checks on the R07 layout.

## Open items

* DRC was checked on 379 of the die's 713 windows of 10 um, in the sign-off's draw and nine more
  seeds. The windows never drawn are mostly over the SRAMs' interiors and at the die's edges.
* Two mutants of the control set survive in R07 (`csm_search.sv:340`, `csm_rotator.sv:217`), and a
  third (`csm_search.sv:447`) in other draws. None can change an output; the reasons are in
  `runs/r07_closure.rst`.
* The sign-off's RTL comparison rests 260 of 27,238 compare points (the score adders'
  partial sums) on 20,000 random cycles rather than a proof.
* The lookup rate is 74% at the bench against 86% in the throughput model, whose lookup pipeline is
  shorter than the RTL's.
* The SRAM views are typical only, and the shift-mode hand-off SDC agrees with the mode SDC within
  4.24 ps against a 5 ps tolerance.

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
