# Bluegill-CSM

Bluegill-CSM is the correlative scan matcher of a mobile-robot SLAM processor. It takes a laser
scan of up to 256 points, turns it through up to 15 candidate headings, and finds the best pose in
a window of 16 by 16 cell offsets around the prior pose by depth-first branch-and-bound over four
max-pooled grid levels. It is one flat hard macro in ASAP7 with ten fakeram7_256x256 SRAMs, timed
at 943 ps on the core clock.

The block is not signed off yet.

## Targets

| Target | Specification | Measured |
|---|---|---|
| Core clock (SS, 0.63 V, 100 C, 5% OCV) | 943 ps | not measured yet |
| Configuration clock | 1886 ps, edge-aligned | not measured yet |
| Core clock insertion and skew | at most 350 ps, skew within 80 ps | not measured yet |
| Lookup rate on the sustained workload | at least 70% of the peak | not measured yet |
| Cells | about 48,000 (ceiling 96,000) | not measured yet |
| SLVT share of cells | at most 35% | not measured yet |
| Flops behind clock gates | at least 90% | not measured yet |
| Idle and partial-load power against full load | at most 15% and 40% | not measured yet |
| Outline | about 1.4:1 at 53% starting utilization | not measured yet |
| Static IR drop per rail | at most 3% | not measured yet |

## Layout

The layout picture is added with the first routed run.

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
