Bluegill-CSM plan
=================

Bluegill-CSM is the correlative scan matcher of the SLAM processor, built as
one flat hard macro in ASAP7 with ten fakeram7_256x256 SRAMs and closed at
943 ps on core_clk. It takes a scan of up to 256 points, turns it through up to
15 headings, and searches 16 by 16 cell offsets around the prior pose by
depth-first branch-and-bound over four max-pooled grid levels held in eight
banks. LANES gather lanes (8) score a candidate in 256 / LANES cycles when no
bank conflicts. This plan is the specification of the block's structure, its
floorplan and its clocking. What is seen at the ports and registers is
specified in the interface specification (``doc/interface.rst``), and the
requirements are those of the statement of work.

Units
-----

==================  ==========================================================================
Unit                Function
==================  ==========================================================================
Reset control       Synchronizes both resets. The core reset is seen in cfg_clk first and
                    reaches the core one core cycle after the AXI4-Lite slave closes.
AXI4-Lite slave     Channel logic and irq register in cfg_clk. A write crosses to the core
                    as a phase-bit toggle, which gives one core-cycle strobe.
Registers           Status, events, staging and working configuration, counters, result
                    copy, all in core_clk.
Point input         Skid buffer, scan framing, packing of 16 points into a word pair, raw
                    words 240 to 255 of the point SRAMs.
Point store         u_point_x and u_point_y. Word 16a + g holds the rotated points
                    16g to 16g + 15 of angle a. Lookup reads take even cycles of a free
                    running parity bit, the rotator and the point input odd ones.
Rotator             Two points a cycle in three stages, angle-major, prior angle first.
Grid loader         Port register, beat count, tlast check, bank and word of each beat.
Banks               u_bank[0..7], four levels of 64 words each.
Lookup engine       Point feed, LANES lanes with point queues, eight bank arbiters with
                    same-word merge, extract muxes and bank output registers, return
                    crossbar, lane accumulators and score sum.
Search controller   Prior pose, coarse list of 60, stack, prune test, best pose and node
                    count, result port.
==================  ==========================================================================

Match sequence
--------------

A match starts under the rules of the interface specification. The rotator
reads the scan's raw word pair every eight cycles and writes one rotated word
pair fourteen cycles after each read, so an angle of 256 points takes 128 cycles.
The prior angle goes first and the others follow in ascending order. The search
controller learns from the rotator how many angles are done. It scores the
prior pose as soon as the prior angle is rotated, then the four coarse
candidates of each rotated angle while the rotator works on the next, so
rotation hides behind the coarse phase except for the first angle. When all 61
scores are in, the controller takes coarse nodes and runs the stack. The raw
words are free once the last angle has read them, and the next scan streams in
during the search. The result is written when the search ends, and the next
match can start in the following cycle.

Lookup engine
-------------

=====================  =======  ================================================
Parameter              Value    Reason
=====================  =======  ================================================
LANES                  8        largest count that meets 75% with this feed
Point queue depth Q    6        a lane lag of two points does not stop the feed
Issue window W         4        oldest four entries of a queue may issue
Candidates in flight   2        one tag bit, two accumulators a lane
Banks                  8        one per bank arbiter, each holding all four levels
=====================  =======  ================================================

Feed. In an even cycle the engine reads the next word pair of the oldest
candidate still to be fed, provided that every lane has room for its points of
that word counted from its occupancy at the start of the cycle. Point p of a
candidate goes to lane p mod LANES, so at 8 lanes a word gives two points to
each lane. The offset is added and the bank, word and byte computed as the
points enter the queues, in the cycle after the read. The feed gives at most
16 points every two cycles, which caps the rate at 8 / LANES.

Arbitration. Each cycle a lane whose oldest entry is off the grid retires it
without a bank access. Every other lane asks each bank for the word of its
oldest window entry on that bank. Each bank grants one word, round robin: the
first asking lane at or after its pointer, which then moves past that lane.
Every lane then retires its oldest window entry whose bank and word were
granted, at most one a cycle. Lanes holding the same word are therefore served
by one read.

Bank map. Grid row y, column word w = x[6:5] of level h lies in bank
{y[0], w} XOR y[3:1] at word 64h + y[6:1], byte x[4:0]. The map is a bijection
for every level. Any seven consecutive rows of one column word fall in distinct
banks, as do eight rows aligned to a multiple of eight, and a row's four words
always do.

Return and score. A lookup granted in cycle n reaches the bank output register
at the end of n + 1, the lane return register at the end of n + 2 and the
accumulator at the end of n + 3. The lane sums are added in n + 4, and
score_valid follows in n + 5 for the candidate's last point. Scores leave in
command order. A candidate is accepted while fewer than two are in flight, and
its slot frees with its score.

Search controller
-----------------

The coarse list holds 60 bounds with their keys in registers. A selection tree
gives the next node in descending bound order with the key as tie break. The
stack needs seven entries when all four children are pushed (three level-2
siblings and four level-1 children), or six when the first child goes straight
to expansion. The controller's cycle costs are part of the rate model, and the
RTL keeps to them or better:

========================================================  ======
Step                                                      Cycles
========================================================  ======
angle rotated to its first command valid                  1
last coarse score to the first take                       2
fourth child score to the next pop, children pushed       2
fourth leaf score to the next pop, best updated           1
pruned take or pop to the next decision                   1
decision to the first child command                       1
========================================================  ======

Pipeline budget
---------------

Every budget is at SS, 0.63 V and 100 C with 5% OCV, 40% derate on the SRAM and
28 ps setup uncertainty, in a cycle of 943 ps. The SRAM has a typical view only,
and the kit's own cells are 1.34 to 1.54 times slower at SS than at TT, so every
level derates it 40%, early and late.

=================================================  =========================================
Path                                               Budget
=================================================  =========================================
Lane window to arbiter grant to retire (one loop)  one cycle, lanes beside the crossbar
Arbiter to SRAM address and enable pins            one cycle, arbiter placed beside its bank
SRAM read to byte mux to bank output register      305 ps clock to data, about 550 ps for the
                                                   channel wire and a five-level mux
Bank output register to crossbar to lane return    one cycle across half the die
register
Accumulate, and lane sums to score                 one cycle each
Rotator products                                   two stages, operand isolation on the
                                                   multiplier inputs when idle
Rotator sum, rounding and prior cell               one stage
Port register to port                              380 ps outside, about 500 ps for the wire
=================================================  =========================================

The pipeline is the same in both speed grades, since the RTL is the same:

=================================================  ==============  ==============
Path                                               1.06 GHz grade  1.2 GHz grade
=================================================  ==============  ==============
Cycle                                              943 ps          833 ps
SRAM derate                                        40%             40%
SRAM clock to data at SS                           305 ps          305 ps
Lookup, issue to accumulator                       5 cycles        5 cycles
Worst SRAM read path at SS                         +271.5 ps       +137 ps
                                                   (R35, routed)   (T1, placed)
=================================================  ==============  ==============

Issue, arbitration with the SRAM read, extract register, crossbar register and
accumulate take five cycles. A lookup must reach its accumulator within seven,
so two cycles remain for long wires if placement needs them. The rotator may
use four products a point or three with per-angle sums (cos + sin and sin -
cos), which give the same integers.

Lookup rate
-----------

The rate is defined at the ports in the interface specification. The
throughput model ``model/csm_rate.py`` simulates the lookup engine, the point
store parity, the rotator, the point input and the search controller cycle by
cycle, with the search itself taken from the reference model. Its workloads
are four back-to-back 256-point scans over 15 angles (1 degree apart), and the
rate is taken over the three intervals between the four results. The office
workload has a 128 by 128 grid of walls, rooms and obstacles, with level 0 at
255 on a wall falling to 170, 90 and 40 with distance, and 360-degree scans
(221 to 285 nodes a scan). The corridor workload has a corridor nine cells wide
along y and 270-degree scans whose wall points fall in consecutive rows of one
column word (529 to 821 nodes). The test cases ``tests/cases/office`` (eight
scans, of which the model takes the first four) and ``tests/cases/corridor``
hold both workloads with their grids, configurations, scans and results, as
``model/csm_model.py`` writes them.

Rate by lane count (``python3 model/csm_rate.py``, Q 6, W 4):

=====  ======  ========  ===========================
LANES  Office  Corridor  Limit
=====  ======  ========  ===========================
6      88.1%   88.5%     banks and controller
8      86.0%   86.5%     banks and controller
10     73.0%   73.3%     point feed, at most 80%
12     61.0%   61.1%     point feed, at most 67%
=====  ======  ========  ===========================

With conflicts removed (``python3 model/csm_rate.py --lanes 8
--conflict-free``) the rate at 8 lanes is 91.7% and 91.6%. The remaining 8% is
the first angle's rotation at each match start (about 136 cycles) and about 12
cycles for every batch of four children (score drain, decision, feed and queue
fill). Bank conflicts cost about 6% more. A match of n nodes therefore takes
about 32n + 136 + 12(n - 61)/4 cycles at 8 lanes in the model, over the 32n of
pure lookup.

The RTL takes 32n + 155 + 14(n - 61)/4 cycles at 8 lanes over 15 angles when no
lookup meets a bank conflict, or 35.5 cycles a node for the 5,101 nodes of a
search that prunes nothing (run R36, ``tests/node_cost/run.sh``). A coarse
candidate is scored in exactly 32 cycles, as in the model. A batch of four
children takes 14 cycles beyond its 128 cycles of lookup, where the model takes
10 on the same cases, because a child's first lookup comes five cycles after
its point read instead of two and its score six cycles after its last lookup
instead of five. With bank conflicts the RTL takes 41.2 cycles a node on the
office case and 39.9 on the corridor case, where the model takes 36.8 and
37.0.

The queue depth, window and hash were chosen with the same model at 8 lanes
(``python3 model/csm_rate.py --lanes 8 --queue Q --window W``, with ``--hash``
and ``--overlap`` for the last three rows). At Q 4 a lane lag of
one point stops the feed, and a wider window does not help because a queue
holds only two entries at each read. At Q 6 a window of four gains 4.7 and 3.3
points over a window of one, and Q 8 adds only 0.2. With a window of one,
deeper queues let the lanes drift apart and lose merges. The hash without row
bits 3 to 1 puts consecutive rows of a column word in two banks and loses up to
29 points, while folding in row bits 6 to 4 as well gains nothing. One
candidate in flight loses the overlap of a candidate's tail with the next one's
start. At 10 and 12 lanes the conflict-free model gives the same 73.3% and
61.1%, so the point feed alone sets those figures.

==========================  ======  ========
Setting at 8 lanes          Office  Corridor
==========================  ======  ========
Q 4, W 1                    82.6%   83.1%
Q 4, W 4                    78.0%   82.4%
Q 6, W 1                    81.3%   83.2%
Q 6, W 2                    84.8%   84.7%
Q 6, W 4 (chosen)           86.0%   86.5%
Q 8, W 1                    75.8%   81.3%
Q 8, W 4                    86.2%   86.7%
hash {y[0], w}              57.3%   66.2%
hash with y[6:4] folded     85.9%   85.9%
one candidate in flight     73.2%   74.2%
==========================  ======  ========

The plan asks for 75% in the model before the RTL, and the bench's
FIGURE lookup_rate_pct in ``+test=workload`` must reach 70%. That workload is
described in the interface specification (section Lookup rate). The RTL gives
74.0% on it, and 79.4% and 81.1% with seeds 2 and 3, where the model gives
82.4%, 85.8% and 87.1% on the same jobs (run R24). Nearly all of the
difference is cycles that the RTL loses in the lanes' request loop.

First floorplan
---------------

The outline is fixed at RTL freeze from the synthesized netlist. With a cell
area C and the ten macros of 33.25 by 84 um (27,930 um2), at 53% utilization and
1.4 to 1:

* core area A = (C + 27,930 um2) / 0.53;
* height H = sqrt(A / 1.4), rounded up to a whole number of 0.27 um rows that is
  4 more than a multiple of 8, so that the pins of the mirrored north row land
  on M4 tracks;
* die height H + 2 x 2.16 um of margin, and die width 1.4 times that, so that the
  die keeps 1.4 to 1 after the rounding; core width W is the die width less the
  margins, in whole 0.054 um sites;
* centre band = H - 2 x 84 um;
* channels = W - 5 x 33.25 um, shared between the point channel and two bank
  channels, each at least 18 um.

The rounding of H to rows adds up to 2.2 um of height and 3 um of width, so the
frozen outline sits slightly under 53%. On the frozen netlist (commit ed2fe19,
``make synth``: C = 5,980 um2 before scan):

=====================  =================
Figure                 Frozen outline
=====================  =================
Core area A (53%)      63,982 um2 needed
Rows                   804 (217.08 um)
Core                   305.64 x 217.08 um
Die                    309.96 x 221.40 um (1.400:1)
Centre band            49.1 um
Point channel          46.5 um
Bank channels          46.5 um each
Utilization            51.7% at the floorplan before scan, 52.6% with scan
                       flops and taps (``make check-utilization``)
=====================  =================

The floorplan script computes the same figures from the synthesized netlist and
sizes each bank channel from the logic that feeds the bank's registers.

Macro placement. Each row holds, west to east, a point SRAM, the point
channel, a bank, a bank channel, two banks back to back, a bank channel and the
last bank.

=========  =====================  ===========
Row        Macro, west to east    Orientation
=========  =====================  ===========
North      u_point_x              R180
           u_bank[0]              R180
           u_bank[1]              MX
           u_bank[2]              R180
           u_bank[3]              MX
South      u_point_y              MY
           u_bank[4]              MY
           u_bank[5]              R0
           u_bank[6]              MY
           u_bank[7]              R0
=========  =====================  ===========

In R0 the macro's pins are on its west edge, with clock, enable and address
at the top (79 to 84 um) and the read-outs in the lower 37 um. The north row is
mirrored in y and the south row is not, so every clock and address pin faces
the centre band. That keeps the SRAM clock branches short, which the 350 ps
insertion limit needs, and the arbiter to address path inside one cycle. The
read-outs then lie at the outer end of each channel, where the extract muxes
and their registers sit, and the return crossbar has a whole cycle to reach the
band. Banks 0 and 1, 2 and 3, 4 and 5, 6 and 7 face one channel each with their
pin edges, which holds both arbiters and both sets of extract muxes. The point
SRAMs face east, towards the point channel, the rotator and the lane feed.

The centre band holds the lanes, the return crossbar, the score sum and the
search controller. The point input and the rotator sit at its west end, and
the grid loader at its centre under the north pins.

Pins. Point input and result are on the west edge within the band's height.
The AXI4-Lite port and irq are on the north edge over the point SRAM, the grid
stream on the north edge over the banks (the SRAMs block M1 to M4 only).
Clocks, resets and test ports are on the south edge. Signals use M1 to M7.

Power grid
----------

Standard-cell rails run on M1 and M2. Straps on M5 and M6 cover the core and
connect to each SRAM's M4 supply stripes. A mesh on M8 and M9 carries the
supply, and its M9 straps are the block's supply pins. The static drop limit of
3% per rail applies from the M9 pins to every cell and SRAM pin, with each SRAM
drawing 3 mW as if read every cycle. The drop of the chip's grid above the
block's pins is budgeted by chip integration and adds to this.

Clock tree and gating
---------------------

core_clk enters on the south edge and runs as a trunk to a spine along the
centre band, and from it to every flop and to the ten SRAM clock pins on one
balanced tree. The trunk and spine use M6 and M7, whose resistance per micron
is about two thirds of M5's, with SLVT clock buffers. Review finding R7 showed
that two gate levels and SRAM clock pins at the far ends of the macros would
exceed 350 ps, so the tree has one gate level and the macros are oriented as
above. The budget against the limits of 350 ps insertion and 80 ps skew is as
follows.

============================================  ===========
Part                                          Budget (ps)
============================================  ===========
Trunk, south pin to the band                  70
Spine and branch buffers                      120
Clock gate, one level                         45
Leaf wire to flop or SRAM clock pin           45
Insertion, plan                               280
Skew, plan                                    60
============================================  ===========

The longest branches are the SRAM clock pins and the flops at the outer ends of
the bank channels, which the macro orientation keeps near the band. Clock gates
are instantiated through ``csm_clock_gate`` around the kit's ICG cell, with
scan_en on its test enable. Every register group with an enable (lane queues,
bank output registers, accumulators, rotator stages, coarse list, stack,
configuration) has its own gate, no sink is more than one gate deep, and at
least 90% of flops sit behind a gate. A second gate level is added only where
the built tree shows room under 350 ps. The cfg_clk tree is small and balanced
to the core tree's insertion, so that the paths between the two domains meet
hold at FF.

SRAM clock gates
~~~~~~~~~~~~~~~~

The SRAM's timing model charges the same energy to its clock pin on every edge,
whether ce_in is high or not, so an SRAM on the free-running clock draws its
full clock power while the block is idle. Each SRAM therefore sits behind a
clock gate of its own inside ``csm_sram_256x256``. The gate is the same
``csm_clock_gate`` as the register gates, with scan_en on its test enable. Its
enable is ce & ~core_reset, the SRAM's ce masked by the core reset, so no SRAM
clock edge occurs while the core reset is high and scan_en is low. In release 1.1 the enable was ce alone, and the
first edge of a core reset still completed the access presented in the cycle
before it (finding G1), so an SRAM could be written while the logic driving it
was in reset. Release 1.2 adds the reset term by a metal-only change (see
Spare cells).

=========================  =================================================
Condition                  SRAM clock
=========================  =================================================
ce high                    one rising edge, at the end of the cycle in which
                           ce is presented, as on the free-running clock
ce low, scan_en low        stopped
scan_en high (shift)       running, as on every gate, so the SRAM takes
                           whatever ce, we and address the chains hold and
                           its contents are lost, as in 1.0
test_mode high, capture    ce and the core reset pin decide: the bypass
                           passes core_rst_n, so the gate stays closed
                           while core_rst_n is low
core reset high,           stopped from the first edge at which the core
scan_en low                reset is high, since the gate's enable is
                           ce & ~core_reset (release 1.2); the access
                           presented in the cycle before the reset is
                           dropped
first cycles after a core  every ce source leaves reset low, so no access is
reset ends                 presented in the first cycle; from the second
                           cycle the enable is ce alone, and the first
                           access takes place
cfg reset alone            unchanged, since no source of ce is in cfg_clk
=========================  =================================================

The ICG samples its enable while the clock is low and opens for the following
high phase, so ce must settle before the rising edge at the gate rather than at
the SRAM pin. The gate's clock arrives earlier than the SRAM pin by its own
delay into the pin's 25 fF, and its enable setup is close to the SRAM's 50 ps,
so the enable paths lose about that delay against 1.0's ce_in slack. Release
1.2 adds a spare AND2 and its wires to each enable path, which take 30 to
56 ps of that slack. In the change's own timing on the extracted layout (run
R15) the enables keep 129 ps (u_point_y) to 399 ps of setup slack at SS, and at
least 139 ps of hold slack at FF, through either input of the AND2. An SRAM
that is not enabled keeps its read outputs, so the function and the lookup's
cycle count do not change.

The gate sits beside the SRAM clock pin, drives nothing else, and is placed on
SLVT. In the tree it takes the place of the SRAM clock buffer of 1.0, and its
clock pin hangs on the ungated tree net that brings the SRAM pin closest to its
target, with the gate's delay taken from the timer. The bank SRAMs aim at the
mean register arrival, as in 1.0. The point SRAMs take their write data from
the point input and rotator registers, whose clocks come early, and the SRAM's
50 ps hold time put 2,896 hold buffers on their pins in 1.0 (run record R09),
so the point SRAMs aim 55 ps ahead of the latest register, inside the 80 ps
skew limit. The
SRAM clock pins keep the 350 ps insertion and 80 ps skew limits.

Idle power is set by the gates. With the grid loaded and no scan, every gated
group and every SRAM gate is closed, and what still toggles is the clock tree
up to the gates and the few ungated flops (the point store parity bit, the
reset synchronizers and the port control). In run R12 the ungated tree draws
0.88 mW of the 1.37 mW idle cell power. Closing it would take a second gate
level, which finding R7 excluded. The tree builder's root buffer after each
register gate is a BUFx6f rather than the BUFx16f at the port, since a gate's
subtree needs little drive and the buffer switches in every open cycle. For
the same reason BUFx12f serves only as the tree buffer of the long trunk nets,
and the drivers of the clock-gate clusters and of the register leaves are
BUFx8, BUFx6f or BUFx4f: given BUFx12f for the leaves, the tree builder sized
them by load and put 25 of them on gate clusters, and the trunk drew 1.02 mW
(R18) against 0.78 mW now (run record R19). The ungated registers hang on leaf
nets of that trunk and miss a gate's delay, so each leaf net that drives only
registers gets an 18 ps balance buffer for each whole step by which they come
early against the mean; the port control registers are among them, and the
port budgets count from the mean.

Hold repair and gate alignment
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold is repaired twice, at the tree stage on placement estimates and again on
the routed and extracted layout, and each repair stops at a margin above zero
so that the sign-off, which extracts the layout again, still reads a positive
slack. The margin is derived from the difference between the two views. Run
record R27 timed every endpoint within 30 ps of failing at FF on the three
layouts of release 1.5, once as the flow's final stage sees it and once with
the sign-off's own netlist, FF parasitics, SDC and libraries (``make
hold-gap``, whose second session reproduces the sign-off's hold report path
for path). Over 26,855 endpoints the sign-off read at most 6.2 ps below the
flow (99th percentile 3.5 ps, in both modes), so the margin is 7 ps on every
level. Up to release 1.5 it was 15 ps, set from an estimate of about 3 ps, and
it put a buffer on 1,500 to 1,800 scan inputs whose extracted slack before
repair was already 11 to 16 ps (run record R25).

The port budgets count from the mean register arrival, and a capture register
that comes late against it needs hold buffers on every bit of its port. The
gates of the registers that capture from the point, grid and result inputs or
launch to their outputs are found from the ports by the timer, and each hangs
on the ungated tree net that brings its registers' mean arrival closest to the
clock's mean. A capture register that comes early spends setup slack, of which
the port budgets leave plenty, so an early miss of such a gate counts half.
The work table holds the match's working copy of the staging registers
(interface specification, Staging and commit) and is one group of 520
registers behind one gate, two buffer levels deep, while the staging table's
60 byte gates (TABLE, g_table in the RTL) drive their registers directly. On
its own leaf net the work table came 13 ps after the mean and 22 ps after the
staging table on the compact derivative, and took 1,177 hold buffers (run
record R25). Its gate is aligned in the same way, and on the compact
derivative it lands on the net that also feeds the staging table's gates, so
the two groups share that branch.

A moved gate is tried on the best four nets by the wire estimate and on its
present net, each timed with the gate hung there, and the best is kept. A net
takes at most one moved register gate, since a leaf net loaded with several
comes late for all of them. Where the best net comes early, the gate hangs on
it through up to two balance buffers of about 15 ps at SS. The SRAM gates take
the same steps with eight timed nets, and a bank SRAM's gate may reach 60 um,
since branches of 48 and 58 um timed within 1 ps of their target where every
net within 40 um missed by 12 to 14 ps (run record R27). After every gate has
moved once, each gate still beyond 5 ps of its target is tried again on the
loads as they then are. The tree stage writes every gate's target and arrival
to ``reports/4_cts.gates`` and names each one still beyond 5 ps in a warning
in its log.

Once hold is repaired, the tree stage gives the setup slack above the 35 ps
repair margin back as smaller cells and as LVT in place of SLVT
(``repair_timing -recover_power``), before the routes are drawn. On the compact
derivative this took 0.105 mW of full-load and 0.04 mW of idle cell power (run
record R27).

Spare cells
-----------

The block carries spare cells, so that a fix found after the base layers are
built goes in through the metal masks alone. They are placed on a fixed grid
of islands that does not depend on any particular change, and every island
holds the same set of cells.

==================  ==========================================================
Cell                Late fix that it serves
==================  ==========================================================
INVx2               an inverted polarity, or the inverted select of a
                    multiplexer built from AO22x1
BUFx4f              a net to be split or driven over a longer distance
NAND2x1, NOR2x1     a missed term in an enable or a select, with an inversion
AND2x2, OR2x2       a missed term in an enable or a select, as is
AO22x1              a two-input multiplexer (with the INVx2 on the select),
                    or two terms merged into one enable
SDFHx1              a register bit (scan flop, kept off the chains)
TIELOx1             holds the island's inputs low
==================  ==========================================================

Count. An island holds eight spare cells and one tie cell. With 60 islands the
block has 540 spare cells, about 1% of the 54,800 standard cells of release 1.1
(run R12). Release 1.2 uses ten of the AND2x2 spares.

Spread. The islands sit on a grid of 10 columns and 6 rows over the core, at
one island per 30.6 by 36.2 um. An island whose grid point falls on an SRAM or
its halo moves to the nearest point outside it, which puts islands along the
SRAM pin edges, where the SRAM clock gates are. The rule uses only the core
and the macro outlines, so it holds for any later change. Grid points on
the two sides of one SRAM can move to the same channel, so four pairs of
islands lie within 1 um of each other and eight more pairs about 8 um apart,
and the 60 islands stand on about 52 distinct sites. Every register and
every SRAM clock gate must have an island within 45 um, measured as the
Manhattan distance from the cell's centre to the farthest spare of the
nearest island, which is also about the length of the wire to a spare.
``make check-spares`` reports the spares by kind and the largest distances,
and fails past 45 um. On the base layout the farthest register is 34.6 um
from an island and the farthest SRAM clock gate 19.1 um (run R14).

Connection. Every input of a spare cell, the flop's clock, data, scan input
and scan enable included, is tied to its island's TIELOx1, and every output is
left open. A spare's output is then fixed (high for INVx2, NAND2x1 and
NOR2x1, low for the rest), so it neither toggles nor floats.

Kept out of the flow. The spares are created after global placement, once the
chains are stitched, and are marked dont_touch, as are the tie nets, so that
repair never resizes, buffers or removes them. The spare flops are placed after
scan stitching and do not join a chain. Their clock pins are tied low, so the
tree builder never sees them and no branch is balanced for them. A later ECO
that uses a spare flop connects its clock pin to the leaf net of the nearest
register of the same clock and gate, and checks insertion and skew again.

Leakage. The 540 spares leak 0.67 uW at TT (``scripts/spare_leakage.tcl`` on
the layout of run R15), against the block's full-load cell power of 11.63 mW.
The flops and buffers are about half of it.

Test
----

The block has full scan with eight chains of equal length, so shift takes as
many cycles as the longest chain holds flops, 1,019. The 8,149 scan flops make five
chains of 1,019 and three of 1,018 (run record R18). Chains 0 to 6 hold core_clk flops only.
Chain 7 starts with the 101 cfg_clk flops and continues with core_clk flops,
and a lockup latch stands between the two groups. The scan ports stand in the
RTL with scan_out tied low. Flops are swapped for scan flops after the
floorplan and stitched by placement order after global placement.

The chains are cut from the placement as follows. The core_clk flops are
sorted by x and cut into eight regions, one for each chain. The region into
which the mean x of the cfg_clk flops falls goes to chain 7 and holds that many
fewer flops, and the other regions take chains 0 to 6 from west to east.
Within a region, and within the cfg_clk group, a chain runs up the west half
and down the east half in strips of 10 um, so its ends stay near the scan pins
on the south edge. Chain 7 runs from scan_in[7] through the cfg_clk group, the
latch and its core_clk region to scan_out[7].

The lockup latch (``scan_lockup_7``, DLLx1) is clocked by cfg_clk, the clock
that launches into it, and is open while cfg_clk is low. Its D pin takes the
last cfg_clk flop's output and its Q pin drives the scan input of the first
core_clk flop. From a cfg_clk rising edge the latch still drives the old bit
until the falling edge, so a core_clk flop that captures within half a period
of that edge, earlier or later, takes the right bit, and the new bit has the
second half of the period to arrive. In shift both clocks run at 10 ns, so the
crossing keeps about 5 ns less the offset between the two clocks, of hold and
of setup, at SS and at FF. The shift constraints align the two clocks, so no
timing run covers an offset. The crossing therefore needs a bound on the
offset, cfg_clk undivided in shift, one pulse for every core_clk pulse, and
both clocks resting low between capture and shift, which the integration
notes state. The latch's clock pin is on the
cfg_clk net from the port, ahead of any clock gate. In the functional mode the
latch opens at 943 ps, on a core_clk rising edge, and its path to the scan
input is a zero-cycle hold check between the two balanced trees, repaired as
any scan input is. The latch adds no shift cycle. With scan_en low the scan
inputs are not selected. The tester's clocks rest low, so the latch is open
between capture and the first shift edge and the unload carries the captured
bit of the last cfg_clk flop in its place. test_mode does not act on the latch.
The sign-off's structure check lists it as the block's only latch.

In both SDCs scan_in[7] belongs to cfg_clk, because a cfg_clk flop captures
it, and scan_out[7] belongs to core_clk, because a core_clk flop launches it.
The other scan ports belong to core_clk.

A scan input whose flop hangs on another clock net than the flop before it
needs hold buffers, because the derates part the two branches below their
common point, and those buffers switch with the functional data. So after the
clock tree each chain keeps its flops and ends, and every stretch of 64 flops
is regrouped by the clock net at the flops, the groups in order of falling
arrival. Stretches of 256 flops left 315 fewer scan-in hold buffers on the
compact derivative, but their scan wires load the flops' outputs, which switch
with the functional data, and took 0.13 mW more full-load cell power on the
1.06 GHz grade (run record R27). The latch splits chain 7 in two, and each part is regrouped alone
with its own ends, so the latch stays between the last cfg_clk flop and the
first core_clk flop. In 1.0 the chains carried 5,455 hold buffers (run record R09).
The reset synchronizers are the only flops left out. Shift runs at 100 MHz on
both clocks with scan_en high, which also opens every clock gate, and
test_mode bypasses the reset synchronizers during capture.

Sizes and budgets
-----------------

===============  ===========================================================
Item             Plan
===============  ===========================================================
Cells            about 48,000 planned; 42,033 standard cells and ten SRAMs after synthesis at 8 lanes (R07)
Flops            8,153 after synthesis (planned about 6,500), with 60 coarse bounds
Macros           ten fakeram7_256x256, 27,930 um2
Lookup rate      86% in the model at 8 lanes, 70% required at the bench
Power            idle at most 15%, partial load at most 40% of full load
Vt               LVT throughout, SLVT where a path needs it, at most 35% of cells
Static IR drop   3% of each rail
===============  ===========================================================

The SRAM Liberty view is typical only, and every timing or power figure that
rests on it is an estimate.

Speed grade at 1.2 GHz
----------------------

The 1.2 GHz grade, ``bluegill_csm_1200``, is the same RTL laid out at 833 ps
on core_clk and 1,666 ps on cfg_clk, as a drop-in replacement for the 1.06 GHz
grade. Its outline, channels, SRAM places and pins are the 1.06 GHz grade's,
fixed by its settings (``fixed_core``, ``fixed_bank_channel`` and
``pin_table``) rather than derived from its netlist. The port budgets stay in
ps, since the neighbours and the wires do not speed up, which leaves 453, 318,
408 and 726 ps inside the block. The reset inputs are bounded by one period of
the grade, 833 ps.

Synthesis at 833 ps gives the rotator's sums and the lane paths the speed that
the 1.06 GHz grade's synthesis traded for area (placed worst slack -3.9 ps
against -50.9 ps at 943 ps), so the grade needs no change to the RTL. The
SRAM read paths keep 137 ps or more at placement with the 40% derate, so no
register was added at the SRAM outputs. The tree, the SRAMs' early aim and the
hold repair are rebuilt on the grade's netlist by the same scripts. Each SRAM
is taken at 3.4 mW for the static drop.

Compact derivative at 70% utilization
-------------------------------------

The compact derivative, ``bluegill_csm_compact``, is the 1.06 GHz grade's RTL,
clocks, modes, port names and port budgets in an outline about a quarter
smaller, for a chip whose floorplan has a smaller slot for the matcher. It is
not a drop-in replacement: its pins are on the same edges at positions of its
own, and it has its own views. Every rule below is chosen by the level's settings
(``flow/bluegill_csm/grade_compact.tcl``), and without them the floorplan,
placement and spare scripts run exactly the released commands.

Outline. On the frozen netlist the cells and macros take 33,910 um2 before
scan (5,980 of cells and 27,930 of macros). At 70% the core needs 48,443 um2,
which at 1.4 to 1 is 186.0 um high. That is also the least height that two
macro rows and an 18 um band allow (2 x 84 + 18 um). Rounded up to 692 rows,
4 more than a multiple of 8 as in the first floorplan, the core is 186.84 um
high and 4,876 sites (263.304 um) wide, and the die 267.624 x 191.16 um
(51,159 um2, 1.400 to 1). The next legal height, 700 rows, gives 52,322 um2,
outside the specification's die area. The core is therefore fixed at 4,876
sites by 692 rows (``fixed_core``) whatever this level's own synthesis gives;
its netlist takes 33,924 um2, and the floorplan reads 69.8% before scan.

Channels. The channels share 263.304 - 5 x 33.25 = 97.05 um. The rotator,
point input and search controller read and write the point SRAMs and are sized
into the point channel (``point_channel_units``): 2,666 um2 of synthesized
cells at the channel density of 0.5 over both macro rows (2 x 84 um) need
35.7 um with the halos. Each bank channel is sized, as before, from the logic
that feeds its two banks' registers (508 to 519 um2, 16.4 um at most, so the
18 um minimum holds). The remaining 9.8 um is shared by all three channels.

=====================  ====================  ====================
Figure                 1.06 GHz grade        Compact derivative
=====================  ====================  ====================
Core                   305.64 x 217.08 um    263.304 x 186.84 um
Die                    309.96 x 221.40 um    267.624 x 191.16 um
Centre band            49.1 um               18.84 um
Point channel          46.5 um               44.2 um
Bank channels          46.5 um each          26.4 um each
Utilization            51.7% before scan     69.8% before scan
=====================  ====================  ====================

The macro rows, their west-to-east order and the orientations are those of the
first floorplan, since they follow the data flow. The band keeps what must lie
between the rows: the lanes' return registers, the crossbar's last stage and
the score sum. The lanes and their request registers are expected at the inner
ends of the bank channels beside the arbiters.

West pins. The 36 point and 66 result pins do not fit in the band. Between the
halos it is 14.84 um, which holds 35 pins on M4 (every 0.432 um) and 34 on M6
(every 0.448 um). The point SRAMs block only M1 to M4, so the west pins also
take M6 slots over the SRAMs' west ends, in a span of 46 um centred on the band
(``west_pin_span``), nearest the band first and clear of the M6 supply straps.
Pin placement first orders the pins, and the script then moves them to those
slots in the same order: 35 on M4 and 67 on M6, from 77.07 to 114.26 um. Before
any pin is placed the script counts the slots on each edge against its pins and
stops with both counts where they do not fit (``make GRADE=compact
floorplan-pin-fault`` holds the pins to the band and stops on 102 pins for 69
slots). The north pins (107 AXI4-Lite and irq pins for 363 slots, 259 grid pins
for 856) and the 22 south pins fit with room.

Grid pins. Pin placement put the grid pins from 79.8 to 249.1 um, 59 of them
over bank 2. Their wires turned round that bank's north-east corner into the
east bank channel, through the same gcells as 155 wires from the west bank
channel, among them byte selects and crossbar inputs, that run over banks 1
and 2 to the channel's outer end. Only M6 crosses an SRAM, so the global route
ended 14 tracks over on 12 gcell edges there (R25). The script therefore
moves the 259 grid pins to the north slots nearest the east edge of bank 2,
clear of the supply straps, in the order that pin placement gave them
(``grid_pins_east_of_bank``). Packed against the bank's edge, from 205.78 um,
they still left the channel's mouth 2 to 5 tracks over on the release 1.6 tree,
and 3 um clear of the edge 3 tracks, so they start 5 um clear of it
(``grid_pin_gap``) and lie from 210.77 to 267.37 um, over the east bank channel
and bank 3 (run record R27). No other pin moves. The script stops where the
slots east of the bank are fewer than the grid pins.

Power grid. The straps keep the first floorplan's pitches (M5 and M6 every
5.4 um, M7 every 10.8 um, M8 and M9 every 21.6 um), so each cell and SRAM sees
the same grid around it, and the M9 straps over the smaller die are again the
block's supply pins. The ten SRAMs still draw 3 mW each, now in three quarters
of the area, so the drop rises. The flow's own analysis reads 1.49% on VDD and
1.34% on VSS at SS against 0.82% and 0.81% for the 1.06 GHz grade, inside the
3% limit, and the sign-off's figure is in the run record.

Spares. The 60 islands of the released grades do not fit on a 10 by 6 grid
here, whose lattice points in the narrower channels mostly fall on the SRAM
halos and taps. The derivative takes 48 islands on a 12 by 4 grid, near the
released count per area. Neither 4,876 sites nor 692 rows is a whole number of
half pitches, so the lattice steps are rounded up to whole sites and rows and
the lattice is centred on the core (``spare_lattice_round_up``), which keeps
any two islands at least half a pitch apart.
