R27: hold repair, clock gates and cell power, trials for release 1.6
====================================================================

Release 1.5 signed off three layouts whose hold buffers were 11 to 13% of
their placed cells: 6,184 on the 1.06 GHz grade (R19), 6,499 on the 1.2 GHz
grade (R21) and 7,316 on the compact derivative (R25), against the project's
goal of 6,489. The compact derivative also missed the cell power goals of
release 1.1. The hold trace of R25 (``r25_hold_trace.txt``) named four causes:
the repair margin, the port capture registers late against the mean arrival,
the skew from the grid table to the work table, and the SRAM clock gates. This
record holds the measurements that set the changes and the trial layouts that
judged them. The layouts that were signed off are R28 to R30.

Hold margin
-----------

``make hold-gap`` (``scripts/hold_gap``) times every endpoint at FF twice on a
final layout: as the flow's final stage does, and with the open timer on the
sign-off run's own netlist, FF parasitics, effective SDC and library copies.
The second session reproduced each sign-off's hold report path for path, in
both modes, and each worst figure within 0.05 ps (15.59 against 15.6, 15.13
against 15.1, 12.57 against 12.6 ps). The flow session gave the final stage's
own figures within 0.1 ps. Over the endpoints within 30 ps of failing in either
view (flow less sign-off, func mode, ps):

==================  =========  =====  =====  =====  =====  =====  ==============================
Layout              Endpoints  Mean   p50    p95    p99    Max    Worst endpoint
==================  =========  =====  =====  =====  =====  =====  ==============================
1.06 GHz, R22       9,281      0.53   0.46   1.69   3.01   6.16   bank 1 SRAM wd_in[0]
1.2 GHz, R22        9,104      0.61   0.46   2.24   3.53   6.13   a bank 2 extract flop's SI
compact, R25        8,470      0.58   0.47   1.86   3.41   5.43   bank 3 SRAM wd_in[156]
==================  =========  =====  =====  =====  =====  =====  ==============================

The shift mode gave the same endpoints within 0.21 ps. No endpoint was below 0
in any sign-off, so the margin is bounded by the largest gap instead: 7 ps, the
next whole ps above 6.16. The tree stage's own view, on placement estimates,
was not compared, and the gap is assumed to stay the same at endpoints held
near 7 ps rather than 15. The first sign-off session read 8 ps of hold
uncertainty as 8 fs, because the sign-off writes its effective SDC in ns and
the kit's libraries count in ps; the script sets the units first.

Clock tree trace
----------------

``r27_tree_trace.txt`` (``scripts/tree_trace``) replays the compact
derivative's tree stage and reproduces its log line for line. The 8 more
BUFx12f than in the 1.06 GHz grade sit in gated subtrees whose registers the
denser placement spread (4 below bank 4's extract gate, 2 below the grid
loader's gate) and in the cfg_clk trunk (3). The die moved the root buffer to
the core's centre, one level fewer. The 40% SRAM derate changes nothing the
tree builder or the gate step sees. Banks 3 and 5 missed their target because
of the 40 um detour penalty (branches of 47.8 and 57.9 um timed within 1 ps of
it), bank 4 because of the wire estimate, and bank 0 had no net within 40 um
between 14 ps early and 14 ps late. The grid table and the work table parted
at the root, so only one buffer was common (4.6 ps of CRPR against 10.3 in the
1.06 GHz grade); hung on the grid table gates' parent net, the work table came
at 223.7 ps against the mean of 221.7.

Trial layouts
-------------

Each trial ran the flow from the release 1.5 netlists in a folder of its own
(``build/t27``), four threads. Hold buffers are counted by
``checks/hold_buffers.py`` on the stage's netlist, in the classes scan-in,
SRAM input pin, input port and other.

=====  ======================================================  ==============================  ======================
Trial  Change                                                  Tree stage                      Final
=====  ======================================================  ==============================  ======================
base   release 1.5 (1.06 GHz / 1.2 GHz / compact)              3,117 / 3,735 / 4,029           6,184 / 6,499 / 7,316
A      compact: gates of the port registers, grid and work     3,587 (876 / 1,490 / 737 /      not routed
       table aligned to the mean, margin 15 ps                 484)
B      A with a margin of 5 ps                                 2,662 (339 / 1,564 / 593 /      not routed
                                                               166)
C      compact: port and work table gates only, one moved      not counted                     3,609
       gate a net, margin 5 ps
D      C with a margin of 7 ps and a second round, all levels  not counted                     3,356 / not counted /
                                                                                               4,036
E      D with balance-buffer pads, a bank reach of 60 um and   2,256 / 2,636 / 2,583           3,472 / 4,018 / 4,062
       eight timed nets for every SRAM gate
F      E with the SRAM gates' nets closed to register gates    2,167 / 2,636 / 2,446           3,647 / 4,018 / 3,777
G      F, chains regrouped in stretches of 256, compact grid   not counted                     3,337 / 3,745 / 3,355
       pins east of bank 2
H      G with power recovery at the tree stage                 not counted                     3,345 / 3,744 / 3,437
=====  ======================================================  ==============================  ======================

A and B showed that a gate should not be moved onto a net that already took
one: most of the grid table's 60 byte gates piled onto a few leaf nets and came
9 to 16 ps late, and the point input's two gates 28 and 33 ps late. The grid table was
dropped from the aligned groups, since its gates drive their registers directly
and no other net brought them nearer the mean. In E the point SRAMs' input pins
took 1,541 buffers at the tree stage against 1,224 in release 1.5. The point
input's gates had been hung on the point SRAMs' nets and made them late, and
the second round moved both SRAM gates to another branch of the tree, where
the common path with the rotator fell from 8.0 and 13.1 ps to 4.6 ps. F closes
those nets to register gates, and the point SRAMs keep their branch.

The trials' sign-off timing was read on E (``signoff run ... --only timing``
on the trial folders): the compact derivative +45.7 ps setup at SS and +8.0 ps
hold at FF, the 1.06 GHz grade +66.2 and +8.0 ps, against the flow's final
+9.2 and +9.0 ps at FF.

Scan regrouping. On E's compact layout, stretches of 256 flops in place of 64
left 555 scan-in hold buffers at the final stage against 870 (tree stage 155
against 312), with 722,526 against 709,227 um of wire (+1.9%) and the same
cell power (12.253 against 12.257 mW at full load). It was taken for every
level in G and H and in the sign-off runs R28 to R30. There the 1.06 GHz grade
drew 11.693 mW of full-load cell power, over its goal of 11.63 mW, and the
trials of that grade showed why (``make check-power``, full load, idle,
partial, mW):

=======================================================  ======  =====  =======
1.06 GHz grade layout                                    Full    Idle   Partial
=======================================================  ======  =====  =======
R19 (release 1.3 to 1.5)                                 11.591  1.296  3.453
C, margin 5 ps, no pads                                  11.535  1.295  3.443
F, stretches of 64                                       11.568  1.327  3.474
G, F with stretches of 256                               11.702  1.342  3.510
R28, G with power recovery                               11.693  1.343  3.510
H with stretches of 64                                   11.431  1.280  3.412
=======================================================  ======  =====  =======

The longer scan wires load every flop's output, which switches with the
functional data, and cost 0.13 mW. Stretches of 64 were restored for every
level, and R28 to R30 were run again as R31 to R33.

Compact cell power
------------------

``make GRADE=compact check-power`` on the trials, at TT with the bench's
activity (full load, idle, partial, mW of cells):

================================================  ======  =====  =======
Layout                                            Full    Idle   Partial
================================================  ======  =====  =======
R25 (release 1.5)                                 12.284  1.416  3.693
C, margin 5 ps, no pads                           12.175  1.342  3.607
E, margin 7 ps, pads                              12.257  1.395  3.663
E with chains regrouped in stretches of 256       12.253  1.389  3.661
E with power recovery at the tree stage           12.152  1.356  3.617
goal (release 1.1)                                11.63   1.37   3.52
================================================  ======  =====  =======

Against the 1.06 GHz grade's 11.591 mW (R19), trial C drew 0.074 mW more in
flops, 0.262 mW more in combinational cells and 0.249 mW more in the clock
network. Recovering 3,700 hold buffers saved only 0.11 mW, so they were not
the cause. The balance-buffer pads switch on every edge and cost about
0.05 mW of idle power. Power recovery (``repair_timing -recover_power``, 4,005
cells resized on E, 2,712 of them from SLVT to LVT) saved 0.105 mW at full
load and 0.04 mW idle. A tree built with BUFx8 in place of BUFx12f as the tree
buffer (T) gave 294.1 ps of insertion against 263.8 ps and, read at the tree
stage with a flat 10% activity at FF, a clock network 0.08 mW lower; it was
not taken. Neither the trunk from the core's centre nor the combinational
cells' 0.26 mW was traced further.

Compact global route
--------------------

The grid pins moved to the north slots east of bank 2 ended the overflow at
the east bank channel's mouth on release 1.5's tree, with none left in the
router's last round. On G and H's trees they left 1 to 5 tracks over at the
same mouth, on the north edge at x 205.2 to 205.8 um, where the wires from the
west bank channel come along the north side of bank 2 and the grid pins'
wires come down. Chains regrouped in stretches of 64 left 2 tracks. A
limit of 100 rounds for the router gave the same route, since its rounds end
for another reason. With the pins 3 um clear of the bank's edge 3 tracks were
left, and 5 um clear none, at -23.8 ps of setup at the global route against
-33.8 ps; the pins then run from 210.77 to 267.37 um.

Not measured here: power of the 1.06 GHz and 1.2 GHz trials, the routed
layouts' DRC, and any trial of the 1.2 GHz grade's pins, which stay as
released.
