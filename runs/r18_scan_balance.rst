R18: eight balanced scan chains with a lockup latch
===================================================

Chains 0 to 6 held about 1,150 core_clk flops each and chain 7 only the 101
cfg_clk flops, so shift took 1,150 cycles. The core_clk flops are now cut
into eight regions by x, and the region under the cfg_clk flops goes to
chain 7, which shifts its cfg_clk flops first and hands over to core_clk
through ``scan_lockup_7`` (DLLx1 on cfg_clk, open while it is low). Shift now
takes 1,019 cycles. Both layouts below were built from the same synthesized
netlist, at four threads, and the longest chain is 0.04% over the mean of
1,018.6 flops.

=======================================  ==============  ==============
Figure                                   Before          After
=======================================  ==============  ==============
Chain lengths (flops)                    1,149 to 1,150  1,018 to 1,019
                                         and 101
Flow setup WNS, slow (6_final)           +31.8 ps        +41.3 ps
Flow hold WNS, fast (6_final)            +15.0 ps        +16.8 ps
Hold buffers, scan-in connections        2,451           2,710
Hold buffers, SRAM input pins            898             916
Hold buffers, from input ports           1,030           898
Hold buffers, other                      1,608           1,262
Hold buffers in all                      5,987           5,786
=======================================  ==============  ==============

The hold buffer counts come from ``make check-hold-buffers`` on each routed
netlist. A buffer counts as a scan-in connection only where every pin past
its chain of hold buffers is a scan input, so a buffer that also serves a
functional pin counts with that pin. Chain 7's core_clk part has 285 steps
between clock nets after the regroup against 15 before, which accounts for
most of the 259 further scan-in buffers; the other classes moved with the
placement.

The sign-off (``--only timing,structure,crossings``, 25 minutes at -j 4)
passed every check it ran. Its timing reports give these slacks at the
crossing:

=========================================  ========  ========  ========  ========
Path                                       shift SS  shift FF  func SS   func FF
=========================================  ========  ========  ========  ========
last cfg_clk flop to latch D, setup        4,913.7   4,938.5   856.7     881.5
last cfg_clk flop to latch D, hold         44.7      16.6      44.7      16.6
latch Q to first core_clk flop SI, setup   4,757.1   4,861.7   700.1     804.7
latch Q to first core_clk flop SI, hold    5,094.9   5,037.2   94.9      37.2
=========================================  ========  ========  ========  ========

All figures are in ps. The two paths into the latch are cfg_clk paths, and the
hold at its D pin is the worst shift hold of the block at FF, as for any
two flops on one leaf net. In shift the crossing keeps about 5 ns either way.
Overall the run read setup +47.8 ps and hold +15.4 ps. The structure check
lists one latch, and crossings leaves the related pair to timing.

``make check-scan-shift`` shifted every chain in 1,018 or 1,019 cycles with the
two clocks 1.25 ns apart, each first in turn. Two copies of the routed netlist,
one with the latch turned into a DHLx1 and one with a buffer in its place,
failed with 509 of 2,036 bits wrong on chain 7. A first version of the bench
changed the clock order every cycle, and both copies then passed the
simulation, since the stream changes every other cycle and every race fell
where the bit stayed the same; the order now changes every two cycles, and
the self-test has a case with the crossing at the other parity.

The placed netlist was proved equal to the synthesized one with scan_en held
low (``make eqcheck-place``), and the placed and final layouts pass
``make checks`` and ``make checks-final``, whose fault tests now include a
latch on the wrong phase, a bypassed latch and a chain cut short.

Not run: the whole sign-off (bench, gate simulation, equivalence, layout and
decks), power and the hand-off views.
