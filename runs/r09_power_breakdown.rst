R09: power breakdown of release 1.0
===================================

R09 breaks the power of the released layout down before any design change. The
layout is R07 (commit 8dcc71b, ``6_final.def`` md5 390ceee0..., ``6_final.v``
md5 ecf5735e...), the layout of release 1.0. The breakdown uses the same
simulation windows, SPEF read-back and TT corner as ``make check-power``.
During this run ``build/bluegill_csm`` was rebuilt from later commits, so the
check read a copy of R07's two files, with both md5 sums checked:

.. code-block:: sh

   make check-power-breakdown CHECKS_POWER_NETLIST=build/checks/power_breakdown/r07/6_final.v \
       CHECKS_POWER_DEF=build/checks/power_breakdown/r07/6_final.def CHECKS_POWER_RUN="R07, commit 8dcc71b"

The run took 9 min 8 s at the default three jobs, one thread each. The bench
used seed 1 with these windows: workload 11,035 to 76,557 ns, idle 11,115 to
22,431 ns, and partial 5,018 to 76,131 ns. The check scripts were those of this
record on top of commit 01cf01e. Every figure is at TT (0.7 V, 25 C). The SRAM
figures come from the macro's typical-only view and are estimates. Its view
charges 1.345 pJ on every clock edge whether or not ``ce_in`` is set. It charges
0.013 pJ for each toggle of an input pin and nothing for a read or a write, so
the access row below is small and a real memory's read energy is not in it.

Method
------

The breakdown first runs the check's own report, then a second report with the
SRAM read-outs detached, and then writes the power of every instance and the
activity of every pin. The classes must add up to the second report's total
internal, switching and leakage power within 0.05%. report_power adds its
instances up in single precision, and its total leakage came out 0.26 uW below
the sum of its own groups. Every connected pin must take its activity from the
trace. The 404 clock pins whose activity the power engine takes from the clock
definition (the ungated tree, its flops and clock gates, and the SRAM clock
pins) must match the transitions that the trace shows for the same pins.
``ce_in`` and ``we_in`` are sampled from the same trace at each rising edge of
the SRAM's own clock pin. Hold buffers are the instances named ``hold*``. Each
one is followed through buffers and inverters to the first pins that are not
buffer inputs, and traced back the same way to its driver. A buffer that
reaches both a functional pin and a scan input is counted with the functional
pin.

Activity behind the SRAM read-outs
----------------------------------

The power engine carries activity across a flop but not across the macro's
clock-to-output arcs. In a probe session without the detach (idle window),
20,652 pins reported no activity, although read_vcd counted them as annotated
and report_activity_annotation showed none missing. These were the 2,560
read-out pins and the 18,092 pins fed only through them. The check therefore
counts no power for the read-out nets or for the inputs of the extract muxes
and lane logic behind them. With the read-outs detached, their loads take the
trace's activity:

========  ===================  ======================  ==========================
Window    Cells, check (mW)    Cells, detached (mW)    Read-out nets, SRAM (mW)
========  ===================  ======================  ==========================
workload  11.7938              12.1098                 0.7360
idle      1.5475               1.5482                  0.0000
partial   3.6934               3.7566                  0.2151
========  ===================  ======================  ==========================

Against the detached full load, idle is 12.8% and partial load 31.0%, where the
power table gives 13.1% and 31.3%. ``make check-power`` is unchanged and still
reports the lower figures. The read-out nets' switching is computed as
0.5 C V^2 times the trace's toggle rate, with C from the SPEF, and is charged to
the SRAMs, outside report_power.

By cell class
-------------

Figures in mW, from the detached report. The 138,276 fill, tap and decap cells
carry no power in their views, and every buffer on a clock net is one of the
three tree kinds.

workload:

================================  ======  ========  =========  =======  ======
Class                             Cells   Internal  Switching  Leakage  Total
================================  ======  ========  =========  =======  ======
SRAM clock pins                   10      28.526    0          0        28.526
SRAM accesses                     10      0.060     0          0        0.060
SRAM leakage                      10      0         0          1.289    1.289
CTS buffers                       607     0.818     1.311      0.020    2.148
SRAM clock buffers                10      0.051     0.132      0.000    0.183
cfg_clk balance buffers           4       0.005     0.002      0.000    0.007
Clock gates                       190     0.170     0.123      0.001    0.293
Flops                             8,153   3.273     0.483      0.028    3.785
Hold buffers                      10,414  0.349     0.143      0.012    0.504
Other logic                       39,578  1.770     3.357      0.067    5.194
Sum of classes                            35.021    5.551      1.416    41.988
report_power                              35.018    5.551      1.416    41.985
================================  ======  ========  =========  =======  ======

idle:

================================  ======  ========  =========  =======  ======
Class                             Cells   Internal  Switching  Leakage  Total
================================  ======  ========  =========  =======  ======
SRAM clock pins                   10      28.526    0          0        28.526
SRAM accesses                     10      0.000     0          0        0.000
SRAM leakage                      10      0         0          1.289    1.289
CTS buffers                       607     0.348     0.546      0.023    0.917
SRAM clock buffers                10      0.051     0.132      0.000    0.183
cfg_clk balance buffers           4       0.005     0.002      0.000    0.007
Clock gates                       190     0.083     0.000      0.001    0.084
Flops                             8,153   0.059     0.001      0.028    0.088
Hold buffers                      10,414  0.063     0.016      0.016    0.095
Other logic                       39,578  0.030     0.058      0.087    0.175
Sum of classes                            29.165    0.754      1.444    31.363
report_power                              29.165    0.754      1.444    31.363
================================  ======  ========  =========  =======  ======

partial:

================================  ======  ========  =========  =======  ======
Class                             Cells   Internal  Switching  Leakage  Total
================================  ======  ========  =========  =======  ======
SRAM clock pins                   10      28.526    0          0        28.526
SRAM accesses                     10      0.013     0          0        0.013
SRAM leakage                      10      0         0          1.289    1.289
CTS buffers                       607     0.444     0.701      0.022    1.167
SRAM clock buffers                10      0.051     0.132      0.000    0.183
cfg_clk balance buffers           4       0.005     0.002      0.000    0.007
Clock gates                       190     0.105     0.025      0.001    0.131
Flops                             8,153   0.738     0.105      0.028    0.872
Hold buffers                      10,414  0.117     0.037      0.012    0.167
Other logic                       39,578  0.396     0.761      0.075    1.232
Sum of classes                            30.396    1.763      1.428    33.586
report_power                              30.394    1.763      1.428    33.585
================================  ======  ========  =========  =======  ======

By unit
-------

Cell power in mW, by the first levels of the flattened name. A buffer that the
flow added (hold, repair and port buffers) is counted with the unit of the
first cell that it drives. The two SRAM input rows therefore hold the buffers
in front of the macros' pins. The clock tree is its own row, and the clock
gates stay with their units.

===================  ======  ============  ========  =====  =======
Unit                 Cells   Hold buffers  workload  idle   partial
===================  ======  ============  ========  =====  =======
lookup lanes         9,211   856           3.728     0.039  0.804
clock tree           621     0             2.338     1.106  1.357
bank extract muxes   10,835  107           2.298     0.029  0.513
rotator              9,902   2,181         0.789     0.039  0.154
return crossbar      863     24            0.604     0.002  0.142
bank arbiters        2,425   92            0.585     0.007  0.143
lookup control       1,551   3             0.567     0.004  0.112
score                821     147           0.270     0.004  0.067
point SRAM inputs    2,900   2,896         0.192     0.004  0.029
search controller    2,524   249           0.165     0.008  0.051
registers            3,917   1,399         0.099     0.041  0.055
bank SRAM wrappers   122     19            0.095     0.000  0.025
grid loader          1,376   742           0.093     0.089  0.090
point SRAM wrappers  542     0             0.065     0.001  0.010
point input          1,704   782           0.064     0.129  0.131
coarse list          6,686   202           0.049     0.016  0.029
point feed           201     46            0.044     0.006  0.015
top level            187     2             0.035     0.004  0.007
AXI4-Lite slave      861     164           0.013     0.010  0.010
bank SRAM inputs     1,225   446           0.009     0.004  0.005
ports                240     0             0.004     0.000  0.001
reset control        18      4             0.004     0.004  0.004
result               224     53            0.004     0.002  0.002
===================  ======  ============  ========  =====  =======

Hold buffers by path
--------------------

The layout holds 10,414 hold buffers (8,302 BUFx2 and 2,112 BUFx4, 821 um2).
The clock tree stage inserted 7,433 of them (hold10603 to hold18035, the
stage log's 33 and 7,400), and the routed ECO inserted the other 2,981. Toggles
are transitions a core cycle on the buffer's output, averaged over the class,
with the share of buffers that toggle at all in parentheses.

==========================  =============  =====  ========  =============  =====  =======
Path                        Buffers        Area   workload  Toggles,       idle   partial
                            (tree + ECO)   (um2)  (mW)      workload       (mW)   (mW)
==========================  =============  =====  ========  =============  =====  =======
Scan-in connection          3,241 + 2,004  414.8  0.213     0.045 (76%)    0.013  0.050
Input port to register      710 + 103      67.7   0.046     0.064 (33%)    0.072  0.071
Register to register, D     232 + 638      66.0   0.046     0.058 (54%)    0.005  0.014
Clock-gate enable           0              0      0         0              0      0
SRAM input pin              3,163 + 179    261.3  0.192     0.049 (87%)    0.005  0.030
Other (a logic gate input)  87 + 57        11.0   0.007     0.046 (51%)    0.000  0.002
All                         7,433 + 2,981  820.8  0.504                    0.095  0.167
==========================  =============  =====  ========  =============  =====  =======

The stitch connects each SI pin to the previous flop's QN net, which also
carries that flop's functional fanout. The 5,245 scan-in buffers therefore
switch with the functional data, although only shift needs them. Most of their
power comes from the lanes (864 buffers, 0.123 mW, 0.162 toggles a cycle) and
the rotator (1,722 buffers, 0.037 mW). The largest drivers are the lane queue
valid bits (``u_lookup.u_lane[1].u_lane.g_in[1].g_used.valid_q``, 0.74 toggles
a cycle), the parity bits ``u_point_port.parity`` and
``u_lookup.u_feed.odd_cycle``, which toggle every cycle, and the return
crossbar (61 buffers, 0.274 toggles a cycle). Of the SRAM input buffers, 2,869
sit on the point SRAMs' ``wd_in`` (about 5.6 a bit, 0.165 mW at full load).
The 423 buffers from the grid loader to the banks' ``wd_in`` never toggle,
since no window loads a grid. Of the 813 input-port buffers, 618 are on
``grid_tdata``, 77 on ``point_data`` and 113 on the AXI4-Lite write data and
addresses. The bench toggles ``grid_tdata`` about every other cycle even when
no beat is valid, so these buffers draw 0.072 mW in idle. The lane stage
registers lead the register-to-register buffers (``stage1_bank``, 0.35 to 0.41
toggles a cycle). The 398 such buffers in ``u_registers`` almost never toggle.

Clock tree
----------

The ungated part runs from the clock ports to the clock gates, the 28 ungated
flops and the SRAM clock pins (87 buffers, all 10 SRAM clock buffers and the 4
balance buffers among them). The gated part lies below the 190 clock gates
(534 buffers).

=======  =======  ========  =====  =======
Part     Buffers  workload  idle   partial
=======  =======  ========  =====  =======
Ungated  87       1.085     1.085  1.085
Gated    534      1.253     0.021  0.272
=======  =======  ========  =====  =======

In the idle window all 190 clock gates stay closed, no SRAM is enabled, and
only two flops under the ungated tree toggle (``u_point_port.parity`` and
``u_lookup.u_feed.odd_cycle``). Through the whole workload window 63 gates
stay closed.
Of the 87 ungated buffers, 75 (0.901 mW) switch while every gate, flop and
SRAM below them is closed or idle. The closed gates and idle flops at their
ends draw another 0.097 mW, and the SRAM clock pins below them draw 28.526 mW.
The other 12 buffers (0.184 mW) are the trunk and the leaves that reach the two
parity flops. Branches, by the topmost buffer whose whole subtree is idle:

=========================  =======  =======================  ======================================  =======  ==========
Top buffer                 Buffers  Sinks                    Below                                   Buffers  SRAM clock
                                                                                                     (mW)     pins (mW)
=========================  =======  =======================  ======================================  =======  ==========
clkbuf_2_2__f_core_clk     17       32 gates, 4 SRAMs        u_point_x, u_point_y, banks 3 and 7;    0.280    11.410
                                                             gates of lanes, arbiters, search,
                                                             score, extract, grid loader, crossbar
clkbuf_4_0__f_core_clk     10       19 gates, 3 flops,       banks 1 and 2; registers, point         0.128    5.705
                                    2 SRAMs                  input, rotator
clkbuf_2_3_0_core_clk      7        6 gates, 1 SRAM          bank 4; extract muxes                   0.092    2.853
clkbuf_4_1__f_core_clk     7        38 gates                 registers                               0.073    0
clkbuf_leaf_32_core_clk    3        8 gates, 1 SRAM          bank 6; lanes                           0.056    2.853
clkbuf_3_1__f_core_clk     5        18 gates                 lanes                                   0.054    0
clkbuf_leaf_1_core_clk     3        17 gates                 point input, rotator                    0.046    0
clkbuf_3_0__f_core_clk     3        14 gates                 point input, rotator                    0.046    0
cfg_clk_balance_buffer_0   11       4 gates, 16 flops        AXI4-Lite slave, reset control          0.044    0
clkbuf_leaf_44_core_clk    2        3 gates, 1 SRAM          bank 0; lanes, score                    0.026    2.853
sram_clock_buffer_5        1        1 SRAM                   bank 5                                  0.018    2.853
clkbuf_2_0__f_core_clk     2        1 gate                   rotator                                 0.011    0
clkbuf_leaf_22_core_clk    1        6 gates                  registers                               0.010    0
clkbuf_leaf_23_core_clk    1        6 gates                  registers                               0.010    0
clkbuf_leaf_49_core_clk    1        4 flops                  grid loader                             0.004    0
clkbuf_leaf_51_core_clk    1        1 flop                   grid loader                             0.003    0
All                        75                                                                        0.901    28.526
=========================  =======  =======================  ======================================  =======  ==========

Each buffer drives the net of the same name with ``clkbuf`` replaced by
``clknet`` (``sram_clock_5``, ``cfg_clk_balanced_0``). In the workload and
partial windows, nine leaf buffers still switch over gates and flops that stay
closed or idle throughout (0.081 mW). Seven of them, ``clkbuf_leaf_22``, 23,
24 and 26 to ``29_core_clk``, feed the configuration gates of ``u_registers``,
``clkbuf_leaf_2_cfg_clk`` feeds the cfg_clk reset synchronizer, and
``clkbuf_leaf_51_core_clk`` feeds one grid loader flop.

SRAM enables
------------

The enable rate is the share of the SRAM's clock edges with ``ce_in`` at 1,
split by ``we_in`` into reads and writes (``u_bank[k]`` stands for
``u_lookup.u_bank[k].u_sram.u_macro``). The windows hold 69,483 (workload),
12,000 (idle) and 75,412 (partial) core cycles. The clock pin draws 2.853 mW
for each SRAM in every window.

==========  ==============  ==============  ====  ==============
SRAM        Workload, read  Partial, read   Idle  Read-out nets,
            + write (%)     + write (%)     (%)   workload (mW)
==========  ==============  ==============  ====  ==============
u_bank[0]   45.2 + 0        10.1 + 0        0     0.092
u_bank[1]   47.5 + 0        9.9 + 0         0     0.071
u_bank[2]   47.7 + 0        10.6 + 0        0     0.057
u_bank[3]   45.9 + 0        9.9 + 0         0     0.065
u_bank[4]   47.9 + 0        10.1 + 0        0     0.082
u_bank[5]   47.0 + 0        10.5 + 0        0     0.062
u_bank[6]   47.8 + 0        10.5 + 0        0     0.058
u_bank[7]   48.3 + 0        10.6 + 0        0     0.073
u_point_x   39.4 + 2.6      6.1 + 0.4       0     0.104
u_point_y   39.4 + 2.6      6.1 + 0.4       0     0.073
==========  ==============  ==============  ====  ==============

The banks are disabled for 52 to 55% of full-load cycles and the point SRAMs
for 58%. In this view, those edges cost 15.37 mW at full load, 25.81 mW in
partial load and all 28.53 mW in idle.

Fault check
-----------

The breakdown was run once on bad inputs, reusing this run's reports
(``CHECKS_BREAKDOWN_FLAGS=--reuse``). With the workload report's total internal
power changed from 3.501766e-02 to 3.521766e-02 W, it failed:
``miss: workload: the classes' internal power 3.502073e-02 W does not add up to
report_power's 3.521766e-02 W``. With the activity origin of ``hold18100/A``
changed from ``vcd`` to ``unknown``, it failed:
``miss: workload: 1 pins without activity from the trace, such as hold18100/A
(unknown activity 0/s)``. With both reports restored (md5 checked), it passed.

Not checked
-----------

* When this record was made, ``make check-power`` and the power table of 1.0
  left the read-out cones out (0.316 mW at full load). The check has measured
  with the read-outs detached since commit bfb7839, and its table gives 1.0 both
  ways.
* Hold paths are classified by the first pins past the buffer chain. Buffers
  that end on a logic gate input are counted as "other", and their path is not
  followed to its register.
* A flop counts as idle when its output never toggles in the window, and a
  clock gate as closed when its output never toggles.
* The idle window's input-port hold power depends on the bench's idle
  ``grid_tdata``, which a real DMA may hold still.
* The classes sum over the instances' own figures. report_power's total, the
  comparison figure, differs from that sum by up to 0.009% (workload internal
  power).
