R10 to R12: power recovery for release 1.1
==========================================

Release 1.0 drew 29.8 mW in its ten SRAMs whether the block was busy or idle,
because the SRAM's view charges 1.345 pJ to its clock pin on every edge and
every SRAM clock pin hung on the free-running core clock (run record R09).
The cell side had two causes that R09 showed to be avoidable: 10,414 hold
buffers, of which the scan-in connections (5,455) and the point SRAMs' write
data pins (2,896) switch with the functional data, and a BUFx16f root buffer
after every register clock gate. Each SRAM now sits behind a clock gate of its
own (commit bed9a11, design review G1 to G6), and three flow changes followed
from the trial layouts below. The figures of this record come from the routed
layout of commit ca200ee unless a run is named.

Trial layouts
-------------

Each trial is the whole flow from the synthesized netlist (about 1 minute at
four threads), judged on the flow's own report after the ECO (SS setup, FF
hold, insertion and skew over every flop and SRAM clock pin at SS, late
arrivals) and on the count of hold buffers.

=====================================================  =========  ========  =======  ==========  ============
Layout                                                 Insertion  Skew      Setup    Hold        Hold buffers
=====================================================  =========  ========  =======  ==========  ============
1.0 (R07)                                              291.8 ps   50.7 ps   +39.0    +15.2       10,414
gate in place of the SRAM buffer, nominal delay 30 ps  292.5 ps   59.3 ps   +12.9    +15.1       10,123
chains regrouped, every SRAM aimed 55 ps early         265.1 ps   79.0 ps   +34.2    +15.3       4,921
only the point SRAMs early (commit 01cf01e)            256.9 ps   63.3 ps   +13.5    +15.6       5,215
input ports held constant buffered (4c47fd8)           255.9 ps   63.7 ps   +20.7    +15.8       5,178
root buffers after gates on BUFx6f (ca200ee)           269.9 ps   54.6 ps   +30.1    +15.9       6,489
=====================================================  =========  ========  =======  ==========  ============

The gate's real delay into the SRAM pin was about twice the nominal figure, so
the flow now takes it from the timer before it picks the tree net for the
gate. Aiming every SRAM early cut the SRAM-pin hold buffers from 3,342 to about
330 but brought skew to 79 ps: bank 7's pin has no early tree net within reach,
and the early banks met the late extract registers. The bank SRAMs' inputs come
from registers beside them and needed few hold buffers in 1.0, so only the
point SRAMs aim early. Regrouping each chain by clock net took the scan-in hold
buffers from 5,455 to about 2,400. Two trials with a smaller root buffer at the
port as well (BUFx8 and BUFx6f) saved 0.12 and 0.16 mW at full load but raised
idle cell power by 0.02 and 0.09 mW, since the ungated trunk then needed more
stages; only the buffers after the gates were changed.

Sign-off runs
-------------

R10 (commit 01cf01e, 24 min 48 s at -j 8) failed one item::

    FAIL  electrical   12 of 13 items passed, 358 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: test_mode

buffer_ports leaves out ports that the constraints hold constant, and in 1.0
test_mode had its buffer only by chance of repair. The placement script now
buffers those ports itself (commit 4c47fd8). R11 on that commit passed every
check, with setup +38.3 ps and hold +15.6 ps. R12 on commit ca200ee, with
``--record`` (25 min 23 s at -j 8), passed every check:

.. code-block:: text

    PASS  slack        36 of 36 items passed, 312 s
    PASS  clocks       16 of 16 items passed, 735 s
    PASS  drc          3 of 3 items passed, 1510 s
    PASS  mutants      2 of 2 items passed, 1514 s
    slack       setup/func/SS: 0.048732 ns (at least 0), u_rotator.m1_k2_low[1][8]$_DFF_P_/QN to u_rotator.m2_k2[1][33]$_DFF_P_/D
    slack       hold/func/FF: 0.015441 ns (at least 0), u_point_input.u_skid.main_data[17]$_DFF_P_/QN to u_point_input.u_skid.main_data[18]$_DFF_P_/SI
    ir          drop/VDD: 0.43186 % (at most 3), 3.02 mV at clkbuf_0_u_lookup_u_bank_2__u_extract__0001_ (230.472, 201.69)
    SIGNOFF PASS bluegill_csm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The longer excerpt is in ``r12_signoff_excerpt.txt``, and ``doc/layout.png``
shows the placement of the R12 layout. The same two mutants of
the control set survive as in R07 (``csm_search.sv:340`` and
``csm_rotator.sv:217``, argued in ``r07_closure.rst``). The sign-off set 13
mutants aside by its rule, without proof, among them those that only change
scan mode; no survivor lies in the new gate logic.

Before and after
----------------

Power figures at TT from ``make check-power`` (``doc/power_table.rst``), with
the SRAM read-outs detached as R09 found necessary, so 1.0 is given as measured
the same way. SRAM figures rest on the typical-only view and are estimates.

===========================================  ==================  ==================
Figure                                       1.0 (R07, 8dcc71b)  1.1 (R12, ca200ee)
===========================================  ==================  ==================
Setup slack, func, SS                        +45.5 ps            +48.7 ps
Hold slack, func, FF                         +12.5 ps            +15.4 ps
Insertion and skew, SS (own check)           288.9 ps, 46.2 ps   270.9 ps, 45.5 ps
Port register skew, core_clk, SS             18.6 ps             16.8 ps
Static IR drop, VDD and VSS                  0.79%, 0.75%        0.43%, 0.42%
Hold buffers                                 10,414              6,489
Cell area (sign-off)                         8,502 um2           8,113 um2
Standard cells after synthesis               42,033              41,962
SLVT share                                   5.3%                8.5%
Flops behind clock gates                     99.7%               99.7%
Cells, full load                             12.113 mW           11.630 mW
Cells, idle                                  1.548 mW (12.8%)    1.373 mW (11.8%)
Cells, partial load                          3.758 mW (31.0%)    3.525 mW (30.3%)
SRAMs, full load                             30.611 mW           15.249 mW
SRAMs, idle                                  29.815 mW           1.289 mW
SRAMs, partial load                          30.043 mW           4.232 mW
Block, full load (at most 37.5 mW)           42.724 mW           26.879 mW
Block, idle (at most 3.5 mW)                 31.363 mW           2.662 mW
Block, partial load (at most 12 mW)          33.801 mW           7.757 mW
Lookup rate                                  74%                 74%
Mutants caught, all and control              100%, 90%           100%, 90%
===========================================  ==================  ==================

Release 1.0's own table published 11.79 mW of full-load cell power; the bar of
11.79 mW is kept, and 1.1 meets it by 0.16 mW.

Where the cell power went
------------------------

``make check-power-breakdown`` on the R12 layout, against run R09 on R07,
in mW at TT, full load and idle:

===========================  ==========  ==========  ==========  ==========
Class                        1.0 full    1.1 full    1.0 idle    1.1 idle
===========================  ==========  ==========  ==========  ==========
Clock tree, ungated          1.085       0.882       1.085       0.882
Clock tree, below gates      1.253       1.269       0.021       0.022
SRAM clock buffers           0.183       (gates)     0.183       (gates)
Clock gates                  0.293       0.330       0.084       0.090
Flops                        3.785       3.803       0.088       0.090
Hold buffers                 0.504       0.287       0.095       0.096
Other logic                  5.194       5.060       0.175       0.193
===========================  ==========  ==========  ==========  ==========

The 1.0 clock-tree rows include the four cfg_clk balance buffers, which the
1.1 tree does not need. The hold buffers on scan-in connections fell from
5,245 to 2,378 (0.213 to 0.096 mW at full load) and those on SRAM input pins
from 3,342 to 1,597 (0.192 to 0.107 mW). The input-port class grew from 813 to
982 buffers: its buffers switch with the grid stream, which the testbench
toggles in idle, and they are the largest hold class in idle (0.084 mW). Below
the gates the tree draws about what it drew in 1.0. The breakdown of the
layout before the root-buffer change was not run, so the split of the last
change's 0.14 mW (11.770 to 11.630 mW, ``make check-power`` on both) between
the classes is not known.

Not run or open
---------------

* The testbench is locked for this release and has no check that counts SRAM
  clock edges during a core reset (design review G1). ``+test=resets`` passes
  with outputs equal to 1.0's.
* The ungated clock tree still switches in idle, about 1 mW (R09 and above),
  over gates that are all closed. Closing it needs a second gate level, which
  design review R7 excluded for the 350 ps insertion limit.
* The mutants that the sign-off set aside by rule were not proved equivalent.
* DRC covers the windows listed in the DRC section of the release record; the
  rest were never drawn.
