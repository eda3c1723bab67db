R07: closure to SIGNOFF PASS
============================

R07: commit 8dcc71b, built in a clean worktree of that commit with ``make gds``
(2 min 20 s), then ``signoff run signoff/bluegill_csm.toml -j 8 --record`` in
24 min 38 s. Verdict: **SIGNOFF PASS**, 27 checks passed. lock was not
applicable in the worktree, which has no locked limits beside it; ``signoff lock``
passes in the project's own checkout (LOCK PASS, with the die area and aspect
goals). frozen, antenna, rebuilt, levels and faults are not applicable to this
block, and record wrote ``runs/signoff.csv``. Excerpt in
``r07_signoff_excerpt.txt``. The project's own checks ran on a rebuild of the
same commit in the project's checkout, whose ``6_final.def`` is byte-equal to the
worktree's (md5 390ceee0...).

=================================  ===================  ===================
Figure                             R05 (ed2fe19)        R07 (8dcc71b)
=================================  ===================  ===================
Verdict                            FAIL: drc,           PASS
                                   electrical
Setup slack func SS                +37.1 ps             +45.5 ps
Hold slack func FF                 +8.5 ps              +12.5 ps
Output setup, shift SS             +2,041 ps            +2,016 ps
Electrical misses                  1 pin (322 ps)       0 (worst 287.5 ps)
Port skew, core_clk func SS        not recorded         18.6 ps (47.2 ps)
Static drop VDD / VSS              0.64%                0.79% / 0.75%
DRC markers beyond stock rules     320 (M4.S.2)         0 in 6 draws
Mutants caught (all / control)     96.7% / 85%          100% / 90%
Coverage (lines / branches)        100% / 99.7%         100% / 99.7%
Cell area (sign-off)               8,282 um2            8,502 um2
Standard cells after synthesis     42,033               42,033
Hold buffers in the routed ECO     not recorded         2,981
=================================  ===================  ===================

DRC at the SRAM pins
--------------------

Before any change, a drc run on the layout of commit c38c2d8 with the SRAM
abstract drawn into the GDS (as the flow then merged it) gave 368 M4.S.2
markers. Each marker is a pair of vertical edges 24 nm apart, one at the end
of an SRAM supply stripe and one at the inner edge of the signal pin in line
with it. A sample:

======================  ============  ===========================  ===========================
Marker rows, y (um)     SRAM          Pin, x (um)                  Stripe, x (um)
======================  ============  ===========================  ===========================
173.136 to 173.160      u_point_x, S  wd_in[44], 35.386 to 35.410  VSS, 2.208 to 35.362
159.312 to 159.336      u_point_x, S  wd_in[140], 35.386 to        VSS, 2.208 to 35.362
                                      35.410
21.792 to 21.816        u_point_y,    rd_out[136], 35.386 to       VDD, 2.208 to 35.362
                        FN            35.410
85.872 to 85.896        u_bank[5], N  clk, 161.568 to 161.592      VSS, 161.616 to 194.770
146.640 to 146.664      u_bank[2], S  wd_in[228], 228.044 to       VDD, 194.866 to 228.020
                                      228.068
======================  ============  ===========================  ===========================

The pin and the stripe are both the SRAM's: its abstract puts 130 of its
signal pins (x 0 to 0.024 in the LEF) in line with a supply stripe that
starts at x 0.048. The router's M4 wire on wd_in[44] was ``( 35398 173148 )
( 39645 * )``, its centre line ending at the pin's centre with the default
12 nm extension, so it covered the pin exactly and its end was 24 nm from the
stripe too. Both fixes went into commit ee9cac6:

* The GDS no longer carries the abstract as drawn metal. Each SRAM is an empty
  cell of its own name with its outline, for chip assembly to replace with the
  memory's layout, and the sign-off takes it as a black box drawn from its
  LEF pins (its note: "black boxes with no layout, taken as their LEF pins").
  On the same layout this alone removed every M4.S.2 marker.
* The top's wire no longer comes within 40 nm of SRAM metal. After the ECO
  route, each wire end in one of those 1,300 pins (130 on each of ten SRAMs)
  is pulled back along its own track, so that the wire overlaps the pin by
  8 nm and its centre line ends 4 nm inside the pin with a 4 nm extension:
  ``( 35406 173148 4 ) ( 39429 * )``. The router's own check of the final
  database reads 0 violations; routed with the end outside the pin it read
  the net as open, so the centre line stays inside.

DRC coverage
------------

The deck samples 143 of the die's 713 windows of 10 um, drawn with a weight
on the signal wires in each window. Further draws on the R07 layout, each
``signoff run ... -D layout=COPY --only drc --seed N --out build/drc/seedN``:

====  ==========  =======  ===========  ===========  ============================
Seed  Windows     New      Seen so far  Result       Run time
====  ==========  =======  ===========  ===========  ============================
0     143         143      143          pass, 0      R07 itself
1     143         65       208          pass, 0      1,212 s at -j 4
2     143         34       242          pass, 0      1,094 s at -j 4
3     143         25       267          pass, 0      1,080 s at -j 4
4     143         27       294          pass, 0      988 s at -j 4
5     143         25       319          pass, 0      1,050 s at -j 4
6     143         17       336          pass, 0      1,444 s at -j 3
7     143         14       350          pass, 0      1,362 s at -j 3
8     143         17       367          pass, 0      1,420 s at -j 3
9     143         12       379          pass, 0      1,402 s at -j 3
====  ==========  =======  ===========  ===========  ============================

``scripts/drc_windows.py`` maps each run's window files to the die's grid and
gives these counts. Seeds 1 to 5 ran in two queues beside other runs and seeds 6 to
9 four at a time, about 1 hour 45 minutes of wall time in all. 334 windows were never drawn: the draw seldom picks
windows with few signal wires, which are mostly over the SRAMs' interiors and
at the die's left and right edges. No marker beyond the stock rules was found
in any draw. The stock rules' markers (88,416 in R07) are not judged. Among
them GATE.S.1 appeared (198), which the R05 layout did not have; it comes from
the standard cells' own layout.

Margins
-------

No uncertainty, derate, port budget or exception was changed. The first
whole run on the layout with the pin fix (commit ee9cac6) read setup +35.4 ps
and hold +7.9 ps, both below R05. The worst setup paths run from
``u_rotator.m1_k1_low`` to ``u_rotator.m2_k1`` (the rotator's second multiply
stage), and the worst hold paths are the point_data inputs into the skid
buffer and scan paths. Repair now keeps 10 ps of setup and 15 ps of hold
margin (commit 8dcc71b), which gave +45.5 ps and +12.5 ps at the sign-off for
218 more hold buffers.

Mutants
-------

The draw of this run left two survivors in the control set, 18 of 20 caught
against a bar of 14. Neither can change an output:

* ``csm_search.sv:340`` (bit 1 of ISSUE_NONE inverted, so issue_mode becomes
  ISSUE_COARSE after the fourth child). The two modes differ only in
  cand_valid, which becomes ``angles_done > issue_sequence``. Children are
  issued only after every coarse score has arrived, when issue_sequence
  equals work_angles, and the rotator's angles_done stops at the same count
  (1 to 15, since COMMIT refuses 0); match start and a core reset clear both.
  So no extra candidate is issued.
* ``csm_rotator.sv:217`` (data_cycle held at 1 for latch_address). From reset,
  either data_cycle is set or latch_address equals data_address, and every
  step keeps this: data_address changes only on a read grant, which sets
  data_cycle for the next step. Loading data_address on every edge therefore
  gives the same value.

``csm_search.sv:447`` (score_valid held at 1), a survivor of an earlier draw,
was not drawn here. It only loads the best_* registers while the search waits
for the prior pose's score, where nothing reads them, and the first valid
score loads the same values in both. These three arguments were checked by
simulation on scratch copies of the RTL (invariant monitors over all 12 bench
runs) and are not a formal proof. Two earlier survivors were killed by new
bench checks (commit 6e7d290): the reset bypass's pin term (a core reset with
test_mode at 1) and the grid loader's discard flag (an overlong load whose
tail is one whole correct load).

Project's own checks
--------------------

``make checks-all`` on the R07 layout, 8 passed: 99.7% of 8,153 flops gated;
SLVT 5.3% of 58,956 standard cells; starting utilization 52.62% (54.91%
final); insertion 288.9 ps and skew 46.2 ps at SS (217.2 / 34.1 at TT,
182.5 / 32.0 at FF); four-state outputs known after reset; eight chains shift
(1,149 to 1,150 flops on core_clk, 101 on cfg_clk); full-load cell power
11.79 mW at TT, idle 13.1% and partial load 31.3% of it (doc/power_table.rst);
views agree with the block within 1.01 ps at SS and 0.56 ps at FF.

The clock-tree and power checks now read their extraction back from a SPEF.
Before that they left out most coupling capacitance, and gave 186.9 ps of
insertion and 8.98 mW of full-load power on R06. Those two figures were wrong
and are superseded here.

Power. The project's full-load figure (8.98 mW on R06) and the sign-off's cell
power on its workload (11.9 mW at TT) differed through the parasitics alone.
Both use the workload run at TT with both clocks at their periods, and the
whole run against the workload window moved the project's figure by under
0.2 mW. The extraction in memory gave 2.97 mW of switching power where the
same extraction read back from a SPEF gives 5.48 mW, and with the sign-off's
own SPEF every cell type's switching power equals the sign-off's. The
0.3 mW of internal power still between the two (11.61 against 11.92 mW over
the whole run) comes from the two simulators' activity and was not examined
further. The ratios use the project's figures, all three measured the same
way in their windows: 11.79 mW full load, 1.55 mW idle and 3.69 mW partial.

Not run or open
---------------

* 334 of the 713 DRC windows have not been checked by any draw.
* The SRAMs have a typical view only, so every figure through an SRAM (its
  read path, its hold and its power) is an estimate.
* The shift-mode hand-off SDC agrees with the mode SDC within 4.24 ps at SS,
  against a tolerance of 5 ps, since one reference register serves both
  corners.
