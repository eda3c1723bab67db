R21: the 1.2 GHz speed grade
============================

The 1.2 GHz grade, ``bluegill_csm_1200``, is the same RTL as release 1.3,
synthesized and laid out at 833 ps on core_clk and 1,666 ps on cfg_clk with
its own constraints (SRAM derate 40%, reset bound 833 ps, port budgets in ps
as the 1.06 GHz grade's) and settings (release 1.3's core, channels and pins,
each SRAM at 3.4 mW for the static drop). It is built by ``make GRADE=1200``
into ``build/bluegill_csm_1200/`` and signed off by
``signoff/bluegill_csm_1200.toml``. The sign-off run R21 (``signoff run
signoff/bluegill_csm_1200.toml -j 8 --record``, layout md5 ebfd048b, flow of
commit c652788) gave SIGNOFF PASS with 28 checks, and its figures are the
grade's rows of ``runs/signoff.csv``. The release run R22
(``runs/r22_release.rst``) repeated it from a clean checkout.

Placed trials
-------------

Each trial is the grade's floorplan and placement (scan flops, clock gates,
5% OCV, 28 ps uncertainty and the 40% SRAM derate in, ideal clocks), read
with ``scripts/endpoint_classes.tcl``, which counts setup endpoints at SS
within a margin of failing by the units that launch and capture them.

=====  =========================================================  ==========  ==================  ===============
Trial  Netlist and layout                                         Worst (ps)  Failing endpoints   Within 110 ps
=====  =========================================================  ==========  ==================  ===============
T0     release 1.3's netlist (synthesized at 943 ps)              -46.2       118                 1,334
T1     synthesized at 833 ps, pins placed by the placer           -3.9        2                   1,295
T2     synthesized at 833 ps, release 1.3's pins (the grade)      -2.7        3                   833
=====  =========================================================  ==========  ==================  ===============

Failing endpoints of T0 by class (launch to capture):

================================================  =====  ==========
Class                                             Count  Worst (ps)
================================================  =====  ==========
rotator products to sums (u_rotator)              99     -46.2
lane window to lane request (u_lane)              9      -26.4
bank arbiter grant to lane request                4      -20.6
point input match count to the points counter     4      -16.8
crossbar return tag to score                      1      -3.2
lane window to bank arbiter                       1      -1.3
================================================  =====  ==========

Synthesis at the grade's clock removed all but three of them, all in the
rotator (T2: ``u_rotator.coef_plus[6]`` to ``m1_k2_low[1][24]``, -2.7 ps),
which the tree stage's repair then closes. Within 110 ps of failing, T2 has
267 endpoints in the rotator, 270 from the lanes to the bank arbiters and
extract muxes (worst +12.6 ps), 193 inside the lanes (+20.3 ps), 50 from the
point feed to the lanes, 12 from the point input to the counters and a few
in the score and at the grid port. Synthesis at 833 ps gave 42,813
standard cells with 9.7% SLVT, against release 1.3's 41,916 with 4.7% at
943 ps (synthesis reports).

No SRAM path is among them. The worst SRAM read path at T1 keeps +137.1 ps
(``u_lookup.u_bank[2]``), the worst at a point SRAM +154.6 ps, and the
SRAM input pins +189 ps or more: a bank read takes 305 ps from the SRAM clock
at the 40% derate, then a five-level mux of about 240 ps. So the register at
the SRAM outputs that the plan held in reserve (design review V2) was not
needed, the RTL is the same for both grades, and the lookup still takes five
cycles. Placed timing at SS was within 1% of the period, so the grade went on
to the tree and routing. The flow's own figures for the grade:

==========  ============  ===========
Stage       Setup SS      Hold FF
==========  ============  ===========
3_place     -2.7 ps       -15.3 ps
4_cts       +25.0 ps      +15.0 ps
6_final     +35.0 ps      +15.2 ps
==========  ============  ===========

Drop-in
-------

The floorplan script derives the core and the bank channels from the
netlist's area, which would have given the grade a slightly different
outline and SRAM places. The grade's settings fix the core at 5,660 sites by
804 rows and the bank channels at 18 um, and place the 490 signal pins from a
table of release 1.3's pins (``flow/bluegill_csm/pins_release13.txt``, written
by ``scripts/pin_table.py`` from release 1.3's DEF). In T1 the pin placer had
put the north pins elsewhere. In the grade's DEF the die, the ten SRAM
places and every signal pin's layer, box and position equal release 1.3's,
and ``make GRADE=1200 check-dropin`` compares the two abstract LEFs.

Sign-off
--------

=============================================  ============================  ============================
Figure                                         1.06 GHz grade (R19)          1.2 GHz grade (R21)
=============================================  ============================  ============================
Core clock                                     943 ps                        833 ps
Setup at SS, func / shift                      +60.9 ps / +4,096 ps          +40.8 ps / +4,134 ps
Hold at FF                                     +15.6 ps                      +15.1 ps
Port registers (sign-off, func, SS, core_clk)  17.5 ps of 47.2                15.8 ps of 41.7
Insertion and skew at SS (own clock check)     260.4 ps, 44.1 ps             277.8 ps, 61.2 ps (48.5 flops)
SRAM clock pins at SS                          198.1 to 234.4 ps             198.2 to 234.3 ps
Static IR drop VDD / VSS                       0.54% / 0.47% (SRAMs 3 mW)    0.59% / 0.54% (SRAMs 3.4 mW)
Standard cells after synthesis                 41,916                        42,813
SLVT share of placed cells                     9.3% of 55,155                13.9% of 56,780
Flops behind clock gates                       99.7%                         99.7%
Lookup rate at the bench                       74%                           74%
Scan chains                                    8 of 1,018 to 1,019           8 of 1,018 to 1,019
Spares: farthest register, SRAM clock gate     34.6 um, 19.1 um              34.6 um, 18.9 um
=============================================  ============================  ============================

Hold buffers of the grade, by class (``make GRADE=1200 check-hold-buffers``):
6,499 in all, 2,423 at scan inputs, 1,586 at SRAM input pins, 1,221 behind
input ports and 1,269 others (release 1.3: 6,184, with 2,466, 1,319, 923 and
1,476). The check holds every layout to release 1.1's count of 6,489, and the
grade misses it by 10. The SRAM input pins gain 267 buffers, since the 40%
early derate on the SRAMs shortens the clock to data of the paths that the
SRAM pins' hold checks meet, and the input ports 298. The miss is listed in
the README and was not repaired in this release.

The sign-off's DRC drew 143 of the die's 713 windows with no marker beyond
the stock rules (91,796 markers in 15 rules that stock blocks break too, not
judged). Short excerpts are in ``r21_signoff_excerpt.txt``.

Release 1.3's SRAM paths at the grade's derate
----------------------------------------------

``make sram-risk`` times release 1.3's routed layout of R19 with the
sign-off's SS parasitics of that run and the released functional SDC, with
the SRAM derate then set to 40% early and late, as an analysis: the released
grade's own sign-off does not change. None of the 4,004 setup endpoints that
start or end at an SRAM fails. The worst is +187.3 ps at ``u_point_x``'s
address input, which the derate does not move, and the worst read path
+232.4 ps from ``u_point_y`` into a lane's input register (+297.8 ps at 10%).
Every read path loses 65.4 ps to the derate. At 10% the same script equals
the sign-off's SS slacks at every SRAM endpoint. Hold at FF with a 0.60 early
derate keeps +15.6 ps at the SRAM inputs and +84.7 ps on the read paths. The
excerpt is ``r21_sram_risk_excerpt.txt``.

Not checked here
----------------

DRC beyond R21's own draw of 143 windows was not drawn on the grade. The
SRAM figures rest on a typical-only view and are estimates.
