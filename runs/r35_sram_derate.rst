R35 and R37: the 1.06 GHz grade with its SRAMs derated 40%
===========================================================

The fakeram7_256x256 has a typical view only. The 1.2 GHz grade and the
compact derivative derated it 40%, early and late, and the 1.06 GHz grade only
10%, although it times the same macro at the same SS corner. The grade's
limits now carry ``typical_view_derate_percent = 40``, and both of its mode
SDCs derate the SRAMs 40% (commit cfa8663). Release 1.7 is that grade laid out
and signed off again. The 1.2 GHz grade and the compact derivative keep their
release 1.6 layouts.

Before the change
-----------------

With the new limits and the old SDCs, the sign-off's sdc check fails on
release 1.6's layout (``signoff run --only sdc``):

::

    FAIL  sdc          19 of 21 items passed, 742 s
            fail derate/func: u_lookup.u_bank[0].u_sram.u_macro, ... and 7 more: derated 10%,
            with a typical view only (at least 40% each way)

R31's layout (rebuilt byte-equal, 8b01b7cb) was then timed by the sign-off's
slack check with each SDC, and by ``make sram-risk`` on the SS and FF
parasitics of that run. All 36 slack items pass at 40%, with the same worst
paths as at 10% (setup +50.4 ps, rotator; hold +9.3 ps, scan input of the
rotator), because no SRAM path is near them. No path failed, so nothing
needed repair on the released layout.

The constraints change the synthesized netlist, however (41,916 to 42,432
cells, with 1,784 fewer AO222x2 and 1,584 more AO332x1), so the grade is laid out
again from synthesis, as ``make signoff`` rebuilds it.

SRAM paths
----------

Slack in ps of the worst path launched at an SRAM's read data, over the 1,344
read endpoints, at SS (setup) and at FF (hold), from ``make sram-risk``
(``scripts/sram_paths.tcl``) on each run's own parasitics. The 40% figures of
R35 are the sign-off's own constraints.

===============  =============================  =============================
Derate           R31 (release 1.6 layout)       R35 (release 1.7 layout)
===============  =============================  =============================
10%, setup       +319.5, u_point_y rd_out[95]   +336.9, bank 0 rd_out[61]
40%, setup       +254.1, u_point_y rd_out[95]   +271.5, bank 0 rd_out[61]
10%, hold        +149.6, u_point_y rd_out[252]  +145.9, u_point_x rd_out[236]
40%, hold        +84.2, u_point_y rd_out[252]   +80.5, u_point_x rd_out[236]
===============  =============================  =============================

The worst read path loses 65.4 ps of setup slack and 65.4 ps of hold slack
between 10% and 40%. The SRAM inputs do not change with the derate: their worst
setup slack is +191.8 ps on R31 and +252.8 ps on R35, and their worst hold
slack +15.1 and +15.4 ps. No SRAM endpoint fails in any of the eight analyses.

Pins
----

The first layout with the new netlist (working build, md5 bb0a0297) moved
408 of the 492 pins by up to 1.7 um, because the pin placer follows the
netlist. ``make check-release-layout`` named them. A chip would have had to
route again, and the 1.2 GHz grade would no longer have been a drop-in
replacement. The grade now takes its pins from the table of release 1.3's
layout, as the 1.2 GHz grade does (commit a75136a), and every SRAM and pin is
again as recorded.

R35
---

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=5`` in a clean clone of
a75136a beside the locked limits, with an empty build folder: 6_final.def md5
1f64964e, equal to the working build's. SIGNOFF PASS with 28 checks (frozen,
antenna, rebuilt, levels, faults and record are not applicable). Excerpt:
``r35_signoff_excerpt.txt``.

===================================  ====================  ====================
Figure                               R31 (1.6)             R35 (1.7)
===================================  ====================  ====================
SRAM derate in the SDCs              10%                   40%
Synthesized cells                    41,916                42,432
Setup, func at SS                    +50.4 ps              +55.7 ps
Hold, func at FF                     +9.3 ps               +8.6 ps
Output setup, shift at SS            +1,907 ps             +1,990 ps
Port figure, func at SS              16.7 ps               11.6 ps
Static drop, VDD and VSS             0.55%, 0.46%          0.72%, 0.53%
Cell area                            7,922 um2             7,931 um2
Global-route overflow                4 tracks              1 track
Hold buffers                         3,594                 3,427
Cell power, full, idle, partial      11.431, 1.280,        11.701, 1.519,
                                     3.412 mW              3.657 mW
===================================  ====================  ====================

The cell power misses the project's goals of 11.63, 1.37 and 3.52 mW, which
release 1.6 met. The ratios (13.0% and 31.3%) meet the specification. The
clock network draws 0.18 mW more in idle and 0.16 mW more at full load, and
combinational cells 0.06 and 0.07 mW more. The tree trace
(``scripts/tree_compare.tcl`` and ``tree_compare.py`` on both layouts) shows
the cause in the ungated trunk: 62 buffers against 47, with 52 BUFx12f against
39 and 7 BUFx8 against 1. The tree builder gave the cluster of gates around
x 55 to 72 um, y 145 to 176 um an extra level of 14 BUFx12f, each driving two
to six gates over 3 to 18 um. Its trunk drew 930 uW in idle against 753 uW.

Trial T37 resized every tree buffer whose loads lie within 25 um to BUFx6f
after the tree was built (23 buffers). Idle fell to 1.387 mW and partial load
to 3.547 mW, but full load stayed at 11.697 mW, so every goal was still
missed, and the trial was not taken. The miss is listed in
``signoff/pending`` and the README.

The clock gates of banks 6 and 7 land 18.3 and 20.4 ps after their target at
the tree stage (R31: banks 2, 3 and 6, u_point_x and the work table, +12.5 ps
worst). Insertion stays under the limit.

R37
---

R37 repeated the three levels under ``--release`` from clean clones of commit
1c2e3a3, which adds R35's record rows, the layout digests and
``signoff/pending`` to a75136a, side by side at ``SIGNOFF_JOBS=4``. Each level
gave SIGNOFF PASS with 29 checks (lock 3 of 3, record 25 of 25), and the three
layouts are byte-equal to their recording runs: 1f64964e (R35), ae2bb5f2 (R32)
and c4833179 (R33). The 1.2 GHz grade's clone built the 1.06 GHz grade's
layout and views first, for its drop-in check, and got 1f64964e too. The own checks
of ``make signoff`` passed 11 of 11 on the 1.2 GHz grade (exit 0), the drop-in
comparison against the 1.06 GHz grade's release 1.7 views included (outline
and 492 pins), and 9 of 10 on the 1.06 GHz grade and the compact derivative,
whose power checks fail on the listed goals (exit 2).

Not checked
-----------

DRC was drawn on 237 of the 713 windows: the sign-off's own 143, and 61 and
33 more with seeds 1 and 2 (``signoff run --only drc --seed N`` in R35's clone,
each with its own ``--out``), with no marker beyond the stock rules. 355 of
the 581 windows with signal wires were never drawn (``r35_drc_windows.txt``).
The SRAM figures rest on the typical-only view and are estimates.

``make hold-gap`` in R35's clone, on its layout and sign-off folder,
reproduced the sign-off's hold report path for path (10 of 10, worst 8.60 ps
in both) and compared 9,908 endpoints within 30 ps in the functional mode:

::

        mean     min      p1      p5     p50     p95     p99     max
        0.49   -7.21   -2.62   -0.35    0.44    1.71    3.18    8.55
       8.55   30.79    22.24  SRAM input pin   u_lookup.u_bank[7].u_sram.u_macro/addr_in[3]
       5.15   27.78    22.63  SRAM input pin   u_lookup.u_bank[6].u_sram.u_macro/addr_in[7]
    margin m (ps): flow >= m and sign-off < 0 | gap > m | flow in [m, 15)
      m= 7: 0 |    1 |  211

The largest gap, 8.55 ps, lies above the 7 ps hold margin that R27's 6.16 ps
set, on an address pin of bank 7, whose clock gate lands 20.4 ps late; the
next ones are on bank 6, whose gate is 18.3 ps late. That endpoint keeps
+22.2 ps at sign-off, and no endpoint that the flow holds at or above any
margin fails in the sign-off. The margin was not changed, since that would
lay out the other two levels again; the miss of its derivation is listed.
