R14 and R15: spare cells and the metal-only change of release 1.2
==================================================================

Release 1.2 was built in two steps. The base layout is release 1.1's RTL with
540 spare cells placed after global placement (R14). The change of design
review finding G1, ce & ~core_reset as each SRAM clock gate's enable, was then
applied to the base's routed database in metal alone (R15). Both were signed
off by ``make`` in fresh clones of commit e4ec935 with empty build folders:
``make signoff-base SIGNOFF_FLAGS=--record`` for R14 and ``make signoff
SIGNOFF_FLAGS=--record`` for R15, side by side at five and six jobs.

Base layout
-----------

``flow/bluegill_csm/spares.tcl`` places 60 islands of nine cells (INVx2,
BUFx4f, NAND2x1, NOR2x1, AND2x2, OR2x2, AO22x1, SDFHx1 and the TIELOx1 that ties
their inputs) on a 10 by 6 grid, moving grid points off the SRAMs and their
halos. The rest of the flow is release 1.1's. The spares moved the placement
enough to cost 6.6 ps of setup slack against R12 (+42.1 against +48.7 ps), and
the base closed at the first attempt.

Change
------

``flow/bluegill_csm/eco_sram_reset.tcl`` reads the base's ``6_final.odb``,
walks the core reset distribution from the test bypass counting inversions
(finding G8: the nearest reset net to banks 4 to 7 is active high), takes the
nearest unused spare AND2 to each SRAM clock gate, connects ce and the nearest
active-low reset net to it and its output to the gate's enable, removes the
wires of the 35 nets whose pins changed, and routes them again by an
incremental global route and a detailed route with the fill in place. The SRAM
pin ends are pulled back as in the base flow. It took 32 s, and the router
reported 0 violations.

========================  ==============  ========  =====================  ==================
SRAM clock gate           Spare           Distance  Reset net (distance)   Enable slack SS/FF
========================  ==============  ========  =====================  ==================
u_lookup.u_bank[0]        spare_i33_and2  15.7 um   net6733 (5.2 um)       370.8 / 141.9 ps
u_lookup.u_bank[1]        spare_i35_and2  12.7 um   net8047 (1.9 um)       398.8 / 170.4 ps
u_lookup.u_bank[2]        spare_i37_and2  7.0 um    net8047 (57.4 um)      390.8 / 154.5 ps
u_lookup.u_bank[3]        spare_i38_and2  17.5 um   net8047 (30.7 um)      355.5 / 157.8 ps
u_lookup.u_bank[4]        spare_i23_and2  15.6 um   net6733 (21.5 um)      300.3 / 141.4 ps
u_lookup.u_bank[5]        spare_i25_and2  11.8 um   net8045 (7.0 um)       337.6 / 141.3 ps
u_lookup.u_bank[6]        spare_i27_and2  7.0 um    net8047 (36.3 um)      272.7 / 153.1 ps
u_lookup.u_bank[7]        spare_i28_and2  17.8 um   net8047 (30.7 um)      263.5 / 153.2 ps
u_point_x                 spare_i31_and2  16.3 um   _3367_ (4.2 um)        221.7 / 139.1 ps
u_point_y                 spare_i21_and2  16.3 um   u_registers._0138_     128.9 / 174.6 ps
                                                    (33.6 um)
========================  ==============  ========  =====================  ==================

Distances are Manhattan, between cell centres for the spare and to the nearest
pin of the reset net. The slack is the worst path through the AND2 (either
input) in the change script's own timing on its extracted layout, setup at SS
and hold at FF. Nets touched: the ten ce nets, the five reset nets, the ten
tie nets and the ten new enable nets (``clock_enable`` of each wrapper); the
list is in the change's report, ``eco_sram_reset.spares``.

The first sign-off of the change (run eco_b, commit e15f506, on a copy) failed
only in equiv: against a fresh synthesis of the changed RTL, one rotator
register (``u_rotator.m1_k1_low[1][18]``) was left undecided after 1,320 s,
because a new synthesis differs from the base's netlist everywhere.
``flow/bluegill_csm/eco_netlist.tcl`` now applies the same change to the base's
synthesized netlist, with a new AND2 in front of each gate, and that netlist is
the sign-off's reference. ``make eqcheck-eco`` proves it equal to the changed
RTL (EQUIVALENT, 21 min), the sign-off's equiv proves the changed layout equal
to it (6 of 6 in 90 s), and the sign-off's rtl check compares the changed
layout with the changed RTL directly.

Testbench
---------

The change's patch adds ``tb/csm_sram_clocks.svh``: the SRAM model counts each
macro's clock edges, and the testbench fails on any SRAM clock edge while the
core reset is high (derived from core_rst_n through the documented
synchronizer) with scan_en low, and on any edge after a reset before the first
point or grid beat is taken. The resets test adds six core resets in
mid-search, each followed in the first cycle after the reset by a new grid
load and scan. On release 1.1's RTL the new checks fail (run g1_on_base, the
change's testbench with ``rtl/``)::

    FAIL  bench        14 of 16 items passed, 91 s
        fail run/test=resets: BENCH FAIL, after: [2554.587 ns, core cycle 2709] SRAM
        csm_tb.dut.u_lookup.u_bank[6].u_sram.u_macro: clock edge while the core reset is high (reset 1)
        fail run/test=resets,seed=2: BENCH FAIL, after: [2554.587 ns, core cycle 2709] SRAM
        csm_tb.dut.u_lookup.u_bank[6].u_sram.u_macro: clock edge while the core reset is high (reset 1)

With the change all twelve runs pass in 24.6 s (22.6 s before) and the lookup
rate stays at 74%. The sign-off's mutant draw took no mutant from the new
term, so its seven forms (``ce & rst``, ``ce``, 0, 1, ``~rst``,
``~ce & ~rst``, ``~(ce & ~rst)``) were made by hand on each SRAM in turn: all
70 are caught.

Results
-------

========================================  ==================  ==================  ==================
Figure                                    1.1 (R12)           1.2 base (R14)      1.2 (R15)
========================================  ==================  ==================  ==================
Sign-off                                  PASS, 28            PASS, 28            PASS, 29
Setup slack func SS                       +48.7 ps            +42.1 ps            +42.1 ps
Hold slack FF                             +15.4 ps            +15.3 ps            +15.3 ps
Insertion and skew at SS                  270.9, 45.5 ps      301.9, 78.0 ps      301.9, 78.0 ps
Port skew core_clk                        16.8 ps             15.2 ps             15.2 ps
Cells, reference netlist                  41,962              41,962              41,972
Cells, placed                             54,814              55,000              55,000
Cell area                                 8,113 um2           8,141 um2           8,141 um2
SLVT share                                8.5%                8.5%                8.5%
Static drop                               0.43%               0.44%               0.44%
Mutants caught (all / control)            100% / 90%          100% / 90%          100% / 90%
Full-load cell power at TT                11.63 mW            not run             11.63 mW
Idle, partial against full load           11.8%, 30.3%        not run             13.1%, 31.4%
Block power full, idle, partial (mW)      26.88, 2.66, 7.76   not run             26.89, 2.82, 7.89
Cells added, removed, resized, moved      -                   -                   0, 0, 0, 0
Nets rerouted                             -                   -                   38
Farthest register, SRAM gate to island    -                   34.6, 19.1 um       34.6, 19.1 um
========================================  ==================  ==================  ==================

R14 and R15 each read the layout that ``make`` built in its own clone; the
base's ``6_final.def`` is byte-equal in both (md5 c84f3239), and so is the
changed layout's with the copy judged in the trial runs (md5 24dd1765).
R14 took 89 min and R15 78 min of sign-off, side by side. Both record runs
wrote their rows into ``runs/signoff.csv``. Excerpts are in
``r14_signoff_excerpt.txt``.

R14's own checks were stopped in check-power, and R15's in check-power and
check-views, to leave the machine to the release run R16, so the base's power
was not measured. Release 1.2's power figures come from ``make check-power``
on the same changed layout (md5 24dd1765, run beside the trial sign-off), and
its views were checked in R16. The own checks that ran passed in both clones
except check-scan-shift, whose simulator
(Icarus) did not compile the SRAM model's new edge counter. The model was
changed to count through package functions (commit 1b4c847), and the check
then passed on R15's layout: 8 chains shift, 8,149 cells. Insertion and skew
to every flop and SRAM pin were 301.9 and 78.0 ps at SS, inside the 350 and
80 ps limits by little: the point SRAMs are aimed 55 ps ahead of the latest
register, as in 1.1, and that register came 31 ps later in the base's tree.

DRC
---

The sign-off's draw and two more seeds ran on the changed layout
(``signoff run signoff/bluegill_csm.toml --only drc --seed N --out
build/signoff/eco_drc_sN``, N = 1 and 2, 62 min each side by side, on a copy):
235 of the die's 713 windows were checked, with no marker beyond the stock
rules. ``scripts/drc_windows.py --def 6_final.def --nets ...`` finds the
changed nets' wires in 89 windows, of which 57 were checked; the 32 others
hold parts of the long reset and ce nets and of the enable nets of banks 3, 4,
7 and u_point_y.

Not run or not met
------------------

* The three mutants that survive in some draws (``csm_search.sv:340`` and
  ``:447``, ``csm_rotator.sv:217``) got neither a bench check nor a proof. A
  miter of ``csm_search`` and ``csm_result_port`` for ``:447`` was still
  undecided at its 1,800 s limit, which is not a proof. ``:340`` needs most of
  the block for a proof, and ``:217`` should be provable inside the rotator but
  was not tried. The arguments of run record R07 stand.
* Islands whose grid points fall on the two sides of one SRAM move into the
  same channel: four pairs lie within 1 um and eight about 8 um apart, so the
  60 islands stand on about 52 sites.
* Idle cell power rose from 1.37 to 1.53 mW (11.8% to 13.1% of full load),
  mostly in the clock tree, with the re-placed base. It meets the 15% bar; the
  cause was not traced.
