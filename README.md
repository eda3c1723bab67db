# Bluegill-CSM

Bluegill-CSM is the correlative scan matcher of a mobile-robot SLAM processor. It takes a laser
scan of up to 256 points, turns it through up to 15 candidate headings, and finds the best pose in
a window of 16 by 16 cell offsets around the prior pose by depth-first branch-and-bound over four
max-pooled grid levels. It is one flat hard macro in ASAP7 with ten fakeram7_256x256 SRAMs, timed
at 943 ps on the core clock.

The block is **not signed off**. The last whole sign-off run (R05, commit ed2fe19)
failed drc (SRAM pin-edge markers, listed in `signoff/pending`) and one electrical
pin, which the confirmation run R06 cleared; every other check passed. The
`signoff` command installed on the machine is the project's sign-off and is
needed to judge it; only SIGNOFF PASS counts.

RTL freeze: commit ed2fe19. The frozen netlist (42,033 cells, 5,980 um2 of cells
before scan) gives a core of 305.64 x 217.08 um and a die of 309.96 x 221.40 um
(1.400:1) at 52.6% starting utilization, as derived in `doc/plan.rst`.

![layout](doc/layout.png)

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV | 943 ps | setup +37.1 ps func, +2.04 ns shift | R05 sign-off |
| Hold at FF | met | +8.5 ps | R05 sign-off |
| Configuration clock | 1886 ps, edge-aligned | timed with core_clk, met | R05 |
| Insertion and skew, every flop and SRAM clock pin | at most 350 ps, 80 ps | 186.9 ps, 48.2 ps at SS | R06, `make check-clock-tree` |
| Port registers against mean arrival | 5% or 30 ps | 30.3 ps | R05 sign-off |
| Lookup rate, sustained workload | at least 70% | 74% | R05 bench |
| Cells | about 48,000 (ceiling 96,000) | 42,033 after synthesis, 56,638 placed | R05 |
| SLVT share | at most 35% | 6.9% | R06, `make check-vt-mix` |
| Flops behind clock gates | at least 90% | 99.7% | R06, `make check-clock-gating` |
| Idle and partial power against full load | at most 15%, 40% | 13.2%, 31.3% (8.98 mW full load, estimate) | R06, `make check-power` |
| Outline | about 1.4:1, 53% starting | 1.400:1, 52.6% | R06, `make check-utilization` |
| Static IR drop per rail | at most 3% | 0.64% (every M9 strap fed) | R05 sign-off |
| Layers | signals M1-M7, M8-M9 power | met | R05 routing, `make checks` |
| DRC | no class beyond a stock block's | 320 M4.S.2 markers at SRAM pins | R05, open |
| Scan | full scan, 8 chains | 8 chains shift | R06, `make check-scan-shift` |

Figures that pass through an SRAM rest on its typical-only view and are
estimates. The block has one level, so there is no flat timing across a
hierarchy.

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
| `make signoff` | the whole sign-off on the final layout, then the project's own checks |
| `make model` | the reference model's tests |

The tools that run each step, and their versions, are listed in [tools/README.rst](tools/README.rst).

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
