R20: release 1.3
================

Commit 8525d12 (R19's flow and its records), in a fresh clone beside the
locked limits, with an empty build folder. Two steps ran in that clone:

=====================================================  ===========  =================================
Command                                                Duration     Verdict
=====================================================  ===========  =================================
``make signoff SIGNOFF_JOBS=8`` (synthesis and         61 min       SIGNOFF PASS, 29 checks passed
layout, sign-off, placed layout checks, cell report,                (lock and record among them);
``make views``, ``make checks-all``)                                own checks 10 passed, 0 failed;
                                                                    ``6_final.def`` byte-equal to
                                                                    R19's (md5 743545ee)
``signoff run signoff/bluegill_csm.toml``              19 min       SIGNOFF PASS, 29 checks passed
``--release -j 12``                                                 (lock and record among them)
=====================================================  ===========  =================================

The make run shared the machine with two DRC draws and, for ten minutes, with
``.ci/run``. frozen, antenna, rebuilt, levels and faults are not applicable to
the block. record compared the main figures with ``runs/signoff.csv`` (R19)
and passed 25 of 25. Excerpt of the release run in ``r20_release_excerpt.txt``.

========================================  ===================  ===================
Figure                                    README (R19)         R20 release
========================================  ===================  ===================
Setup slack func SS                       +60.9 ps             +60.9 ps
Hold slack func FF                        +15.6 ps             +15.6 ps
Cell area                                 8,137 um2            8,137 um2
Standard cells after synthesis            41,916               41,916
Lookup rate                               74%                  74%
Insertion and skew at SS                  260.4 ps, 44.1 ps    260.4 ps, 44.1 ps
SLVT share                                9.3%                 9.3%
Flops behind clock gates                  99.7%                99.7%
Cell power full, idle, partial (mW)       11.591 1.296 3.453   11.591 1.296 3.453
Block power full, idle, partial (mW)      26.83, 2.58, 7.68    26.83, 2.58, 7.68
Hold buffers                              6,184                6,184
Hand-off SDCs against the mode SDCs       0.00 ps              0.00 ps
Mutants caught (all / control)            100% / 90%           100% / 90%
========================================  ===================  ===================

``.ci/run`` on a clean clone of commit 8525d12 with an empty HOME passed 7 of 7
steps in about 9.5 minutes (model, bench with coverage and mutants, the checks'
self-tests, placement, the placed netlist's equivalence proof, the early
sign-off and the floorplan checks).

DRC coverage
------------

The sign-off's deck draws 143 of the die's 713 windows of 10 um. On a copy of
R19's layout folder (the release layout) further draws ran beside the other
runs, each ``signoff run signoff/bluegill_csm.toml -D layout=COPY --only drc
--seed N -j 3 --out OWN_FOLDER``, two at a time (seed 7 at ``-j 2``) (``r20_drc_windows.txt``,
written by ``scripts/drc_windows.py --all-nets``):

=================  =======  ===========  =====================  =====================
Draw               Windows  New windows  Markers beyond stock   Checked so far
=================  =======  ===========  =====================  =====================
R19's own          143      143          0                      143 of 713
seed 1             143      63           0                      206
seed 2             143      31           0                      237
seed 3             143      29           0                      266
seed 4             143      24           0                      290
seed 5             143      28           0                      318
seed 6             143      19           0                      337
seed 7             143      15           0                      352
=================  =======  ===========  =====================  =====================

R20's own draw took the same 143 windows as R19's. Of the 569 windows that hold
signal wires, 320 were checked by at least one draw and 249 never. Seed 7
ran at two jobs, after the release run's sign-off.

Not run
-------

* DRC on the 361 windows that no draw reached, 249 of them with signal wires.
* The earlier releases were not rebuilt again at this commit; release 1.3's
  R18 rebuilt 1.2, its base, 1.1 and 1.0 byte-equal to their records.
