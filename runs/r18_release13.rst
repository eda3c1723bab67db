R18: release 1.3
================

Release 1.3 lays out release 1.2's function anew from ``rtl/``, with the SRAM
reset term folded into the sources, the clock tree recovered, eight balanced
scan chains and the spare islands on sites of their own. R18 is the whole
sign-off with ``--record`` on the final layout.

Sources
-------

``rtl/`` and ``tb/`` hold release 1.2's change (``eco/sram_reset.patch`` of
commit 33a3c50 applied), and ``tb/`` equals the locked testbench
(``signoff lock``: LOCK PASS). The bench on the new sources passed
(``signoff run ... --only lock,design,bench,coverage,mutants``: 5 of 5, lookup
rate 74%, 3 survivors csm_search.sv:340 and csm_rotator.sv:217 among them).
The change machinery of 1.2 left main, and ``flow/lib/eco.tcl`` keeps the
general procedures of a metal-only change (integration notes, Spare cells).

Earlier releases were rebuilt from fresh clones of their commits with empty
build folders, each byte-equal to its record:

=========  ========  ===================  ===================================
Release    Commit    Command              6_final.def md5
=========  ========  ===================  ===================================
1.2        33a3c50   ``make eco-gds eco`` 24dd1765 (changed), c84f3239 (base)
1.1        0cc41b6   ``make gds``         55981cda
1.0        d568fd9   ``make gds``         390ceee0
=========  ========  ===================  ===================================

Clock tree
----------

The 1.2 base's tree (R14) reached its latest register 31 ps later than release
1.1's (R12) with the same RTL, and its skew was 32.5 ps wider. Both layouts
were compared at SS from SPEFs extracted in the same way as the clock check's
(``scripts/tree_spef.tcl``, ``scripts/tree_compare.tcl``,
``scripts/tree_compare.py``), which reproduce the check's figures to 0.1 ps.

==============================================  =============================  ==============================================
Figure (SS)                                     1.1 (R12)                      1.2 base (R14)
==============================================  =============================  ==============================================
insertion, late                                 271.0 ps                       301.9 ps
latest sink                                     u_registers.work_table[17]     u_lookup.u_bank[3].u_extract.lane_byte[15]
earliest sink (mean of early and late)          u_point_x, 205.5 ps            u_point_y, 203.3 ps
skew, flops and SRAMs / flops alone             45.6 / 42.8 ps                 78.0 / 46.1 ps
sinks at levels 5 / 6 / 7 / 8 / 9               7 / 2867 / 5184 / 0 / 0        1 / 4 / 1217 / 6123 / 713
BUFx16f / BUFx12f / BUFx8 / BUFx6f / BUFx4f     1 / 26 / 4 / 383 / 243         1 / 38 / 3 / 137 / 471
buffers in the ungated trunk / behind gates     84 / 573                       122 / 528
routed clock wire, all / trunk                  19,947 / 2,772 um              19,787 / 2,653 um
largest register clock slew at tree time        32.6 ps                        39.1 ps
==============================================  =============================  ==============================================

Path to the latest sink of the 1.2 base (arrival at the cell's output):
root BUFx16f 41.1 ps, BUFx4f 95.6 ps (156 um of wire into it), BUFx12f 128.5,
BUFx12f 161.9, leaf BUFx4f ``clkbuf_leaf_16`` 205.9 (100 um onward), the bank 3
extract gate 235.9, BUFx6f 269.0, BUFx4f 301.6, lane_byte[15] 301.9 ps. In 1.1
the latest register was six levels deep: root 38.2, BUFx12f 89.2, BUFx12f
125.1, the work table's gate 167.8, BUFx6f 216.2, BUFx8 268.7, work_table[17]
271.0 ps. The earliest sinks in both are the point SRAMs, whose gates hung on
a leaf net with 31 um of wire in 1.1 and on a level-4 trunk net with 54 um in
the base.

Cause. The spare islands did not shape the tree. Legalizing them moved 767 of
54,177 instances by 0.27 um in the median and 3.0 um at most (110 flops, at
most 0.81 um), no island lay within 10.4 um of the late branch, and the tree
stage run on the base's placement with every spare removed built the same tree
(245.8 to 262.2 ps against 245.9 to 262.3 ps at tree time). The tree builder
chose another tree on an almost unchanged placement. On 1.1's placement it
balanced core_clk against cfg_clk by itself and held every register clock pin
to its own 32.6 ps slew aim, in 6 to 7 levels. On the base's placement it did
not balance, eased the slew to 39.1 ps and built 7 to 9 levels of smaller
buffers; 1.1's placement gave the same kind of tree with that balance turned
off (258.3 to 272.6 ps, 39.1 ps). The extra trunk levels delayed every clock
gate by 26.9 ps in the median, with the time from gate to register unchanged.
The skew is the point SRAMs' aim (55 ps ahead of the latest register as
estimated at tree time) plus three estimate errors, all of which turned the
wrong way in the base: the latest register came out 5.0 ps later than
estimated (1.1: 6.0 ps earlier), the point SRAMs hung 6.6 ps early of their
target (1.1: 5.9 ps late), and their long trunk branch came out 11.4 ps earlier
than its estimate (1.1: 2.5 ps).

Fix. The tree builder gets its own slew aim as a bound (``-max_slew 32.6``), so
it keeps the shallow trunk of larger buffers whether or not it balances the
clocks. Each point SRAM's gate is hung on the best six candidate nets in turn
and timed, and the best measured one is kept, since the wire term of the
choice misjudged the long branches. With the arrival then following the aim,
the aim was set from two trial layouts to 48 ps, which meets the skew goal of
50 ps and the hold buffer goal together (table below).

Trial layouts, all of the 1.3 RTL (``make final``, four threads), with the
clock check at SS and the flow's own setup figure at the end of the flow:

====  ==========================================  =========  =====  ===========  ============  =====  ============
Run   Flow                                        Insertion  Skew   Flops alone  Point SRAMs   Setup  Hold buffers
====  ==========================================  =========  =====  ===========  ============  =====  ============
T0    1.2 base flow                               290.1      64.4   30.2         206.3         +31.8  not counted
T1    islands on the lattice                      277.5      61.2   34.0         195.7         +31.1  not counted
T2    T1 and the slew bound                       269.9      55.4   37.8         195.0         +37.0  6,083
T3    T2, aim 45 ps                               270.3      40.8   38.8         210.1         +22.3  6,557
T4    T2, aim 50 ps                               270.7      52.6   39.1         198.3         +39.9  6,292
T5    T3 with the timed choice                    270.3      40.8   38.8         210.1         +22.3  6,557
T6    T5 and the balanced chains                  274.2      44.2   37.0         211.5         +37.2  6,490
T7    T6, aim 48 ps                               270.7      47.7   35.8         204.5         +18.4  6,137
T8    T7, setup repaired to a 35 ps margin        271.0      47.1   34.8         205.1         +43.5  6,397
====  ==========================================  =========  =====  ===========  ============  =====  ============

Figures in ps. T0 is the flow of the 1.2 base on the 1.3 RTL. T3 and T5 are
one layout: with a 45 ps aim the timed choice kept the net that the model had
chosen. In T4 the model's choice came out 5 ps early and then 4 ps earlier
still after routing. T4 went through the sign-off's slack and clocks checks
(-j 4, 25 min): setup +50.1 ps against the flow's +39.9 ps, hold +15.7 ps. The
flow's last setup figure moved by 20 ps between layouts of one flow (T6, T7) on
paths far from the SRAMs (the search's insert key to the coarse list, an
arbiter to a lane), so setup repair now keeps 35 ps, and T8 is the released
layout.

Scan chains
-----------

Chains 0 to 6 held about 1,150 core_clk flops each and chain 7 only the 101
cfg_clk flops, so shift took 1,150 cycles. The core_clk flops are now cut into
eight regions by x, and the region under the cfg_clk flops goes to chain 7,
which shifts its cfg_clk flops first and hands over to core_clk through
``scan_lockup_7`` (DLLx1 on cfg_clk, open while it is low). Shift takes 1,019
cycles, and the longest chain is 0.04% over the mean of 1,018.6 flops. The
change was reviewed before it went into the flow (design review, K1 to K8).

A first layout of the change, on the 1.2 base's flow (commit 9034147), went
through the sign-off's timing, structure and crossings checks (-j 4, 25 min):
all passed, setup +47.8 ps, hold +15.4 ps, one latch listed. Its slacks at the
crossing, in ps:

=========================================  ========  ========  ========  ========
Path                                       shift SS  shift FF  func SS   func FF
=========================================  ========  ========  ========  ========
last cfg_clk flop to latch D, setup        4,913.7   4,938.5   856.7     881.5
last cfg_clk flop to latch D, hold         44.7      16.6      44.7      16.6
latch Q to first core_clk flop SI, setup   4,757.1   4,861.7   700.1     804.7
latch Q to first core_clk flop SI, hold    5,094.9   5,037.2   94.9      37.2
=========================================  ========  ========  ========  ========

The two paths into the latch are cfg_clk paths, and the hold at its D pin is
the worst shift hold of that layout at FF, as for any two flops on one leaf
net. ``make check-scan-shift`` shifted every chain with the two clocks 1.25 ns
apart, each first in turn, and two copies of the routed netlist, one with the
latch turned into a DHLx1 and one with a buffer in its place, failed with 509
of 2,036 bits wrong on chain 7. A first version of the bench changed the clock
order every cycle, and both copies then passed the simulation, since every race
fell where the bit stayed the same; the order now changes every two cycles.

Hold buffers by class (``make check-hold-buffers``; a buffer counts as a
scan-in connection only where every pin past its chain of hold buffers is a
scan input):

=========================  ===========  ===========  ===========
Class                      T2           T6           T8 (1.3)
=========================  ===========  ===========  ===========
scan-in connections        2,416        2,593        2,653
SRAM input pins            1,336        1,697        1,572
from input ports           930          1,035        979
other                      1,401        1,165        1,193
all                        6,083        6,490        6,397
=========================  ===========  ===========  ===========

Release 1.1 had 6,489. The balanced chains add about 180 scan-in buffers,
mostly in chain 7's core_clk part, which steps between clock nets more often
after the regroup. The SRAM input buffers follow the point SRAMs' clock: 45 ps
ahead of the latest register (T6, 211.5 ps) they took 1,697, and 48 ps ahead
(T8, 205.1 ps) 1,572.

Spare islands
-------------

The islands stand on a lattice of half the grid pitch (15.282 by 18.09 um,
283 sites by 67 rows), FIXED and oriented as their row, off the SRAMs, their
halos and the tap cells. Open grid points take their own lattice points
first, and each on an SRAM then takes the nearest free one; two islands on
different lattice points are at least half a pitch apart in one direction.
On T0 the legalizer had put islands 0.1 um apart in 12 pairs.
``make check-spares`` now also holds the spacing, and fails on T0's layout
(12 pairs), on crowded and stacked self-test inputs and on a layout without
rows.

Mutants
-------

``make prove-rotator-217`` proves, with a miter of csm_rotator alone (Yosys,
ABC ``dprove``, every register at 0 and every input free), that
csm_rotator.sv:217 (data_cycle stuck at 1 in the logic of latch_address)
changes no output: 32 s against a limit of 1,800 s, after a control mutant on
the same line gave a counterexample at step 3. eqcheck left it undecided at
654 s and 1,321 s. The same miter on csm_search alone gives a counterexample to
csm_search.sv:340 at step 15 (``make prove-search-340``), with the angle count
changing during a match, which the block never does, so that mutant is argued
only. csm_search.sv:447 was not tried.

Sign-off R18
------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` on a fresh clone of
commit 87984c4 with an empty build folder rebuilt layout T8 (6_final.def md5
bb980b4d) and gave SIGNOFF PASS with 28 checks (excerpt in
``r18_signoff_excerpt.txt``)::

    slack   setup/func/SS: 0.057352 ns, u_rotator.m1_k3_low[1][8]$_DFF_P_/QN to u_rotator.m2_k3[1][30]$_DFF_P_/D
    slack   hold/func/FF: 0.015824 ns, u_axil.write_address[0]$_DFF_P_/QN to u_axil.write_address[6]$_DFF_P_/SI
    clocks  port_skew/func/SS/core_clk: 0.010645 ns (at most 0.04715)
    ir      drop/VDD: 0.42 % (at most 3); drop/VSS: 0.38614 %
    mutants all 100 % (30 of 30), control 90 % (18 of 20): survivors csm_search.sv:340, csm_rotator.sv:217
    drc     deck ran on 143 of the die's 713 windows, no marker beyond the stock rules
    SIGNOFF PASS bluegill_csm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================================  ============  ============  ============
Figure                                      1.1 (R12)     1.2 (R15)     1.3 (R18)
==========================================  ============  ============  ============
setup at SS / hold at FF                    +48.7 / +15.4 +42.1 / +15.3 +57.4 / +15.8
insertion / skew at SS (clock check)        270.9 / 45.5  301.9 / 78.0  271.0 / 47.1
port registers against the mean (SS)        16.8          15.2          10.6
scan chains, longest                        1,150         1,150         1,019
hold buffers                                6,489         not counted   6,397
SLVT share                                  8.5%          8.5%          11.2%
cell power full / idle / partial (mW, TT)   11.63/1.37/3.53 11.63/1.53/3.66 11.89/1.54/3.71
block power full / idle / partial (mW)      26.88/2.66/7.76 26.89/2.82/7.89 27.13/2.83/7.94
IR drop VDD                                 0.43%         0.44%         0.42%
==========================================  ============  ============  ============

The project's own checks in the same clone: clock gating 99.7% of 8,153
flops, SLVT 11.2% of 55,273 cells, starting utilization 52.62%, clock tree
(three corners), four-state, scan shift (8 chains, 1,018 to 1,019 cells),
hold buffers (6,397) and spares (34.5 um to a register, 19.1 um to an SRAM
clock gate, 60 islands on 60 sites) passed. check-power failed on release
1.3's own cell-power goals (11.894, 1.542 and 3.708 mW against 11.63, 1.37
and 3.52 mW) while the specification's ratios (13.0%, 31.2%) and block limits
hold. check-views failed: the hand-off SDCs differ from the mode SDCs by up to
1.76 ps in func at SS (tolerance 1 ps) and 7.23 ps in shift at FF (5 ps),
and the views' LEF, Liberty (0.48 ps), pins and labels passed. A views SDC
step that chose the reference registers on the views' SPEF in place of the
extraction in memory gave the same 766 misses and was reverted; the cause was
not found.

Power breakdown (``make check-power-breakdown`` on the same layout) against
release 1.1's, in mW at full load: ungated clock tree 1.024 (0.882), tree
below the gates 1.248 (1.269), clock gates 0.351 (0.330), flops 3.853
(3.803), hold buffers 0.322 (0.287), other logic 5.096 (5.060). Layout T7,
repaired to a 10 ps setup margin, drew 11.81 mW at full load and 1.51 mW
idle. No attempt to recover the cell power was made.

Not run
-------

* The release run: ``make signoff`` from a clean checkout of the final
  commit and ``signoff run signoff/bluegill_csm.toml --release``.
* A views check that passes: see Sign-off R18.
* Further DRC seeds on R18's layout: two were first started on a layout
  folder whose GDS was older than its DEF, and failed ``gds/wires`` for that
  reason alone; restarted on R18's layout, they did not finish. Of the 579
  windows that hold signal wires (``scripts/drc_windows.py --all-nets``), R18's
  draw reached at most 143.
* The capture step of ``make check-scan-shift`` ran on a layout of commit
  4baab6d, not on R18's layout.
* ``.ci/run`` passed 7 of 7 steps on a clean clone of commit 3c657b2, not of
  the final commit.
