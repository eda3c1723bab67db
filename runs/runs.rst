Runs
====

=====  ========  ===========  ========  =======  ========  ========  =========  =========
Run    Commit    Stage        WNS SS    TNS      Hold FF   Overflow  DRC        Cell area
=====  ========  ===========  ========  =======  ========  ========  =========  =========
R01    6272a99   synthesis    0 (est.)  -        -         -         -          5,969 um2
R02    87a396c   routed       -186 ps   -552 ps  +10 ps    1 gcell   router 0   -
R03    d4987f9   sign-off     +30.5 ps  0        +9.0 ps   0         388        8,341 um2
R05    ed2fe19   sign-off     +37.1 ps  0        +8.5 ps   0         320        8,282 um2
R06    c3c3051   routed       +28.8 ps  0        +10.0 ps  0         not run    -
R07    8dcc71b   sign-off     +45.5 ps  0        +12.5 ps  0         0          8,502 um2
R08    d568fd9   release      +45.5 ps  0        +12.5 ps  0         0          8,502 um2
R09    8dcc71b   power        -         -        -         -         -          -
R10    01cf01e   sign-off     +36.8 ps  0        +15.4 ps  0         0          8,061 um2
R11    4c47fd8   sign-off     +38.3 ps  0        +15.6 ps  0         0          8,060 um2
R12    ca200ee   sign-off     +48.7 ps  0        +15.4 ps  0         0          8,113 um2
R13    0cc41b6   release      +48.7 ps  0        +15.4 ps  0         0          8,113 um2
R14    e4ec935   sign-off     +42.1 ps  0        +15.3 ps  0         0          8,141 um2
R15    e4ec935   sign-off     +42.1 ps  0        +15.3 ps  0         0          8,141 um2
R16    53ae5b2   release      stopped   -        -         -         -          -
R17    33a3c50   release      +42.1 ps  0        +15.3 ps  0         0          8,141 um2
R18    87984c4   sign-off     +57.4 ps  0        +15.8 ps  0         0          8,149 um2
R19    a5dfee7   sign-off     +60.9 ps  0        +15.6 ps  0         0          8,137 um2
R20    8525d12   release      +60.9 ps  0        +15.6 ps  0         0          8,137 um2
R21    c652788   sign-off     +40.8 ps  0        +15.1 ps  0         0          8,256 um2
R22    5e12421   release      +40.8 ps  0        +15.1 ps  0         0          8,256 um2
R23    d211783   release      +40.8 ps  0        +15.1 ps  0         0          8,256 um2
R24    9067351   throughput   -         -        -         -         -          -
R25    fa4f45e   sign-off     +46.6 ps  0        +12.6 ps  0         0          8,183 um2
R26    9ca752f   release      +46.6 ps  0        +12.6 ps  0         0          8,183 um2
R27    eb1fcf7   trials       -         -        -         -         -          -
R28    eb1fcf7   sign-off     +83.5 ps  0        +9.2 ps   7 tracks  0          8,011 um2
R29    eb1fcf7   sign-off     +39.2 ps  0        +8.9 ps   2 tracks  0          8,038 um2
R30    eb1fcf7   sign-off     +42.3 ps  0        +6.1 ps   0         0          7,905 um2
R31    6cf6601   sign-off     +50.4 ps  0        +9.3 ps   4 tracks  0          7,922 um2
R32    6cf6601   sign-off     +40.0 ps  0        +9.1 ps   2 tracks  0          8,033 um2
R33    6cf6601   sign-off     +51.4 ps  0        +9.7 ps   2 tracks  0          7,940 um2
R34    fd480a0   release      +50.4 ps  0        +9.3 ps   4 tracks  0          7,922 um2
R34    fd480a0   release      +40.0 ps  0        +9.1 ps   2 tracks  0          8,033 um2
R34    fd480a0   release      +51.4 ps  0        +9.7 ps   2 tracks  0          7,940 um2
R35    a75136a   sign-off     +55.7 ps  0        +8.6 ps   1 track   0          7,931 um2
R37    1c2e3a3   release      +55.7 ps  0        +8.6 ps   1 track   0          7,931 um2
R37    1c2e3a3   release      +40.0 ps  0        +9.1 ps   2 tracks  0          8,033 um2
R37    1c2e3a3   release      +51.4 ps  0        +9.7 ps   2 tracks  0          7,940 um2
=====  ========  ===========  ========  =======  ========  ========  =========  =========

R21 to R23 are of the 1.2 GHz grade (833 ps); R22 also signed off the 1.06 GHz grade again (+60.9 ps, +15.6 ps).
R25, R26, R30 and R33 are of the compact derivative (943 ps, 51,159 um2), R28 and R31 of the 1.06
GHz grade and R29 and R32 of the 1.2 GHz grade; R28 to R30 were replaced by R31 to R33, and R34 is
release 1.6's run of all three levels. R35 is the 1.06 GHz grade with its SRAMs derated 40%, and
R37 release 1.7's run of all three levels. R24 is an analysis
of the lookup rate on the RTL, and R36 of the cycles a search node takes on it.
WNS and hold of R03, R05, R07, R08, R10 to R23 and R25 to R35 are the sign-off's, with extracted parasitics and 5%
OCV; R02 and R06 are the flow's own. DRC counts markers beyond the stock rules
in the sampled windows. Records: ``r01_first_synthesis.rst``,
``r02_first_layout.rst``, ``r03_first_signoff.rst``, ``r05_second_signoff.rst``,
``r07_closure.rst``, ``r08_release.rst``, ``r09_power_breakdown.rst`` (power
of the 1.0 layout by class and unit), ``r10_power_recovery.rst`` (R10 to R12:
release 1.1, R10 failed on one electrical item), ``r13_release.rst`` (release
1.1), ``r14_spares_and_eco.rst`` (R14, the 1.2 base with spare cells, and R15,
release 1.2 by a metal-only change, with the trial that failed equivalence),
``r16_release.rst`` (R16, stopped on the SRAM model, and R17: release 1.2),
``r18_release13.rst`` (R18: release 1.3, with the clock tree trace, trial layouts T0 to T8 and the scan chains),
``r19_release13.rst`` (R19: release 1.3 with the clock trunk's power recovered, trial layouts P1 to
P11, and the hand-off SDC of each corner), ``r20_release.rst`` (R20: release 1.3 from a clean
checkout, with DRC draws on its layout).
``r21_grade_1200.rst`` (R21: the 1.2 GHz grade, with placed trials T0 to T2 and release 1.3's SRAM
paths at a 40% derate), ``r22_release.rst`` (R22: both grades from a clean checkout, and R23: the 1.2 GHz grade after the hand-off SDC fix),
``r24_throughput.rst`` (R24: the bench's workload through the throughput model, and the RTL's cycles by class),
``r25_compact.rst`` (R25: the compact derivative, with placed trial C1 and the three layouts side by side),
``r26_release.rst`` (R26: release 1.5 from clean checkouts, with both released grades rebuilt byte-equal),
``r27_recovery.rst`` (R27: the hold gap, the compact tree's trace in ``r27_tree_trace.txt`` and the
trial layouts of release 1.6), ``r31_release16.rst`` (R28 to R34: release 1.6's sign-off and release runs),
``r35_sram_derate.rst`` (R35 and R37: release 1.7, the 1.06 GHz grade at a 40% SRAM derate, with trial T37),
``r36_node_cost.rst`` (R36: cycles a search node on the RTL, with and without bank conflicts).
