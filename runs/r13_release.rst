R13: release 1.1
================

Commit 0cc41b6, in a fresh clone beside the locked limits, with an empty build
folder. Three steps ran in that clone:

=====================================================  ===========  =================================
Command                                                Duration     Verdict
=====================================================  ===========  =================================
``make gds``                                           2 min 22 s   layout built; ``6_final.def``
                                                                    byte-equal to R12's (md5
                                                                    55981cda)
``make signoff SIGNOFF_JOBS=6`` (sign-off, placed      57 min 11 s  SIGNOFF PASS, 29 checks passed
layout checks, cell report, ``make views``,                         (lock and record among them);
``make checks-all``)                                                own checks 8 passed, 0 failed
``signoff run signoff/bluegill_csm.toml --release      26 min 9 s   SIGNOFF PASS, 29 checks passed
-j 8``
=====================================================  ===========  =================================

The make run shared the machine with two queues of DRC draws, hence its
length. frozen, antenna, rebuilt, levels and faults are not applicable to the
block. record compared every main figure with ``runs/signoff.csv`` (R12) and
passed. Excerpt of the release run in ``r13_release_excerpt.txt``.

========================================  ===================  ===================
Figure                                    README (R12)         R13 release
========================================  ===================  ===================
Setup slack func SS                       +48.7 ps             +48.7 ps
Hold slack func FF                        +15.4 ps             +15.4 ps
Cell area                                 8,113 um2            8,113 um2
Standard cells after synthesis            41,962               41,962
Lookup rate                               74%                  74%
Insertion and skew at SS                  270.9 ps, 45.5 ps    270.9 ps, 45.5 ps
SLVT share                                8.5%                 8.5%
Flops behind clock gates                  99.7%                99.7%
Idle and partial against full load        11.8%, 30.3%         11.8%, 30.3%
Full-load cell power at TT                11.63 mW             11.63 mW
Block power, full, idle, partial          26.88, 2.66, 7.76    26.88, 2.66, 7.76
Starting utilization                      52.61%               52.61%
Mutants caught (all / control)            100% / 90%           100% / 90%
========================================  ===================  ===================

Release 1.0
-----------

Commit d568fd9 was checked out again beside this release, into a worktree with
an empty build folder, and ``make gds`` rebuilt its layout in 2 min 35 s:
``6_final.def`` is byte-equal to R07's and R08's (md5 390ceee0). The GDS is
written anew by the merge and was not compared byte for byte, since R07's own
GDS was no longer on the machine.

DRC coverage
------------

The sign-off's deck draws 143 of the die's 713 windows of 10 um. On the R12
layout (the release layout) further draws ran beside the other runs, each
``signoff run signoff/bluegill_csm.toml -D layout=COPY --only drc --seed N
--out build/drc11/seedN``, in two queues at three and four jobs:

====  =======  ===  ===========  ===========  ===========
Seed  Windows  New  Seen so far  Result       Run time
====  =======  ===  ===========  ===========  ===========
0     143      143  143          pass, 0      R12 itself
1     143      60   203          pass, 0      1,511 s
2     143      30   233          pass, 0      1,554 s
3     143      24   257          pass, 0      1,633 s
4     143      24   281          pass, 0      1,515 s
5     143      25   306          pass, 0      1,143 s
6     143      16   322          pass, 0      1,172 s
7     143      15   337          pass, 0      1,190 s
====  =======  ===  ===========  ===========  ===========

The seven draws took 2 hours 42 minutes of run time, about 2 hours
of wall time in the two queues. 337 of the 713 windows were checked at least
once and 376 were never drawn: as for 1.0, the draw seldom picks windows with
few signal wires, which lie mostly over the SRAMs' interiors and at the die's
left and right edges. The stock rules' markers (89,610 in R12) are not
judged.

``scripts/drc_windows.py`` maps each run's window files to the die's grid;
its full output, with every window checked and every window never drawn, is
``r13_drc_windows.txt``. No marker beyond the stock rules was found in any
draw.

CI
--

``.ci/run`` on another fresh clone of commit 0cc41b6 with an empty HOME: 7
steps passed in 7 min 43 s (lock, design and bench checks, the flow through
global placement, the equivalence proof of the placed netlist, the early
sign-off and the floorplan checks).
