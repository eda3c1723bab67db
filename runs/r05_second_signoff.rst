R05: second whole sign-off run, and R06 confirmation
====================================================

R05: commit ed2fe19 (reset bypass gate, port buffers, related clocks, allowed
constant and unread bits), ``make synth layout`` in 4 min 50 s, then
``signoff run signoff/bluegill_csm.toml -j 8 --record`` in 49 minutes. Verdict:
SIGNOFF FAIL, 26 checks passed; drc and electrical failed, and record asked for
its pending row to go (runs/signoff.csv was written by this run). Excerpt in
``r05_signoff_excerpt.txt``.

================================  ============  ============
Figure                            R03           R05
================================  ============  ============
Setup slack func SS               +30.5 ps      +37.1 ps
Hold slack func FF                +9.0 ps       +8.5 ps
Shift setup SS                    -517 ps       +2,041 ps
core_clk latency / skew           258 / 58 ps   227 / 45 ps
Port skew                         30.2 ps       30.3 ps
Static drop                       0.72%         0.64%
Crossings, structure              fail          pass
Electrical misses                 4 pins + 7    1 pin
                                  ports
DRC markers beyond stock          388           320
Mutants caught (all / control)    100% / 90%    96.7% / 85%
================================  ============  ============

The one electrical miss was ``load_slew15690/Y`` at 322.4 ps against 320 ps at SS,
a buffer that placement repair had sized to the limit with no margin. Repair now
keeps 10% of each slew and capacitance limit in hand and the routed ECO always
runs (commit after R05). R06 rebuilt the layout (4 min 24 s) and ran
``--only electrical,slack,clocks,placement``: all four passed, setup +28.8 ps at
SS and hold +10.0 ps at FF in the flow's own report.

The project's checks on the R06 layout (``make checks-all``, 7 passed): 99.7%
of 8,153 flops gated; SLVT 6.9% of 56,671 cells; starting utilization 52.62%;
insertion 186.9 ps and skew 48.2 ps at SS (138.4 / 35.7 at TT, 111.3 / 28.8 at
FF); four-state outputs known after reset; eight chains shift (1,149 to 1,150
flops on core_clk, 101 on cfg_clk); cell power full load 8.98 mW, idle 1.19 mW
(13.2%), partial load 2.81 mW (31.3%), estimates with the SRAMs' typical view.

Open: the M4.S.2 markers at every SRAM pin edge (pending row). They lie between
an SRAM supply stripe and the signal pin in line with it, 24 nm apart in the
SRAM's abstract, and the router's wire covers the signal pin exactly. Whether
the deck should discount them as the abstract's own was not settled. The whole
run was not repeated on the R06 layout, so drc, lvs and the rest stand on R05.
