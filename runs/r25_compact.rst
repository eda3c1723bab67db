R25: the compact derivative at 70% starting utilization
=======================================================

The compact derivative, ``bluegill_csm_compact``, is the 1.06 GHz grade's RTL
and constraints in a die of 267.624 x 191.16 um, with the SRAMs derated 40%.
Its outline, channels, west pins and spares are derived in the plan (section
Compact derivative at 70% utilization) and chosen by
``flow/bluegill_csm/grade_compact.tcl``. The layout comes from the flow of
commit 9067351, and the sign-off run R25 (``signoff run
signoff/bluegill_csm_compact.toml -j 8 --record``, in a clean clone of fa4f45e
with an empty build folder) gave SIGNOFF PASS with 28 checks, on a final DEF of
md5 3201da62a8a79a38e186cf5998b14a44, byte-equal to the working build's. The
project's own checks ran on the same layout (``make GRADE=compact checks`` and
``make GRADE=compact checks-all``).

Placed trial
------------

One trial, C1, was laid out: the plan's first floorplan (point channel
44.2 um, bank channels 26.4 um, band 18.84 um, 102 west pins over 37 um). It
was read at placement with scan flops, clock gates, 5% OCV, 28 ps
uncertainty and the 40% SRAM derate in, ideal clocks, by
``scripts/endpoint_classes.tcl`` at SS:

=============================================  =====  ==========
Launch to capture, within 47 ps of failing     Count  Worst (ps)
=============================================  =====  ==========
rotator to rotator                             62     -12.0
lanes to bank arbiters                         37     +6.2
bank arbiters to lanes                         13     +16.7
lane to lane                                   1      +35.9
=============================================  =====  ==========

One endpoint failed (``u_rotator.m1_k1_low[1][8]`` to ``m2_k1[1][33]``,
-12.0 ps), and 113 lay within 5% of the period. No SRAM path was among them.
The 1.06 GHz grade's placement, by the same flow and its own SDC (10% SRAM
derate), reads -50.9 ps at SS (its 3_place stage log), so the shorter
channels gained placed slack even with the heavier derate, and the
rotator's sums, which synthesis built for area at 943 ps, set the worst path
here. Placed timing was within 5% of the period, so the trial went on to the
tree.

The global router's first routes overflowed by 74,915 tracks (61,550 on the
1.06 GHz grade's larger die), and its repair ended 14 tracks over the adjusted
capacity on 12 gcell edges, each with free tracks left, so the stage did not
stop. Every such edge lies at the north mouth of the east bank channel
(x 204.6 to 205.8 um, y 185.3 to 191.2 um), where grid_tdata wires that enter
on the north edge over banks 2 and 3 turn down into the channel
(``runs/r25_congestion_excerpt.txt``). Overall use was 22.1% of the routing
resources (M3 33%, M4 32%). Detailed routing, which the route stage runs
after the global route, ended with 0 violations on that first pass, so the
floorplan was not changed. The plan asks for no overflow before detailed
routing; this layout went on with the 14 tracks above and is recorded here
as such. Had detailed routing left violations there, the next change was to
spread the grid pins west of bank 2 (the pin spread), not a router setting.

==============  ============  ===========
Stage           Setup SS      Hold FF
==============  ============  ===========
3_place         -12.0 ps      -15.1 ps
4_cts           +52.3 ps      +15.0 ps
5_global_route  -26.7 ps      -13.9 ps
6_routed        +16.6 ps      -7.9 ps
6_final         +35.7 ps      +15.3 ps
==============  ============  ===========

These are the flow's own figures. The sign-off read +46.6 ps and +12.6 ps.

Three layouts
-------------

=========================================  ===================  ===================  ======================
Figure                                     1.06 GHz grade R19   1.2 GHz grade R21    Compact derivative R25
=========================================  ===================  ===================  ======================
Die                                        309.96 x 221.40 um   the same             267.624 x 191.16 um
Die area                                   68,625 um2           68,625 um2           51,159 um2
Starting utilization (own check)           52.62%               52.75%               71.00%
Setup at SS, func (sign-off)               +60.9 ps             +40.8 ps             +46.6 ps
Setup at SS, shift, at an output port      +2,009 ps            +2,035 ps            +2,028 ps
Hold at FF (sign-off)                      +15.6 ps             +15.1 ps             +12.6 ps
Insertion, skew at SS (own check)          260.4, 44.1 ps       277.8, 61.2 ps       264.3, 57.4 ps
Skew over flops alone                      34.7 ps              48.5 ps              45.6 ps
Port registers (sign-off, core_clk SS)     17.5 ps              15.8 ps              17.8 ps
Static drop VDD, VSS (sign-off)            0.54%, 0.47%         0.59%, 0.54%         0.65%, 0.57%
Cells placed                               55,155               56,780               55,858
Cell area (sign-off)                       8,137 um2            8,256 um2            8,183 um2
Wire length (sign-off)                     745,864 um           746,751 um           712,415 um
SLVT share                                 9.3%                 13.9%                11.4%
Flops behind clock gates                   99.7%                99.7%                99.7%
Spares, farthest register and gate         34.6, 19.1 um        34.6, 18.9 um        31.6, 15.1 um
Lookup rate                                74%                  74%                  74%
=========================================  ===================  ===================  ======================

The tree, the point SRAMs' early aim and the hold repair are the released
scripts on this layout. The SRAM clock pins span 189.4 to 236.5 ps at SS.
The skew of 57.4 ps over flops and SRAMs is 13 ps above the 1.06 GHz grade's,
and 45.6 ps over flops alone. The sign-off's shift-mode setup items on
registers read +4,080 ps; the +2,028 ps above is the sign-off's shift slack,
at an output port (``axil_arready``).

Power
-----

``make GRADE=compact check-power`` at TT with the bench's workloads
(``doc/power_table_compact.rst``, which sets the derivative beside releases
1.1 to 1.3 of the 1.06 GHz grade), with the 1.2 GHz grade's R21 figures from
``doc/power_table_1200.rst`` at its own 833 ps:

=================================  ==========  ==========  ============
Figure (mW)                        1.06 R19    1.2 R21     compact R25
=================================  ==========  ==========  ============
Cells, full load                   11.591      13.372      12.284
of which clock                     2.382       2.803       2.644
of which combinational             5.273       6.071       5.758
Cells, idle                        1.296       1.627       1.416
Cells, partial load                3.453       4.087       3.693
Idle, partial against full load    11.2, 29.8% 12.2, 30.6% 11.5, 30.1%
Block, full load                   26.829      30.450      27.480
Block, idle                        2.585       2.916       2.705
Block, partial load                7.683       8.705       7.910
Flops behind clock gates           99.7%       99.7%       99.7%
=================================  ==========  ==========  ============

The specification's ratios and gating hold, and so do the absolute block
limits of the 1.06 GHz grade (37.5, 3.5 and 12 mW). The shorter wires saved
no cell power: the sign-off's wire length fell 4.5% (712,415 against
745,864 um), but the derivative's cells draw 0.69 mW more than release 1.3's
at the same clock. The clock tree takes 0.26 mW of it (2.644 against
2.382 mW at full load, 0.960 against 0.873 mW in idle), and combinational
cells 0.49 mW, where the 1,132 more hold buffers switch with their data.
So the derivative misses the project's own cell-power goals of release 1.1
(11.63, 1.37 and 3.52 mW), which the check holds it to because its clocks
are the 1.06 GHz grade's, and ``check-power`` fails as a listed miss. The
tree has 669 buffers against release 1.3's 657, among them 48 BUFx12f
against 40 and 375 BUFx6f against 355 (counted in both final netlists); at
about 17 uW for a BUFx12f and 5 to 9 uW for the smaller buffers at TT, as
release 1.3's record measured them, that is about the 0.26 mW. Why the tree
builder chose more and larger buffers on the smaller die was not traced,
and no recovery was tried.

Hold buffers
------------

Hold is met at FF (+12.6 ps at ``u_lookup.u_bank[3].u_sram.u_macro/wd_in[23]``).
The hold buffers, by the class of the pin that each chain ends at
(``make GRADE=compact check-hold-buffers``):

=========================  ==========  =========  ==========
Class                      1.06 R19    1.2 R21    compact
=========================  ==========  =========  ==========
Scan-in connection         2,466       2,423      2,312
SRAM input pin             1,319       1,586      1,712
From an input port         923         1,221      1,298
Other                      1,476       1,269      1,994
Total                      6,184       6,499      7,316
=========================  ==========  =========  ==========

The tree stage inserted 4,029 and the repair on the routed layout 3,287,
against 3,117 and 3,067 on the 1.06 GHz grade. The count misses the
project's own goal of 6,489 (release 1.1's count) by 827, and the check fails
as a listed miss.

A trace of every chain in both final netlists, timed at FF on copies of both
layouts (``runs/r25_hold_trace.txt``, scripts in ``scripts/hold_trace/``),
puts the growth on clock arrivals, not on wires or the derate:

* input ports into the grid loader and point input, +438: the reference
  register for the ports arrives 12.9 ps earlier (120.0 against 133.0 ps at
  FF) while the registers that catch the ports do not, so each grid_tdata
  endpoint now takes 3.60 buffers instead of 2.27;
* g_table to work_table in the registers, +466 on the same 470 endpoints:
  the launch clock moved 11.4 ps earlier and the capture clock 7.8 ps, and the
  shorter shared clock path gives about 5 ps less pessimism removal;
* SRAM input pins, +400: bank 3's clock gate was hung 12.2 ps past its target
  by the tree stage and is the latest bank at FF (323 buffers at bank 3), and
  the point SRAMs lose 2 to 3 ps of pessimism removal.

The rotator (-169), scan inputs (-154) and axil_wdata (-58) offset part of it.
For the groups that grew, data delay and driver-to-pin distance are within
1.3 ps and 2.6 um of the 1.06 GHz grade's, and the 40% derate scales only the
SRAMs' clock-to-output arcs, which start no chain. Why the tree builder gave
this shape was not traced. One trial on the tree was made in a scratch build:
with ``sram_trials`` at 12 instead of 6 the layout came out byte-equal
(6_final.def md5 3201da62), since the bank gates hang on the leaf nets of the
ungated tree nearest their pins whatever the number of nets timed. Against
the mean register arrival of 221.2 ps at SS, banks 0, 3, 4 and 5 arrive at
233.4 to 236.3 ps, bank 6 at 227.7 ps and banks 1, 2 and 7 at 217.0 to
218.9 ps (tree stage log). No change to the hold repair was tried.

Scan and spares
---------------

Eight chains of 1,018 and 1,019 flops, chain 7 with the 101 cfg_clk flops and
the DLLx1 lockup latch, and ``check-scan-shift`` passes shift and capture on
every chain of the routed netlist. The 48 spare islands (12 by 4 on a lattice
rounded up to whole sites and rows) keep every register within 31.6 um and
every SRAM clock gate within 15.1 um of an island.

Checks not run or not met
-------------------------

* DRC: R25's draw, seeds 1 to 4 (``--only drc --seed N`` on a copy of the
  layout folder) and the release run R26's draw checked 229 of the die's
  540 windows, with 0 markers beyond the stock rules; 208 of the 432 windows
  with signal wires were never drawn (``runs/r25_drc_windows.txt``).
* Hold buffers: 7,316 against the project's goal of 6,489, as above.
* Cell power: 12.284, 1.416 and 3.693 mW against the project's goals of
  11.63, 1.37 and 3.52 mW, as above.
* The congestion at the east bank channel's north mouth was read from the
  global router's report only; no picture of the map was made.
