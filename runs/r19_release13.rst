R19: release 1.3 with the clock trunk's power recovered and a hand-off SDC for each corner
==========================================================================================

Release 1.3 was signed off as R18 (commit 87984c4, ``r18_release13.rst``), with
two of its own items open: cell power missed the goals of release 1.1 (11.894,
1.542 and 3.708 mW against 11.63, 1.37 and 3.52 mW at full load, idle and
partial load), and ``make check-views`` failed on the hand-off SDCs (1.76 ps
in func at SS, 7.23 ps in shift at FF). This record traces both, gives the
trial layouts of the clock tree, and the sign-off run R19 of the released
layout. The RTL, the testbench, the floorplan, the placement and the scan
chains are R18's; only the clock tree stage and what follows it changed.

Hand-off SDC
------------

Each mode SDC sources a procedure of the sign-off installation, which puts the
port budgets on the clock arrival at the register nearest the mean arrival:
``set_input_delay ... -reference_pin``, where a setup budget counts from that
register's late arrival and a hold budget from its early one. The hand-off SDC
replaces each call by a register, since chip integration does not have the
procedure. R18's views picked one register per mode for both corners, in a
session of the router that loaded both corners.

Cause, from the check's own sessions on R18's views (the open timer, one
corner, the views' netlist, SPEF and LEFs):

* func, SS: the procedure picked ``u_registers.g_table[13].g_byte[0].value[5]``
  (mean of early and late 229.21 ps, late 247.9 ps). The hand-off register
  ``u_rotator.latch_x[182]`` lies as near the mean (229.20 ps) but its late
  arrival is 246.15 ps: registers equally near the mean differ by up to 2 ps in
  the spread between early and late, so the whole 1.76 ps went into every
  core_clk port's setup and hold.
* shift, FF: only 12 core_clk registers outside the clock gates have a clock in
  shift, and the procedure's picks at SS (``u_point_input.u_skid.skid_valid``)
  and FF (``u_grid_loader.match_busy``) lie 7 ps apart; the best single
  register for both corners misses one of them by 7.19 ps.
* The router's variant of the procedure counts the SRAMs, leaves the lockup
  latch out and sees the registers behind the gates in shift, and its clock
  arrivals read about 0.06 ps off the open timer's, so a pick redone there
  changed too.

Fix (commit 5af73b0): each mode has an SDC for each corner
(``bluegill_csm.func.slow.sdc`` and so on), written by ``make views`` in a
session of the open timer that loads one corner with the views' netlist, SPEF
and LEFs and takes the procedure's own pick (``flow/bluegill_csm/views_sdc.tcl``).
On R18's views ``make check-views`` then passed with 0.00 ps in both modes at
both corners, against a tolerance of 1 ps in both (shift had 5 ps before), and
``make check-views-fault`` also swaps the two shift SDCs and sees the check
fail. ``doc/integration.rst`` lists the registers.

Cell power
----------

Where it went. The breakdown of R18 against release 1.1 (R12) put 0.14 of the
0.26 mW at full load, and almost all of the idle excess, in the clock tree up to
the gates, which switches every cycle. Walking the ungated trees of both
layouts (the ports through buffers to the clock gates and ungated registers):

=====================================  ============  ============
Ungated tree                           1.1 (R12)     1.3 (R18)
=====================================  ============  ============
core_clk buffers                       84            100
  BUFx12f / BUFx8 / BUFx6f / BUFx4f    12/1/22/48    25/3/32/39
cfg_clk buffers (with balance)         11            22
power at TT, routed                    0.881 mW      1.026 mW
=====================================  ============  ============

The power figures here are of the trunk cells alone at TT with the clock nets
switching every cycle, from the routed layout's extraction (a short script of
the run, not committed); the bench-driven breakdown gave 1.024 mW for R18. A
BUFx12f drew 17.0 uW on average (9.8 uW at the least load), a BUFx6f 8.8 and a
BUFx4f 5.2. In R18 twelve BUFx12f sat at the fifth level, each driving a
cluster of clock gates with 10 to 85 um of wire: the tree builder sizes a leaf
driver by its load, and given BUFx12f it took it there.

Trial layouts, each on R18's placement with only the clock tree stage changed
and the rest of the flow run (``make final``, four threads). Trunk power as
above; the clock check at SS (insertion, skew over flops and SRAM pins, over
flops alone, port registers against the mean); cell power from
``make check-power`` (full, idle, partial, in mW); setup is the flow's last
figure:

===  ===============================================  ===========  ==================  ==========================  ==================  =====
Run  Tree stage                                       Trunk        At tree time        Clock check, SS (ps)        Cell power          Setup
===  ===============================================  ===========  ==================  ==========================  ==================  =====
R18  released 1.3 (T8)                                122, 1.026   220.9-235.5, 14.6   271.0 / 47.1 / 34.8 / 10.6  11.894 1.542 3.708  +43.5
P1   no BUFx12f at all                                71, 0.712    232.3-252.1, 19.8   285.7 / 56.4 / 38.1 / 19.5  11.547 1.231 3.391  +72.2
P2   clusters of 32 sinks                             121, 1.063*  216.6-232.7, 16.1   not routed                  not run             -
P3   gates' own delays left out of the balance        40, 0.618*   143.2-272.4, 129.2  not routed                  not run             -
P4   leaf drivers BUFx8/x6f/x4f, BUFx12f kept         76, 0.848    219.8-238.5, 18.7   281.1 / 56.7 / 51.2 / 17.3  11.669 1.353 3.512  +67.2
P5   P4 and power recovery after setup repair         76, 0.847    not read            278.2 late flop             11.678 1.358 3.519  +66.6
P6   BUFx12f as tree buffer only                      50, 0.783*   208.2-234.1, 26.0   262.8 / 44.5 / 36.7 / 18.8  11.716 1.297 3.478  +52.1
P7   P6 with a skew bound of 20 ps                    55, 0.826*   230.0-251.8, 21.8   not routed                  not run             -
P8   P1 and slack spent for power                     71           not read            286.6 / 56.6 / 43.9 / 19.4  11.565 1.223 3.391  +48.2
P9   P6 and slack spent for power                     50           not read            262.7 / 44.2 / 36.6 / 18.8  11.685 1.270 3.451  +38.2
P10  P6 and ungated register leaves aligned           54, 0.782    208.2-234.1, 26.0   260.4 / 44.1 / 34.7 / 9.7   11.591 1.296 3.453  +52.5
P11  P10 with a 25 ps setup margin at the tree stage  54           not read            259.9 / 42.8 / 33.8 / 9.8   11.629 1.301 3.466  +54.3
===  ===============================================  ===========  ==================  ==========================  ==================  =====

Trunk: buffers, mW (* at tree time, from placement). At tree time: the tree
builder's latency range and skew of core_clk, in ps. P10 is the released flow
(commit a5dfee7).

What the trials showed:

* Without BUFx12f (P1) the trunk fell by 0.31 mW and every power goal was met,
  but the trunk's long nets then ran on BUFx6f and BUFx8: the tree came 12 ps
  later, the latest register at 279.3 ps, and the bank SRAM gates found no net
  on time near banks 6 and 7 (26 to 29 ps late), which broke the insertion and
  skew goals.
* Smaller leaf drivers with BUFx12f left in the list (P4) saved 0.18 mW in the
  trunk but spread the registers to 51.2 ps. The tree builder's power recovery
  (P5) and a tighter skew bound (P7) made things worse, and leaving the gates'
  delays out of the balance (P3) gave 129 ps of skew.
* BUFx12f as the tree buffer of the long nets and BUFx8, BUFx6f and BUFx4f for
  the leaves (P6) gives a trunk of 50 buffers at 0.78 mW, and a tree that
  arrives earlier than R18's (insertion 262.8 ps) with 44.5 ps of skew. Cell
  power still missed at full load, and the port registers were 18.8 ps early.
* The early port registers are the registers outside the clock gates (such as
  ``u_grid_loader.ready_q``, ``u_point_input.u_skid.skid_valid``), which hang
  on leaf nets of the ungated tree and miss a gate's delay. The tree stage now
  gives each leaf net that drives only registers a balance buffer for each whole
  step of 18 ps by which their mean is early (P10: four nets, ten registers),
  which brought the port figure to 9.7 ps. That layout's repair also took out
  1,081 of the synthesis buffers, where P6's had left them, and its cell power
  met every goal.
* Spending slack for power in the repair (P8, P9) or a smaller setup margin
  (P11) did not lower the power of the layouts they were tried on; the
  repair's outcome moves by about 0.1 mW between layouts of one flow, so the
  margin stays at 35 ps.

Class by class (cells of each class summed from ``make check-power``'s
per-instance figures at full load, in mW, by a short script of the run, not
committed; clock buffers are the tree builder's and the balance buffers, hold
buffers those that hold repair named, other buffers the remaining buffers and
inverters):

==================  ========  ========  ========
Class               R18       P6        P10
==================  ========  ========  ========
clock buffers       2.273     2.075     2.083
other buffers       2.071     2.151     2.076
hold buffers        0.322     0.287     0.281
clock gates         0.351     0.321     0.320
flops               3.853     3.831     3.826
other logic         3.025     3.051     3.005
all cells           11.894    11.716    11.591
==================  ========  ========  ========

Sign-off R19
------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` on a fresh clone of
commit a5dfee7 with an empty build folder rebuilt layout P10 (6_final.def md5
743545ee) and gave SIGNOFF PASS with 27 checks; the clone had no lock folder
beside it, so the lock check was not applicable there, and ``--only lock`` in
the same clone with the lock beside it passed (excerpt in
``r19_signoff_excerpt.txt``)::

    slack   setup/func/SS: 0.060938 ns, u_rotator.m1_k3_low[1][8]$_DFF_P_/QN to u_rotator.m2_k3[1][30]$_DFF_P_/D
    slack   hold/func/FF: 0.015591 ns, u_registers.work_prior_cell[16]$_DFF_P_/QN to u_registers.work_prior_cell[0]$_DFF_P_/SI
    slack   setup/shift/SS: 4.0956 ns; hold/shift/FF: 0.015591 ns
    clocks  port_skew/func/SS/core_clk: 0.017475 ns (at most 0.04715), u_lookup.u_lane[3].u_lane.g_in[0].g_used.y_q[8]$_DFF_P_/CLK
    clocks  port_skew/func/SS/cfg_clk: 0.0050711 ns (at most 0.0943)
    ir      drop/VDD: 0.54114 % (at most 3); drop/VSS: 0.47129 %
    mutants all 100 % (30 of 30), control 90 % (18 of 20): survivors csm_search.sv:340, csm_rotator.sv:217
    drc     deck ran on 143 of the die's 713 windows, no marker beyond the stock rules
    rtl     256 of 27248 compare points rest on 20000 random cycles
    SIGNOFF PASS bluegill_csm: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The project's own checks in the same clone all passed (10 of 10): clock gating
99.7% of 8,153 flops, SLVT 9.3% of 55,155 cells, starting utilization 52.62%,
clock tree (three corners), four-state, scan shift and capture (8 chains of
1,018 to 1,019 cells; in the capture run chain 7's 101 cfg_clk flops hold
their bits, as the bench expects, and every other flop captures), hold buffers
6,184, spares (34.6 um to a register, 19.1 um to an SRAM clock gate, 60
islands), power and the views.

Clock check at SS: insertion 260.4 ps (late, at
``u_point_input.g_slot[0].x_value[6]``), skew 44.1 ps over flops and SRAM pins
and 34.7 ps over flops alone, SRAM pins 198.1 to 234.4 ps; the point, grid and
result registers within 9.7 ps of the mean, the AXI registers within 5.1 ps.
The sign-off's own port figure takes a wider set, 412 core_clk registers that
meet the ports, and its worst is a lane input register behind a clock gate,
17.5 ps early (R18: 10.6 ps); the alignment of the tree stage covers the
ungated registers only.

Hold buffers by class (``make check-hold-buffers``): scan-in connections 2,466,
SRAM input pins 1,319, from input ports 923, other 1,476; 6,184 in all against
release 1.1's 6,489 (R18: 2,653, 1,572, 979, 1,193; 6,397).

Power (``make check-power``, TT, read-outs detached; ``doc/power_table.rst``):
cells 11.591, 1.296 and 3.453 mW at full load, idle and partial load (11.2%
and 29.8% of full load), block 26.829, 2.585 and 7.683 mW. The breakdown
(``make check-power-breakdown`` on the same layout, run in the project
checkout) puts 0.781 mW in the 54 ungated clock buffers (R18 1.024, 1.1
0.882) and 1.302 mW at full load in the 610 below the gates (R18 1.248); clock
gates 0.320, flops 3.826, hold buffers 0.281 and other logic 5.081 mW.

==========================================  ===============  ===============  ===============  ===============
Figure                                      1.1 (R12)        1.2 (R15)        1.3 (R18)        1.3 (R19)
==========================================  ===============  ===============  ===============  ===============
setup at SS / hold at FF                    +48.7 / +15.4    +42.1 / +15.3    +57.4 / +15.8    +60.9 / +15.6
insertion / skew at SS (clock check)        270.9 / 45.5     301.9 / 78.0     271.0 / 47.1     260.4 / 44.1
port registers, sign-off (SS)               16.8             15.2             10.6             17.5
scan chains, longest                        1,150            1,150            1,019            1,019
hold buffers                                6,489            not counted      6,397            6,184
SLVT share                                  8.5%             8.5%             11.2%            9.3%
ungated clock buffers, mW at TT             0.882            not run          1.024            0.781
cell power full / idle / partial (mW, TT)   11.63/1.37/3.53  11.63/1.53/3.66  11.89/1.54/3.71  11.59/1.30/3.45
block power full / idle / partial (mW)      26.88/2.66/7.76  26.89/2.82/7.89  27.13/2.83/7.94  26.83/2.58/7.68
IR drop VDD / VSS                           0.43% / 0.42%    0.44%            0.42% / 0.39%    0.54% / 0.47%
==========================================  ===============  ===============  ===============  ===============

The layout picture ``doc/layout.png`` is of R19's layout (placement only), with
each spare island circled and the lockup latch in a square (``make picture
PICTURE_MARKS=scan_lockup``).

DRC coverage
------------

Beside R19's own draw, ``signoff run signoff/bluegill_csm.toml -D
layout=FOLDER --only drc --seed N -j 3`` ran on a copy of R19's layout folder
(6_final.def md5 743545ee, its GDS written from that DEF), each seed with its
own output folder, while the other runs went. ``scripts/drc_windows.py
--all-nets`` over the draws:

=====================  =======  ============  ===========================
Draw                   Windows  New windows   Windows checked so far
=====================  =======  ============  ===========================
R19's own              143      143           143 of 713
seed 1                 143      63            206
seed 2                 143      31            237
=====================  =======  ============  ===========================

No draw found a marker beyond the rules that stock blocks break too. Of the
569 windows that hold signal wires, 223 were checked and 346 never.

Not run
-------

* The release run from a clean checkout is recorded in ``r20_release.rst``,
  with the DRC draws of seeds 3 to 6.
* DRC on the windows that no draw reached (see ``r20_release.rst``).
* The sign-off's wider port figure (17.5 ps) was not brought back to R18's:
  aligning gated registers would put balance buffers below the gates, and no
  layout of that was tried.
* Breakdown figures by unit and hold-buffer path for the trial layouts: only
  the class sums above and the released layout's breakdown were made.
