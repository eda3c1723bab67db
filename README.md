# Bluegill-CSM

Bluegill-CSM is the correlative scan matcher of a mobile-robot SLAM processor. It takes a laser
scan of up to 256 points, turns it through up to 15 candidate headings, and finds the best pose in
a window of 16 by 16 cell offsets around the prior pose by depth-first branch-and-bound over four
max-pooled grid levels. It is one flat hard macro in ASAP7 with ten fakeram7_256x256 SRAMs. The
same RTL and top module (`bluegill_csm`) is built at three sign-off levels: the 1.06 GHz grade
(core clock 943 ps, level `bluegill_csm`), the 1.2 GHz grade (833 ps, `bluegill_csm_1200`), a
drop-in replacement with the same outline and pins, and the compact derivative (943 ps,
`bluegill_csm_compact`), which has the 1.06 GHz grade's function and port budgets in a die about a
quarter smaller, with pins and views of its own. All three pass the sign-off, and the current
release is 1.7 (commit 1c2e3a3). [doc/integration.rst](doc/integration.rst) says how a chip chooses and
swaps the levels.

<img src="doc/layout.png" width="400" alt="Placement of the 1.06 GHz grade">

The picture shows the placement of the 1.06 GHz grade (R35, 6_final.def md5 1f64964e), with the ten
SRAMs in green, the spare islands circled and the scan lockup latch in a square. The other two
layouts, the release history and the project's own goals are in
[doc/releases.rst](doc/releases.rst).

## Targets

Each column names the sign-off run and the commit of its figures. The runs are `make signoff
SIGNOFF_FLAGS=--record` in clean clones, and the release run R37 repeated all three from commit
1c2e3a3 under `--release`. Power is taken at TT with the testbench's own activity.
Figures that pass through an SRAM, and every SRAM power figure, rest on the SRAM's typical-only
view and are estimates.

| Target | Specification | 1.06 GHz grade, R35 (a75136a) | 1.2 GHz grade, R32 (6cf6601) | Compact derivative, R33 (6cf6601) |
|---|---|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV, func and shift | core clock 943 ps; 833 ps; 943 ps | +55.7 ps, +1,990 ps | +40.0 ps, +2,044 ps | +51.4 ps, +1,955 ps |
| Hold at FF | met | +8.6 ps | +9.1 ps | +9.7 ps |
| Configuration clock | half rate, edge-aligned | 1,886 ps, met | 1,666 ps, met | 1,886 ps, met |
| SRAM derate (typical-only view) | 40% on every level | in the SDCs | in the SDCs | in the SDCs |
| Port budgets outside the block | 380, 515, 425, 940 ps | met | met | met |
| Reset inputs | within one core period | 943 ps | 833 ps | 943 ps |
| Clock insertion and skew at SS, every flop and SRAM clock pin | at most 350 ps, 80 ps | 274.4 ps, 52.5 ps | 273.4 ps, 56.4 ps | 255.3 ps, 56.3 ps |
| Port registers against the mean arrival, func at SS (sign-off) | larger of 5% and 30 ps | 11.6 ps | 11.1 ps | 18.4 ps |
| Lookup rate, sustained workload | at least 70% of peak | 74% | 74% | 74% |
| Cells, synthesized and placed | about 48,000, ceiling 96,000 | 42,432, 52,466 | 42,813, 54,043 | 42,432, 52,606 |
| SLVT share | at most 35% | 10.5% | 14.8% | 7.7% |
| Flops behind clock gates | at least 90% | 99.7% | 99.7% | 99.7% |
| Idle and partial cell power against full load | at most 15%, 40% | 13.0%, 31.3% of 11.70 mW | 12.4%, 30.8% of 13.31 mW | 11.9%, 30.4% of 12.24 mW |
| Block power, idle, partial and full load (estimate) | delivered with the workloads | 2.81, 7.89, 26.94 mW | 2.95, 8.71, 30.39 mW | 2.75, 7.93, 27.43 mW |
| Outline | 309.96 x 221.40 um, 1.4:1; 50,600 to 51,800 um2, 1.39 to 1.41 | 1.400:1, 52.65% starting | the same outline, 52.75% starting | 267.624 x 191.16 um (51,159 um2), 1.400:1, 71.00% starting |
| Pins | edges of the specification; 1.2 GHz grade the 1.06 GHz grade's | met | equal in layer, box and position | same edges, own positions; grid pins moved in 1.6 |
| Static IR drop per rail | at most 3% (SRAMs at 3 mW; 3.4 mW; 3 mW) | 0.72% VDD, 0.53% VSS | 0.56% VDD, 0.51% VSS | 0.72% VDD, 0.89% VSS |
| Layers | signals M1-M7, M8-M9 power | met | met | met |
| DRC | no class beyond a stock block's | none in 237 of 713 windows | none in 143 of 713 windows | none in 108 of 540 windows |
| LVS | clean | clean, SRAMs as black boxes | clean, SRAMs as black boxes | clean, SRAMs as black boxes |
| Scan | full scan, 8 chains within 2% | 8 chains of 1,018 to 1,019 | the same | the same |
| Spares | an island within 45 um of every register and SRAM clock gate | 34.8 um, 19.1 um | 34.7 um, 19.3 um | 31.0 um, 15.1 um |

The project's own goals, the figures of earlier releases and the longer notes on each figure are in
[doc/releases.rst](doc/releases.rst). Release 1.6 recovered the hold buffers, from 6,184, 6,499 and
7,316 to 3,594, 4,021 and 3,862 (goal at most 6,489), by the causes that the run records R25 and
R27 traced ([runs/r31_release16.rst](runs/r31_release16.rst)). Release 1.7 derates the 1.06 GHz
grade's SRAMs 40%, as on the other two levels, and lays that grade out again with its pins held
([runs/r35_sram_derate.rst](runs/r35_sram_derate.rst)); it has 3,427 hold buffers. No ECO or metal
change was needed, so none stays in the tree for it.

## Closed

* Every sign-off check that applies to the block passes on all three levels (R35, R32 and R33),
  in both modes and at every corner, and again from clean checkouts under `--release` (R37).
* Hold repair keeps a margin of 7 ps, derived from the largest gap measured between the flow's
  and the sign-off's hold slack on every endpoint near failing (`make hold-gap`, 6.16 ps). The
  port registers' and the work table's clock gates are hung at the mean register arrival, and
  every SRAM clock gate is timed and named in a warning when it lands beyond 5 ps of its target.
* Hold buffers are within the project's goal on every level, and the 1.2 GHz grade's `make
  signoff` ends with every own check passing, the drop-in comparison against the 1.06 GHz grade's
  release 1.7 views included.
* The compact derivative's global route no longer overflows at its east bank channel's north
  mouth by 14 tracks; its grid pins moved east of bank 2 (see Open items for the 2 tracks left).
* Every level times its SRAMs with the 40% derate. On the 1.06 GHz grade the worst SRAM read
  path keeps +271.5 ps of setup at SS and +80.5 ps of hold at FF (R35), and release 1.6's layout
  had failed no path at 40% either.
* The lookup rate's gap to the throughput model is accounted for (R24), and the RTL's cycles a
  search node are measured beside the model's (R36). The mutant at `csm_rotator.sv:217` is proved
  unable to change the rotator's outputs.

## Open items

Each item is described in full in [doc/releases.rst](doc/releases.rst), section Open items. The
misses of the project's own checks also stand in `signoff/pending`.

* 1.06 GHz grade, cell power: 11.701, 1.519 and 3.657 mW at full load, idle and partial load
  (R35) against the goals of 11.63, 1.37 and 3.52 mW, which release 1.6 met (11.431, 1.280 and
  3.412 mW), so its `make signoff` ends with an error after SIGNOFF PASS. The specification's
  ratios are met. With the new netlist the tree builder gave the ungated trunk 62 buffers
  against 47 (0.18 mW more in idle). Resizing the tree buffers of short nets (trial T37) left
  every goal missed, and was not taken.
* Compact derivative, cell power: 12.239, 1.459 and 3.718 mW at full load, idle and partial load
  against release 1.1's 11.63, 1.37 and 3.52 mW (release 1.5: 12.284, 1.416, 3.693), so its `make
  signoff` ends with an error after SIGNOFF PASS. Three changes (hold-buffer recovery, power
  recovery at the tree stage, a smaller clock tree buffer) were tried; its clock network and
  combinational cells draw 0.25 and 0.26 mW more than release 1.6's 1.06 GHz grade, from causes not traced,
  and the SRAM gates' balance buffers and longer ungated branches raised its idle power.
* Compact derivative, global route: 2 tracks over on 2 gcell edges in the die's north margin at
  the east bank channel (x 205 um), against the plan's rule of no overflow. Detailed routing is
  clean. The 1.06 GHz grade ends 1 track over (R35) and the 1.2 GHz grade 2.
* Clock gates beyond 5 ps of their target at the tree stage: on the 1.06 GHz grade banks 6 and 7
  (+20.4 ps worst); on the 1.2 GHz grade bank 3, the work table and the grid loader (+8.4 ps
  worst). The compact derivative has none.
* DRC coverage: 237 of the 1.06 GHz grade's 713 windows (the sign-off's own draw and seeds 1 and
  2 on R35), and the sign-off's own draw only on the other two levels (143 of 713 and 108 of 540);
  355 of the 1.06 GHz grade's 581 windows with signal wires were never drawn.
* Hold margin: on R35's layout `make hold-gap` finds the sign-off up to 8.55 ps below the flow at
  bank 7's address pins, above the 7 ps margin that R27's 6.16 ps set. That endpoint keeps
  +22.2 ps, and no endpoint fails in the sign-off; the margin was not changed.
* Port figure at SS, func: 18.4 ps on the compact derivative (the 1.06 GHz grade has 11.6 ps and
  R18 had 10.6 ps), within the 47.2 ps limit. It is set by a bank extract register, whose gate
  the gate alignment does not move.
* `csm_search.sv:447` has no proof (`make prove-search-447` undecided at 541 s).
* `csm_search.sv:340` has no proof, and `csm_rotator.sv:217` is proved from a start of zeros only.
* The sign-off's RTL comparison rests 256 of 27,248 compare points on random cycles.
* The lookup rate is 74% at the bench against 86% in the throughput model. R24 puts 8.35 points of
  the gap on cycles that the RTL loses in the lanes' request loop. No RTL change was made.
* The SRAM views are typical only, and the 40% derate stands in for a slow view.

## Building, testing and sign-off

The flow is driven by make from the project's root and writes to `build/bluegill_csm/`. Every
target serves the 1.2 GHz grade with `GRADE=1200` and the compact derivative with `GRADE=compact`,
which read their own design description, SDCs, settings and sign-off configuration and write to
folders of their own (see [doc/releases.rst](doc/releases.rst), section Levels).

| Command | Result |
|---|---|
| `make synth` | synthesized netlist `1_synth.v` |
| `make floorplan place cts route final gds` | the layout stages `2_floorplan.odb` to `6_final.gds` |
| `make picture` | pictures of the final layout and of its placement |
| `make eqcheck` | the synthesized and the placed netlist proved equal to the RTL |
| `make early` | the early sign-off on the placed layout |
| `make checks` | the placed layout held to the floorplan and scan targets |
| `make bench` | the testbench on the RTL |
| `make model` | the reference model's tests |
| `make views` | hand-off views in `build/views/`: GDS, LEF, Liberty per corner, netlist, SPEF, an SDC per mode and corner |
| `make checks-all` | the project's own checks on the final layout |
| `make signoff` | the whole sign-off, then the hand-off views and the project's own checks |
| `make GRADE=1200 check-dropin` | the 1.2 GHz grade's abstract LEF against the 1.06 GHz grade's, pin by pin (after `make views`) |
| `make check-release-layout` | a level's floorplan and placement DEFs against release 1.7's digests |
| `make hold-gap HOLD_GAP_SIGNOFF=...` | the flow's hold slack at FF against a sign-off run's, endpoint by endpoint |

The test command is `.ci/run` (also `make ci`). It runs the three levels side by side on at most 14
threads in all: the sign-off's lock, design and bench checks, the flow through global placement,
and the equivalence proof, the early sign-off and the floorplan checks on the placed layout. The
compact derivative shares the 1.06 GHz grade's bench. `CI_LEVELS` chooses the levels and `CI_THREADS` caps every step's threads.
It prints each step's verdict and time and ends with a count of passed and failed steps.

The block is judged by the `signoff` command installed on the machine (`signoff help`), which the
project needs and does not contain. `make signoff` runs it with the level's configuration in
`signoff/`, and only SIGNOFF PASS counts. A release run starts from a clean checkout with an empty
`build/` and adds `SIGNOFF_FLAGS=--release`. The tools that run each step, and their versions, are
listed in [tools/README.rst](tools/README.rst).
