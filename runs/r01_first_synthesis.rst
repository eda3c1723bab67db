R01: first synthesis of the full-size RTL
=========================================

Commit 6272a99, ``make synth`` (slow-corner LVT and SLVT libraries, 943 ps, four
threads). The first full-size netlist gave the cell count by unit from which the
lane count and the outline follow.

============== ====== ====== ========
Unit           Cells  Flops  um2
============== ====== ====== ========
u_lookup       21,067  2,293  24,981.6
u_search        8,853  1,752   1,244.5
u_rotator       7,304  1,900   1,195.7
u_registers     2,384  1,150     473.2
u_point_input     850    611     201.5
u_axil            563    101      86.5
u_grid_loader     326    275      85.6
rest              738     71      51.8
total          42,340  8,153  33,899.0
============== ====== ====== ========

The area of u_lookup includes its eight SRAMs (22,344 um2), and u_point_x and
u_point_y add 2,789 um2 each. Standard-cell area is 5,969 um2, against the
plan's estimate of 6,500 um2. SLVT is 4.1% of the cells and 99.7% of the flops
sit behind one of 190 clock gates.

Lane count. At 8 lanes the block is 42,340 cells, 12% under the planned 48,000.
Ten lanes would come nearer 48,000, but the throughput model gives 73.0% there
(``python3 model/csm_rate.py``), under the 75% that the plan asks before it goes
above 8, because the point feed gives at most eight points a cycle. The lane
count stays at 8. The bank extract muxes (64 byte muxes of 32 to 1) are 11,500
of u_lookup's cells, and are what the plan's lane return needs.

The synthesis timing estimate met 943 ps with no margin. The ideal-clock report
before repair showed the coarse-list insertion (-161 ps), the rotator's first
product stage (-113 ps) and the points-evaluated product (-45 ps); the first two
were cut in the RTL before this run, and placement decides the rest (R02).
