R08: release 1.0
================

Commit d568fd9, in a fresh clone beside the locked limits, with an empty build
folder. Three steps ran in that clone:

=====================================================  ==========  =================================
Command                                                Duration    Verdict
=====================================================  ==========  =================================
``make gds``                                           2 min 9 s   layout built; ``6_final.def``
                                                                   byte-equal to R07's
``make signoff SIGNOFF_JOBS=8`` (sign-off, placed      44 min 20 s SIGNOFF PASS, 29 checks passed
layout checks, cell report, ``make views``,                        (lock and record among them);
``make checks-all``)                                               own checks 8 passed, 0 failed
``signoff run signoff/bluegill_csm.toml --release      16 min 0 s  SIGNOFF PASS, 29 checks passed
-j 12``
=====================================================  ==========  =================================

frozen, antenna, rebuilt, levels and faults are not applicable to the block.
record compared every main figure with ``runs/signoff.csv`` and passed. Excerpt
of the release run in ``r08_release_excerpt.txt``.

========================================  ===================  ===================
Figure                                    README (R07)         R08 release
========================================  ===================  ===================
Setup slack func SS                       +45.5 ps             +45.5 ps
Hold slack func FF                        +12.5 ps             +12.5 ps
Cell area                                 8,502 um2            8,502 um2
Standard cells after synthesis            42,033               42,033
Lookup rate                               74%                  74%
Insertion and skew at SS                  288.9 ps, 46.2 ps    288.9 ps, 46.2 ps
SLVT share                                5.3%                 5.3%
Flops behind clock gates                  99.7%                99.7%
Idle and partial against full load        13.1%, 31.3%         13.1%, 31.3%
Full-load cell power at TT                11.79 mW             11.79 mW
Starting utilization                      52.62%               52.62%
DRC markers beyond stock rules            0                    0 (same draw)
Mutants caught (all / control)            100% / 90%           100% / 90%
========================================  ===================  ===================

The release draw of mutants uses the main bench alone and left the same two
control survivors as R07, which no output can show (see ``r07_closure.rst``).
The DRC draw of a release is the same 143 windows as R07's. The continuous
integration script (``.ci/run``) passed on a clean clone of commit 4413a44,
which differs from d568fd9 only in run records and the README, with an empty
HOME: 7 steps in 10 min 56 s.

Not run: the DRC windows outside the ten draws of R07 (334 of 713), and any
check beyond the SRAMs' typical view.
