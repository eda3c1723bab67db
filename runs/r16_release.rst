R16 and R17: release 1.2
========================

R16
---

Commit 53ae5b2, in a fresh clone beside the locked limits, with an empty build
folder. ``make eco-gds eco`` built the base and the changed layout in 5 min:
the base's ``6_final.def`` is byte-equal to R14's (md5 c84f3239) and the
changed layout's to R15's (md5 24dd1765); the GDS equals R15's but for the
structures' date fields. ``make signoff SIGNOFF_JOBS=6`` and ``signoff run
signoff/bluegill_csm.toml --release -j 6 --out build/signoff/release`` then
ran side by side. After 19 minutes the release run's mutant check failed::

    ERROR mutants      0 of 1 items passed, 1137 s
        error run: Yosys cannot read the RTL: build/signoff/release/mutants/boxes.v:2: ERROR: syntax
        error, unexpected TOK_IMPORT, expecting '#' or '(' or ';'

The sign-off writes a box of each macro from its model's module header, and
commit 1b4c847 had put a package import into the SRAM model's header (to let
Icarus compile the new edge counter). Both runs were stopped. Commit 33a3c50
restores the plain header and updates the counter through a package
function's result, which Icarus, the simulator, Verilator and the sign-off's
bench (``--only design,bench``: 16 of 16) accept; check-scan-shift passes with
it on the changed layout (8 chains, 8,149 cells).

R17
---

Commit 33a3c50, in a fresh clone beside the locked limits, with an empty build
folder. ``make eco-gds eco`` rebuilt both layouts in 4 min 11 s, byte-equal to
R14's and R15's (md5 c84f3239 and 24dd1765). The first release run then found
no ``build/eco/design.json``, which ``make eco-source`` writes and ``make eco``
did not ask for (fixed in the Makefile after this commit); after ``make
eco-source`` in the same clone, ``signoff run signoff/bluegill_csm.toml
--release -j 13 --out build/signoff/release`` ran alone on the machine.

It gave SIGNOFF PASS with 30 checks (antenna, rebuilt, levels and faults not
applicable), lock and record among them: every figure agreed with the rows
that R15 recorded in ``runs/signoff.csv`` (setup +42.1 ps SS, hold +15.3 ps
FF). It took 34 min. Excerpt in ``r16_release_excerpt.txt``.

``make signoff`` was not repeated on 33a3c50. It gave SIGNOFF PASS as R15 on
commit e4ec935 from a fresh clone with an empty build folder; the changes
since are the SRAM model's counter, the views target, the picture, records
and documents, and the layouts are byte-equal.

Hand-off views
--------------

``make views VIEWS_LAYOUT=build/bluegill_csm_eco`` wrote GDS, LEF, SS and FF
Liberty (each in a session of its own corner), netlist, SPEF and the SDC of
each mode from the changed layout (md5 24dd1765), and ``make check-views``
read them back: PASS (pins, timing and SDC agree; the hand-off SDCs within
0.36 ps of the mode SDCs). Views are build products and are not committed.

Releases 1.1 and 1.0
--------------------

Commits 0cc41b6 (release 1.1) and d568fd9 (release 1.0) were checked out again
into worktrees with empty build folders during this work, and ``make gds``
rebuilt each layout: ``6_final.def`` is byte-equal to R12's (md5 55981cda) and
to R07's (md5 390ceee0).
