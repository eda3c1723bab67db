R22 and R23: release 1.4
========================

Release 1.4 is the 1.2 GHz grade beside the unchanged 1.06 GHz grade. Both
were built and signed off from clean checkouts beside the locked limits, each
with an empty build folder, with the sign-off's release bars
(``SIGNOFF_FLAGS=--release``), so that nothing could stay open.

R22: both grades from commit 5e12421
------------------------------------

One clone of commit 5e12421 (R21's record row committed), both grades side by
side at six jobs each:

===========================================================  =======  ==================================================
Command                                                      Time     Verdict
===========================================================  =======  ==================================================
``make signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release``      65 min   SIGNOFF PASS, 29 checks passed (lock 3 of 3,
                                                                      record 25 of 25 against R19); ``6_final.def``
                                                                      md5 743545ee, byte-equal to release 1.3;
                                                                      own checks 10 passed, 0 failed
``make signoff GRADE=1200 SIGNOFF_JOBS=6``                   67 min   SIGNOFF PASS, 29 checks passed (lock 3 of 3,
``SIGNOFF_FLAGS=--release``                                           record 25 of 25 against R21); ``6_final.def``
                                                                      md5 ebfd048b, byte-equal to R21's;
                                                                      own checks 9 passed, 2 failed
                                                                      (views, hold buffers), see below
===========================================================  =======  ==================================================

frozen, antenna, rebuilt, levels and faults are not applicable to the block.
The sign-off figures equal R19's and R21's: setup +60.9 and +40.8 ps at SS,
hold +15.6 and +15.1 ps at FF, lookup rate 74% in both. Excerpt:
``r22_release_excerpt.txt``.

The 1.2 GHz grade's own check of the hand-off views failed in R22 (and in
the working build): its hand-off SDCs had been written from the 1.06 GHz
grade's mode SDCs, so every cfg_clk port read 220 ps (two periods' difference)
away from the grade's own SDC. The step now reads the mode SDC of the level
being built (commit d211783), and the 1.06 GHz grade's hand-off SDCs written by
it equal R19's registers and arrivals (``doc/integration.rst``). The grade's
hold-buffer check fails against the project's goal of 6,489 (6,499 buffers),
as listed in the README.

R23: the 1.2 GHz grade from commit d211783
------------------------------------------

A clean clone of commit d211783, after the fix above:

=================================================  =======  =====================================================
Command                                            Time     Verdict
=================================================  =======  =====================================================
``make signoff GRADE=1200 SIGNOFF_JOBS=4``         79 min   SIGNOFF PASS, 29 checks passed (lock 3 of 3, record
``SIGNOFF_FLAGS=--release``                                 25 of 25); ``6_final.def`` md5 ebfd048b; own checks
                                                            9 passed, 2 failed (hold buffers, drop-in)
``make gds`` (the 1.06 GHz grade)                  4 min    ``6_final.def`` md5 743545ee, byte-equal to
                                                            release 1.3
``make views``, then ``make GRADE=1200``           6 min    the drop-in check passes: outline and 492 pins
``check-dropin``                                            agree
=================================================  =======  =====================================================

The sign-off figures equal R21's (setup +40.8 ps, hold +15.1 ps). The grade's
hand-off views now pass ``make check-views`` (0.00 ps against the mode SDCs in
both modes and corners, timing models within 0.55 ps). Within ``make
signoff`` the drop-in check ran before the 1.06 GHz grade's views existed in
the clone, and failed as unreadable, as it must; it passed once they were
built. The hold-buffer check fails as in R22 (6,499 against 6,489), a listed
miss. The runs shared the machine with two DRC draws.

``.ci/run`` on a clean clone of commit d211783 with an empty HOME passed 12 of 12
steps in about 14 minutes on the loaded machine: for the 1.06 GHz grade the
model, the bench with coverage and mutants, the checks' self-tests (the new
reset-bound and drop-in fault cases among them), placement, the placed
netlist's equivalence proof, the early sign-off and the floorplan checks; for
the 1.2 GHz grade the bench at 833 ps, placement, equivalence, the early
sign-off and the floorplan checks.

DRC
---

On a copy of the grade's layout folder, ``signoff run
signoff/bluegill_csm_1200.toml -D layout=COPY --only drc --seed N -j 3 --out
OWN_FOLDER`` drew further windows beside the release runs (``r23_drc_windows.txt``):

==============  =======  ===========  =====================  ==============
Draw            Windows  New windows  Markers beyond stock   Checked so far
==============  =======  ===========  =====================  ==============
R21's own       143      143          0                      143 of 713
seed 1          143      62           0                      205
seed 2          143      36           0                      241
==============  =======  ===========  =====================  ==============

Of the 571 windows that hold signal wires, 346 were never drawn on the grade.
A third seed was stopped to leave the cores to R23.
