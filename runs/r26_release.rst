R26: release 1.5
================

Release 1.5 is the compact derivative beside the two released grades, which
stay as release 1.4 built them. It was built from clean clones of commit
9ca752f (R25's record row committed), beside the locked limits, each with an
empty build folder.

============================================================  =======  ===================================================
Command                                                       Time     Verdict
============================================================  =======  ===================================================
``make signoff GRADE=compact SIGNOFF_JOBS=7``                 67 min    SIGNOFF PASS, 29 checks passed (lock 3 of 3,
``SIGNOFF_FLAGS=--release``                                            record 25 of 25 against R25); ``6_final.def``
                                                                       md5 3201da62, byte-equal to R25's; placed-
                                                                       layout checks 69 of 69; own checks 8 passed,
                                                                       2 failed (hold buffers, power), see below
``make gds`` (the 1.06 GHz grade), second clone               3 min    ``6_final.def`` md5 743545ee, byte-equal to
                                                                       release 1.3 and 1.4
``make GRADE=1200 gds``, same clone                           4 min    ``6_final.def`` md5 ebfd048b, byte-equal to
                                                                       release 1.4
============================================================  =======  ===================================================

frozen, antenna, rebuilt, levels and faults are not applicable to the block.
The sign-off figures equal R25's: setup +46.6 ps at SS, hold +12.6 ps at FF,
shift +2,028 ps at an output port, static drop 0.65% and 0.57%, lookup rate
74%. Excerpt: ``r26_release_excerpt.txt``.

The derivative's own checks ran to their end on the release layout, the
hand-off views and ``check-views`` included (0.00 ps against the mode SDCs).
Two fail against the project's own goals, as listed in the README: 7,316
hold buffers against 6,489, and cell power of 12.284, 1.416 and 3.693 mW at
full load, idle and partial load against 11.63, 1.37 and 3.52 mW. The
specification's ratios (11.5% and 30.1%), gating (99.7%) and block power
(27.48, 2.70 and 7.91 mW) hold. ``make signoff`` therefore ended with an
error after the sign-off's PASS, as it does for any failed own check.

The released grades' placed layouts were also compared with the digests of
release 1.4 by ``make check-release-layout`` (both grades) in the CI runs
below, and both floorplan and placement DEFs matched.

CI
--

``.ci/run`` on a clean clone of commit 0032cca with an empty HOME passed 20
of 20 steps in 550 s (about 9 minutes), the three levels side by side: the
1.06 GHz grade's model, bench, placement, release-layout comparison,
self-tests, equivalence, early sign-off and floorplan checks; the 1.2 GHz
grade's bench and the same layout steps; the compact derivative's lock and
design checks, placement, pin-slot fault, equivalence, early sign-off and
floorplan checks. The commits after 0032cca change records, the README and
``tools/README.rst`` only.
