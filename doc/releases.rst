Releases
========

Bluegill-CSM is released as one flat hard macro in ASAP7, built from one RTL
and one top module, ``bluegill_csm``, at three sign-off levels: the 1.06 GHz
grade, the 1.2 GHz grade and the compact derivative. A release is a commit
from which every level that it names rebuilds its layout byte-equal to its
sign-off run. The figures of the current release stand against the
specification's targets in the README.

Levels
------

The two grades share the outline, the pins and the port budgets in ps. The
1.2 GHz grade takes its core, its bank channels and its pins from the 1.06 GHz
grade's settings and DEF rather than from its own netlist. The compact
derivative runs the 1.06 GHz grade's RTL, testbench and clocks in a smaller
die, with pins and hand-off views of its own.

==================  ================================  ====================================  ======================================
Item                1.06 GHz grade                    1.2 GHz grade                         Compact derivative
==================  ================================  ====================================  ======================================
Sign-off level      ``bluegill_csm``                  ``bluegill_csm_1200``                 ``bluegill_csm_compact``
make                ``make ...``                      ``make GRADE=1200 ...``               ``make GRADE=compact ...``
core_clk, cfg_clk   943 ps, 1,886 ps                  833 ps, 1,666 ps                      943 ps, 1,886 ps
Design description  ``design.json``                   ``designs/bluegill_csm_1200.json``    ``designs/bluegill_csm_compact.json``
Make options        none                              ``designs/bluegill_csm_1200.mk``      ``designs/bluegill_csm_compact.mk``
Layout settings     ``config.tcl``                    ``config.tcl``, ``grade_1200.tcl``    ``config.tcl``, ``grade_compact.tcl``
Sign-off            ``signoff/bluegill_csm.toml``     ``signoff/bluegill_csm_1200.toml``    ``signoff/bluegill_csm_compact.toml``
Layout folder       ``build/bluegill_csm/``           ``build/bluegill_csm_1200/``          ``build/bluegill_csm_compact/``
Views folder        ``build/views/``                  ``build/views_1200/``                 ``build/views_compact/``
Checks folder       ``build/checks/``                 ``build/checks_1200/``                ``build/checks_compact/``
Core (um)           305.64 x 217.08                   305.64 x 217.08                       263.304 x 186.84
Die (um)            309.96 x 221.40                   309.96 x 221.40                       267.624 x 191.16
==================  ================================  ====================================  ======================================

The layout settings stand in ``flow/bluegill_csm/``, and a grade's own file is
read over ``config.tcl``. Every die is 1.400:1. The compact derivative's core
of 4,876 sites by 692 rows is fixed in its settings, whatever its synthesis
gives, and its die takes 51,159 um2. The outlines are derived in the plan
(``doc/plan.rst``).

Constraints
~~~~~~~~~~~

``constraints/bluegill_csm.func.sdc`` times the functional mode and
``constraints/bluegill_csm.shift.sdc`` the scan shift mode. Synthesis, the
layout and the sign-off read both unchanged. The SRAMs are derated 40%, early
and late, on every level. The specification budgets the
scan ports in shift only, so in the functional mode they are given a fifth of
the core period (189 ps), which the sign-off configuration states as a port
limit of its own. The 1.2 GHz grade's ``constraints/bluegill_csm_1200.func.sdc``
and ``constraints/bluegill_csm_1200.shift.sdc`` are arranged the same way at
833 and 1,666 ps, with the resets bounded by 833 ps and
every port budget in the same ps as the 1.06 GHz grade's, the scan ports'
189 ps included. The compact derivative's
``constraints/bluegill_csm_compact.func.sdc`` and
``constraints/bluegill_csm_compact.shift.sdc`` are the 1.06 GHz grade's.

Release history
---------------

=======  ========================  ==================================================  =================================================
Release  Commit                    Build                                               Run records
=======  ========================  ==================================================  =================================================
1.7      1c2e3a3 (1.06 GHz         ``make gds``, ``make GRADE=1200 gds``, ``make       ``runs/r35_sram_derate.rst``
         grade of a75136a)         GRADE=compact gds``
1.6      fd480a0 (layouts of       ``make gds``, ``make GRADE=1200 gds``, ``make       ``runs/r27_recovery.rst``,
         6cf6601)                  GRADE=compact gds``                                 ``runs/r31_release16.rst``
1.5      9ca752f                   ``make GRADE=compact gds``, ``make GRADE=1200       ``runs/r25_compact.rst``, ``runs/r26_release.rst``
                                   gds``, ``make gds``
1.4      d211783                   ``make GRADE=1200 gds``, ``make gds``               ``runs/r21_grade_1200.rst``,
                                                                                       ``runs/r22_release.rst``
1.3      3f3007a (layout of        ``make gds``                                        ``runs/r19_release13.rst``,
         a5dfee7)                                                                      ``runs/r20_release.rst``
1.2      33a3c50                   ``make eco-gds eco`` (the base layout, then the     ``runs/r14_spares_and_eco.rst``,
                                   metal-only change)                                  ``runs/r16_release.rst``
1.1      0cc41b6                   ``make gds``                                        ``runs/r13_release.rst``
1.0      d568fd9                   ``make gds``                                        ``runs/r08_release.rst``
=======  ========================  ==================================================  =================================================

Release 1.7 derates the 1.06 GHz grade's SRAMs 40%, as on the other two
levels, and lays that grade out again with its pins taken from release 1.3's
table. The 1.2 GHz grade and the compact derivative keep release 1.6's
layouts, which the flow of release 1.7 rebuilds byte-equal. Release 1.6 relays
all three levels with one tree stage, which recovers the
hold buffers, and moves the compact derivative's grid pins. Its function,
RTL, outlines, the 1.2 GHz grade's pins and every limit, budget and derate are
release 1.5's. Release 1.5 adds the compact derivative and keeps both grades
as release 1.4 built them. Release 1.4 adds the 1.2 GHz grade and keeps the 1.06 GHz grade as
release 1.3. The levels of the current release and their layouts are:

==================  ==================  ==============================  ==========================
Level               Sign-off run        Release run                     6_final.def md5
==================  ==================  ==============================  ==========================
1.06 GHz grade      R35                 R37                             1f64964e
1.2 GHz grade       R32                 R37                             ae2bb5f2
Compact derivative  R33                 R37                             c4833179
==================  ==================  ==============================  ==========================

R35 ran ``make signoff SIGNOFF_FLAGS=--record`` for the 1.06 GHz grade in a
clean clone of commit a75136a and gave SIGNOFF PASS with 28 checks, and R37
repeated all three levels from clean clones of 1c2e3a3 under ``--release``.
Release 1.6's 1.06 GHz grade was 8b01b7cb (R31). R31 to R33 ran ``make
signoff SIGNOFF_FLAGS=--record``, one level each, in clean clones of commit
6cf6601, and each gave SIGNOFF PASS with 28 checks. R34 repeated the three
from clean clones of fd480a0 under ``--release``. R28
to R30 had run the same way on commit eb1fcf7, with scan chains regrouped in
stretches of 256 flops, and were replaced, because that cost the 1.06 GHz
grade its power goal. Release 1.5's layouts were 743545ee, ebfd048b and
3201da62. R25 ran ``signoff run signoff/bluegill_csm_compact.toml --record`` in a clean
clone of commit fa4f45e and gave SIGNOFF PASS with 28 checks. R26 repeated it
from a clean checkout of 9ca752f under ``--release`` (29 checks) and rebuilt
both released grades byte-equal. R21 ran
``signoff run signoff/bluegill_csm_1200.toml --record`` and gave SIGNOFF PASS
with 28 checks. R22 built both grades from a clean checkout of commit 5e12421
with an empty build folder, and both gave SIGNOFF PASS under the release bars
(``--release``, 29 checks each, record included). R23 repeated the 1.2 GHz
grade from commit d211783, after a fix of its hand-off SDCs.

An earlier release is built in a clone of its own: ``git clone`` this
repository, ``git checkout`` the release's commit and run its build command
there with an empty ``build/``. Release 1.3 rebuilt releases 1.0 to 1.2
byte-equal to their records (``runs/r18_release13.rst``). The RTL was frozen
at commit ed2fe19 and has changed since only for the SRAM clock gates of
release 1.1 (bed9a11) and the reset term of release 1.2 (d841eb0).

Layouts
-------

The README shows the 1.06 GHz grade's placement (R35). The 1.2 GHz grade's
(R32) and the compact derivative's (R33) are below. Each picture shows the
placement, with the ten SRAMs in green around the standard-cell area, the spare
islands circled and the scan lockup latch in a square. The pictures are made by
``make picture PICTURE_MARKS=scan_lockup``, with ``GRADE=1200`` or
``GRADE=compact`` for the other levels. Each is 1,200 pixels wide whatever its
die's size, so the three are not to one scale.

.. image:: layout_1200.png
   :width: 400px
   :alt: Placement of the 1.2 GHz grade

.. image:: layout_compact.png
   :width: 400px
   :alt: Placement of the compact derivative

Sources of the figures
----------------------

The README's figures come from R35 (1.06 GHz grade, a clean clone of commit
a75136a), R32 (1.2 GHz grade) and R33 (compact derivative, both clean clones
of commit 6cf6601), each ``make signoff SIGNOFF_FLAGS=--record``, which also
ran the project's own checks on the same layout. The release run R37 rebuilt
the three layouts from 1c2e3a3.

Power is taken at TT with the testbench's own activity at each layout's
period, with the SRAM read-outs detached (``doc/power_table.rst``,
``doc/power_table_1200.rst``, ``doc/power_table_compact.rst``). The block has
one level, so there is no flat timing across a hierarchy.

Some figures need more than the README's table gives:

* Setup in shift is the sign-off's shift slack, which lies at an output port.
* The configuration clock of the 1.06 GHz grade is timed with core_clk.
* The port registers' figure against the mean arrival is the sign-off's, in
  the functional mode at SS. In the shift mode, over 2,177 registers, it reads
  18.8, 20.0 and 19.7 ps against a bound of 500 ps.
* The 1.2 GHz grade's port budgets are the 1.06 GHz grade's in ps, and its
  pins equal them in layer, box and position (``make GRADE=1200
  check-dropin``). The compact derivative keeps the specification's edges with
  pins of its own, among them 102 west pins on M4 and M6 over 37 um and, from
  release 1.6, the 259 grid pins east of bank 2 (``doc/integration.rst``).
* The compact derivative's starting utilization of 71.00% is held by the
  utilization check to 70% within 1.5 points. Its spares stand in 48 islands.
* DRC was drawn on the sign-off's own windows of R35, R32 and R33 (143, 143
  and 108), and on R35's layout also with seeds 1 and 2, 237 windows in all
  (``runs/r35_drc_windows.txt``). No marker lies beyond the stock rules.

Short excerpts of the sign-off reports are committed with the run records:
``runs/r35_signoff_excerpt.txt`` (R35 and R37),
``runs/r31_signoff_excerpt.txt`` (R31 to R33 and R34),
``runs/r25_signoff_excerpt.txt`` (R25), ``runs/r26_release_excerpt.txt``
(R26, with the own checks and the released grades' rebuilt md5s),
``runs/r25_congestion_excerpt.txt`` (R25's global route),
``runs/r21_signoff_excerpt.txt`` (R21), ``runs/r19_signoff_excerpt.txt`` (R19)
and those of earlier releases.

Project goals
-------------

The project holds its layouts to goals of its own beyond the specification,
and its checks fail when one is missed. The hold-buffer and cell-power
goals are release 1.1's figures (R12, commit ca200ee): at most 6,489 hold
buffers, and at most 11.63, 1.37 and 3.52 mW of cell power at full load, idle
and partial load. Release 1.0 came before the goals.

=======  ==================  =====  ==================================  ===============================
Release  Level               Run    Hold buffers (at most 6,489)        Cell power, full, idle, partial
                                                                        (at most 11.63, 1.37, 3.52 mW)
=======  ==================  =====  ==================================  ===============================
1.0      1.06 GHz grade      R07    10,414                              12.113, 1.548, 3.758 mW
1.1      1.06 GHz grade      R12    6,489                               11.630, 1.373, 3.525 mW
1.2      1.06 GHz grade      R15    not counted                         11.634, 1.529, 3.656 mW, idle
                                                                        and partial above
1.3      1.06 GHz grade      R19    6,184, met                          11.591, 1.296, 3.453 mW, met
1.4      1.2 GHz grade       R21    6,499, missed by 10                 13.372, 1.627, 4.087 mW, not a
                                                                        goal of this grade
1.5      Compact derivative  R25    7,316, missed by 827                12.284, 1.416, 3.693 mW, missed
1.6      1.06 GHz grade      R31    3,594, met                          11.431, 1.280, 3.412 mW, met
1.6      1.2 GHz grade       R32    4,021, met                          13.305, 1.656, 4.096 mW, not a
                                                                        goal of this grade
1.6      Compact derivative  R33    3,862, met                          12.239, 1.459, 3.718 mW, missed
1.7      1.06 GHz grade      R35    3,427, met                          11.701, 1.519, 3.657 mW, missed
=======  ==================  =====  ==================================  ===============================

The 1.2 GHz grade is not held to the cell-power goal, because its power rises
with the clock. The compact derivative is held to it, because it runs the
1.06 GHz grade's clocks. The hold buffers split by the class of the pin that
each chain ends at (``make check-hold-buffers``) as follows:

==================  =====  =======  ===========  ===========  =====
Level               Run    Scan-in  SRAM inputs  Input ports  Other
==================  =====  =======  ===========  ===========  =====
1.06 GHz grade      R19    2,466    1,319        923          1,476
1.2 GHz grade       R21    2,423    1,586        1,221        1,269
Compact derivative  R25    2,312    1,712        1,298        1,994
1.06 GHz grade      R31    623      1,330        674          967
1.2 GHz grade       R32    725      1,372        965          959
Compact derivative  R33    806      1,510        831          715
1.06 GHz grade      R35    722      1,219        1,106        380
==================  =====  =======  ===========  ===========  =====

The other goals hold on every level of the current release. The hand-off SDCs
are compared with the mode SDCs by ``make check-views``, and the placed layouts
with release 1.7's by ``make check-release-layout``.

==============================================  ==============  ==============  ==================
Goal                                            1.06 GHz grade  1.2 GHz grade   Compact derivative
                                                (R35)           (R32)           (R33)
==============================================  ==============  ==============  ==================
Hand-off SDCs within 1 ps of the mode SDCs      0.00 ps, met    0.00 ps, met    0.00 ps, met
Longest scan chain within 2% of the mean        1,019, met      1,019, met      1,019, met
Placed layouts equal to the recorded digests    met             met             met
==============================================  ==============  ==============  ==================

The mean chain length is 1,018.6 on every level. The timing models of the
1.2 GHz grade and the compact derivative lie within 0.55 ps and 0.86 ps.

Closed items
------------

* Every sign-off check that applies to the block passes on the three levels of
  release 1.7 (R35, R32 and R33), in both modes and at every corner, and
  again in the release run R37 with ``--release``; earlier releases passed in
  R19, R21, R25 and R31 and in the release runs R22, R26 and R34.
* Every level times its SRAMs with the 40% derate (release 1.7,
  ``runs/r35_sram_derate.rst``). Release 1.6's 1.06 GHz grade failed no path
  at 40%, and R35's worst SRAM read path keeps +271.5 ps of setup at SS and
  +80.5 ps of hold at FF.
* Hold buffers (release 1.6, ``runs/r27_recovery.rst`` and
  ``runs/r31_release16.rst``). The repair margin fell from 15 to 7 ps, derived
  from the largest gap between the flow's and the sign-off's hold slack over
  26,855 endpoints (``make hold-gap``, 6.16 ps). The clock gates of the port
  registers and of the work table are hung at the mean register arrival, and
  every SRAM gate is timed on eight nets and named when it misses. The hold
  buffers fell from 6,184, 6,499 and 7,316 to 3,594, 4,021 and 3,862, within
  the goal of 6,489 on every level, which closes the 1.2 GHz grade's miss of
  release 1.4 and the compact derivative's of release 1.5.
* The compact derivative closed on its first floorplan (trial C1), placed at
  -12.0 ps with one failing endpoint in the rotator and at +46.6 ps at
  sign-off. Its 102 west pins take the band's M4 and M6 slots and M6 slots over
  the point SRAMs (design review C1). Its point channel is sized from the
  rotator, the point input and the search. Every rule of it is chosen by its
  own settings, and both released grades' floorplan and placement DEFs stay
  byte-equal to release 1.4's (``make check-release-layout``, in CI, design
  review C2 and C3, ``runs/r25_compact.rst``). Release 1.6 moved its grid pins
  and recorded its placed layout beside the grades'.
* The lookup rate's gap to the throughput model (R24,
  ``runs/r24_throughput.rst``): on the bench's own jobs the model gives 82.4%,
  so 3.7 of the 12 points are the workload and 8.35 are cycles that the RTL
  loses.
* The 1.2 GHz grade closed at its cause. Synthesis at 833 ps took release
  1.3's netlist from -46.2 ps and 118 failing endpoints at placement (99 in the
  rotator's sums) to -2.7 ps and three, with no RTL change. The SRAM read paths
  keep 137 ps at the 40% derate, so no register at the SRAM outputs was needed
  (design review V2, ``runs/r21_grade_1200.rst``).
* Release 1.3's SRAM paths at the 40% derate, as an analysis
  (``make sram-risk`` on R19's layout): none of 4,004 endpoints fails at SS,
  the worst being +187.3 ps at an SRAM input and +232.4 ps on a read path, so
  the released grade carries no SRAM timing risk at that derate
  (``runs/r21_sram_risk_excerpt.txt``).
* ``.ci/run`` runs all three levels through placement side by side. Its last
  full pass is in ``runs/r26_release.rst``.
* The clock trunk, hand-off SDCs, scan chains and spares of release 1.3
  (``runs/r18_release13.rst``, ``runs/r19_release13.rst``), and the mutant at
  ``csm_rotator.sv:217`` proved unable to change the rotator's outputs
  (``make prove-rotator-217``).

Open items
----------

The README lists each of these items in short.

1.06 GHz grade, cell power
  The 1.06 GHz grade's cells draw 11.701, 1.519 and 3.657 mW at full load,
  idle and partial load (R35) against the goals of 11.63, 1.37 and 3.52 mW,
  which release 1.6 met with 11.431, 1.280 and 3.412 mW (R31), so its own
  power check fails and its ``make signoff`` ends with an error after SIGNOFF
  PASS. The specification's ratios (13.0% and 31.3%) hold. The SRAM derate
  changed the synthesized netlist, and on its placement the tree builder gave
  the ungated trunk 62 buffers against 47 (52 BUFx12f against 39), with an
  extra level of 14 BUFx12f over a cluster of gates near x 55 to 72 um and
  y 145 to 176 um. The trunk draws 930 uW in idle against 753 uW, and the
  combinational cells 0.06 to 0.07 mW more. A trial that resized the 23 tree
  buffers on nets under 25 um to BUFx6f gave 11.697, 1.387 and 3.547 mW and
  was not taken (``runs/r35_sram_derate.rst``).

Compact derivative, cell power
  The compact derivative's cells draw 12.239, 1.459 and 3.718 mW at full
  load, idle and partial load (R33) against the goals of 11.63, 1.37 and
  3.52 mW that it shares with the 1.06 GHz grade, so its own power check fails
  and its ``make signoff`` ends with an error after SIGNOFF PASS. The
  specification's power ratios, gating and block limits hold. Three changes
  were tried for it in release 1.6 (``runs/r27_recovery.rst``): the hold
  buffers fell from 7,316 to 3,862 (0.11 mW saved on a trial), the tree stage
  gives setup slack back as smaller and LVT cells (0.105 mW on a trial), and a
  tree with BUFx8 in place of BUFx12f as the tree buffer saved an estimated
  0.08 mW for 30 ps more insertion and was not taken. Idle power rose from
  release 1.5's 1.416 mW. The balance-buffer pads of the SRAM gates switch on
  every edge and cost about 0.05 mW of idle power on a trial; the longer
  ungated branches to the bank SRAM gates were not measured alone. Against
  the 1.06 GHz grade's release 1.3 layout the clock network draws about
  0.25 mW more (its root stands at the core's centre, and the denser placement
  spread two gated groups, whose subtrees took six more BUFx12f,
  ``runs/r27_tree_trace.txt``) and the combinational cells about 0.26 mW
  more, from causes that were not traced.

Compact derivative, global route
  The global route of R33 ends 2 tracks over the router's adjusted capacity on
  2 gcell edges in the die's north margin at x 205.2 to 205.8 um, the east
  bank channel's north mouth, where wires from the west bank channel pass along
  the north side of bank 2 (``runs/r31_release16.rst``). Release 1.5 ended 14
  tracks over on 12 edges there. Moving the grid pins east of bank 2 and 5 um
  clear of it, and a limit of 100 rounds for the router, were tried. Detailed
  routing ends with 0 violations. The 1.06 GHz grade ends 1 track over (R35)
  and the 1.2 GHz grade 2 tracks over elsewhere (earlier releases 4 to 6 and
  3).

Clock gates beyond their target
  The tree stage names every gate that lands more than 5 ps from its target
  (``reports/4_cts.gates``). On the 1.06 GHz grade (R35) these are bank 6
  (+18.3 ps) and bank 7 (+20.4 ps), and on the 1.2 GHz grade (R32) bank 3
  (-7.4 ps), the work table (+8.4 ps) and the grid loader (+6.5 ps). No tree
  net within reach, with up to two balance buffers, came nearer. The compact
  derivative has none.

DRC coverage
  DRC on the layouts of releases 1.6 and 1.7 was drawn on the sign-off's own
  windows: 143 of the 713 windows of each grade and 108 of the compact
  derivative's 540. On R35's layout seeds 1 and 2 added 94 windows, 237 in all,
  and 355 of its 581 windows with signal wires were never drawn. The seeded draws of earlier releases (352, 241 and 229 windows on
  their layouts) were not repeated.

Hold margin
  The tree stage repairs hold to a margin of 7 ps, the next whole ps above the
  6.16 ps by which the sign-off read hold below the flow on release 1.6's
  layouts (R27). On R35's layout ``make hold-gap`` finds 8.55 ps at
  ``u_lookup.u_bank[7]``'s addr_in[3] and 5.15 ps on bank 6, the two banks
  whose clock gates land 18 to 20 ps late. That endpoint keeps +22.2 ps at
  sign-off, and no endpoint fails there. The margin was not changed, and the
  gap was not measured on the other two levels again
  (``runs/r35_sram_derate.rst``).

Port figures
  The sign-off's port figure at SS in the functional mode is 18.4 ps on the
  compact derivative (limit 47.2 ps), against 11.6 ps on the 1.06 GHz grade
  (R35) and R18's 10.6 ps. It is set by a bank extract register
  (``u_lookup.u_bank[5].u_extract``), whose gate the alignment does not move.

Search mutant at csm_search.sv:447
  The mutant holds score_valid at 1 in the condition of the best-pose load. It
  has no proof. A miter of the search unit alone differs before the prior
  pose's score arrives, which the result port never takes in the functional
  mode, and the miter with the result port (``make prove-search-447``) is
  undecided at 541 s.

Search mutant at csm_search.sv:340 and rotator mutant at csm_rotator.sv:217
  The mutant at line 340 has no proof. The RTL loads the working angle count
  only at a match start, but with the count held
  (``make prove-search-340-held``, undecided) a directed simulation shows the
  mutant raising cand_valid when scores arrive for candidates never issued
  (``tests/mutants/csm_search_340_held_tb.sv``). A proof therefore also needs
  properties of the lookup and the rotator, which were not proved, and the hold
  of the angle count at the ports is read in the RTL, not proved.
  ``csm_rotator.sv:217`` is proved from a start of zeros only.

RTL comparison on random cycles
  The sign-off's RTL comparison rests 256 of 27,248 compare points on random
  cycles (R19).

Lookup rate against the model
  The lookup rate is 74% at the bench against 86% in the throughput model.
  R24 puts 8.35 points on cycles that the RTL loses, nearly all in the lanes'
  request loop (``rtl/csm_lane.sv``). A new entry is not yet asking while its
  request register fills (3.99 points), a lane retires one word a cycle and
  drops a second granted word (3.59), and an entry that lost arbitration
  cannot ask again at once (0.97). The model lets a lane ask and retire in one
  cycle. No RTL change was made.

SRAM views
  The SRAM views are typical only. The 40% derate on every level stands in for
  a slow view.

Analyses and checks
-------------------

Besides the build targets in the README, these commands serve the checks and
analyses that the records name. Each takes ``GRADE=1200`` or
``GRADE=compact`` where it applies to a level.

==============================================================  ====================================================================
Command                                                         Result
==============================================================  ====================================================================
``make synth``                                                  cells and area by unit in ``reports/synth_units.txt``
``make checks-all``                                             gating, Vt mix, utilization, clock tree, four-state, scan shift and
                                                                capture, hold buffers, spares, power and views on the final layout
``make check-power-breakdown``                                  power of the three workloads by cell class, unit, hold-buffer path
                                                                and clock branch
``make check-release-layout``                                   a level's floorplan and placement DEFs against the digests of the
                                                                current release (``checks/release_layouts.txt``), naming any moved
                                                                SRAM or pin
``make GRADE=compact floorplan-pin-fault``                      the floorplan with the west pins held to the band, which must stop
                                                                on the slot count
``tests/throughput/run.sh``                                     the bench's sustained workload with a probe, sorted by what each
                                                                lane does in each cycle, against the throughput model (R24)
``make sram-risk``                                              a final layout's SRAM paths at the SRAM derate
                                                                ``SRAM_RISK_DERATE`` (40 by default), as an analysis
``make prove-search-447``, ``make prove-search-340-held``       proof attempts of two search mutants (both undecided)
``make prove-rotator-217``                                      the rotator mutant of line 217 proved unable to change an output,
                                                                after a control mutant
``scripts/hold_trace/``                                         the hold-buffer trace of R25 (``runs/r25_hold_trace.txt``)
==============================================================  ====================================================================

Continuous integration
~~~~~~~~~~~~~~~~~~~~~~

``.ci/run`` runs the three levels side by side, each chain one step at a time,
with at most 14 threads in all. For the 1.06 GHz grade it runs the model's
tests and the sign-off's lock, design, bench, coverage and mutant checks, the
flow through global placement, the comparison of the placed layout with
release 1.4's digests, the checks' self-tests, the equivalence proof of the
placed netlist, the early sign-off on the placed layout and the floorplan
checks. For the 1.2 GHz grade it runs the bench at 833 ps and the same layout
steps. For the compact derivative it runs the lock and design checks (its RTL
and bench are the 1.06 GHz grade's), placement, the pin-slot fault, the
equivalence proof, the early sign-off and the floorplan checks.
