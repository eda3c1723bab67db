Bluegill-CSM interface
======================

Bluegill-CSM matches one laser scan of up to 256 points against a four-level
probability grid. It turns the scan through up to 15 headings, searches a window
of 16 by 16 cell offsets around the prior pose by depth-first branch-and-bound,
and returns the best heading, offset, score and node count. Scans arrive on a
valid/ready point port, the grid on a 256-bit AXI4-Stream port, results leave on
a 64-bit valid/ready port, and the block is configured over AXI4-Lite. This
document specifies what is seen at those ports and registers. Pose, score and
node count are bit-exact against the reference model (``model/csm_model.py``),
which follows the rules given here.

Ports
-----

The point, grid and result interfaces register every input at the boundary and
drive every output straight from a register (skid buffers).

=================  ===  =====  =========  ===============================================
Port               Dir  Width  Clock      Function
=================  ===  =====  =========  ===============================================
core_clk           in   1                 core clock, 943 ps
cfg_clk            in   1                 configuration clock, 1,886 ps
core_rst_n         in   1                 core reset, active low, asynchronous at the pin
cfg_rst_n          in   1                 configuration reset, active low, asynchronous
point_valid        in   1      core_clk   point offered
point_ready        out  1      core_clk   point taken (register)
point_data         in   32     core_clk   x in [15:0], y in [31:16], signed Q8.8 cells
point_first        in   1      core_clk   first point of a scan
point_last         in   1      core_clk   last point of a scan
result_valid       out  1      core_clk   result offered (register)
result_ready       in   1      core_clk   result taken
result_data        out  64     core_clk   result word
grid_tvalid        in   1      core_clk   grid beat offered
grid_tready        out  1      core_clk   grid beat taken (register)
grid_tdata         in   256    core_clk   32 grid cells
grid_tlast         in   1      core_clk   last beat of a grid
axil_aw*                       cfg_clk    awvalid, awready, awaddr[11:0]
axil_w*                        cfg_clk    wvalid, wready, wdata[31:0], wstrb[3:0]
axil_b*                        cfg_clk    bvalid, bready, bresp[1:0]
axil_ar*                       cfg_clk    arvalid, arready, araddr[11:0]
axil_r*                        cfg_clk    rvalid, rready, rdata[31:0], rresp[1:0]
irq                out  1      cfg_clk    interrupt, level, from a register
scan_en            in   1      both       scan shift enable, clock-gate test enable
test_mode          in   1      both       bypasses the reset synchronizers
scan_in            in   8      both       chain inputs; scan_in[7] in cfg_clk, the others in core_clk
scan_out           out  8      both       chain outputs, all in core_clk
=================  ===  =====  =========  ===============================================

The AXI4-Lite port has no protection signals. In the functional mode scan_en
and test_mode are held at 0 and scan_out is not sampled.

Clocks and resets
-----------------

cfg_clk runs at half the rate of core_clk from the same root, and its rising
edges coincide with every other rising edge of core_clk. The two clocks are
timed as synchronous. Only levels cross between the domains: a configuration
write becomes a single core-cycle strobe through a phase bit, and core events
set sticky bits that the cfg_clk side reads and clears. Port timing counts from
the mean clock arrival at the port registers.

Both the assertion and the release of each reset pin pass through a two-flop
synchronizer of the reset level, so that no output changes between clock
edges. Each reset pin must stay low for at least two cfg_clk periods with both
clocks running. A shorter pulse may be ignored. With test_mode at 1 the
synchronizers are bypassed (see Test ports). The sequence is as follows.

* cfg_rst_n is synchronized in cfg_clk and resets the AXI4-Lite channel logic
  and the irq register.
* core_rst_n is synchronized in cfg_clk first. At the cfg_clk edge where that
  synchronized reset rises, the AXI4-Lite ready outputs go low, and they stay
  low while it is high. The core logic is reset by the same signal registered
  once more in core_clk, so the core enters reset one core cycle after the
  slave has closed and leaves it one core cycle before the slave can reopen.
* For a pulse of at least that width, the core enters reset one to three
  cfg_clk cycles plus one core cycle after core_rst_n falls, and leaves it the
  same delay after core_rst_n rises.
* point_ready, grid_tready and result_valid are low while the core is in reset.
  A transfer taken between the fall of core_rst_n and the core's reset goes to
  logic that is not yet in reset and is then cleared by the reset.

Number formats
--------------

============  ======================  =========================================
Quantity      Format                  Notes
============  ======================  =========================================
Point x, y    signed Q8.8             cells, already turned to the prior heading
Cosine, sine  signed Q2.14            1.0 is 0x4000
Prior cell    signed 16-bit integer   cells
Rotated cell  signed 16-bit integer   low 16 bits of the sum
Grid cell     unsigned 8-bit
Offset dx,dy  signed, -8 to 7         cells
Score         unsigned 16-bit         at most 256 x 255 = 65,280
Node count    unsigned 16-bit         at most 5,101
============  ======================  =========================================

Q1.15 is not used for the table because it cannot hold 1.0, the value of the
prior heading's cosine.

Point input
-----------

A point is transferred in a core cycle in which point_valid and point_ready are
both high. A scan has 1 to 256 points. point_first marks its first point and
point_last its last, and one point may carry both. The scan is complete when
its point_last is taken or when its 256th point is taken.

Points are packed 16 to a word: point i of a scan goes to raw word 240 + i/16,
lane position i mod 16, with x in the point SRAM u_point_x and y in u_point_y.
One complete scan can wait in the raw words while the previous scan is
searched. The raw words are held from the end of a scan until the rotation of
its match has read every raw word of its last angle. point_ready is low while
they are held and while the core is in reset. At most two points are taken
after a scan's last point before point_ready falls, and point_ready rises again
at most 8 x W x A core cycles after the match start, for W word pairs of 16
points and A angles. point_ready can also fall for up to three cycles after
every 16th point of a scan, while its word pair waits for the point store.
Otherwise it is high. Points are never lost by backpressure.

The following points are accepted and dropped:

* after a core reset, and after any point with point_last, every point until
  one carries point_first, with no event;
* after a 256th point without point_last, every further point up to and
  including the next one with point_last, each of which sets the event
  scan_overflow.

point_first always starts a new scan with its point. If a scan is under way
(started, not yet complete), the partial scan is discarded and the event
scan_restart is set. A point with point_first during the dropping after a
256th point ends the dropping and sets no event.

Grid stream
-----------

A grid load is 2,048 beats. A beat is transferred in a core cycle in which
grid_tvalid and grid_tready are both high. Beat k holds level k[10:9], row
k[8:2] and column word w = k[1:0] of that row. Byte j of grid_tdata (bits
8j+7 to 8j) is the cell at column x = 32w + j. Rows and columns run from 0 to
127, and x = 0 and y = 0 are the west and south edges.

The block never computes a level. The pooled levels are whatever the sender
sends. The search finds the exhaustive optimum only if every level-h cell
(x, y) is at least the maximum of level 0 over the in-grid cells of
[x, x+2^h) by [y, y+2^h), which is the convention.

The first beat of a load clears grid_loaded and sets grid_loading. grid_tlast
must come on beat 2,047 exactly. Then the load counts: grid_loaded is set,
grid_loading is cleared and the event grid_done is set. grid_tlast on any other
beat, or beat 2,047 without it, sets the event grid_error and leaves the grid
not loaded. After grid_tlast on an earlier beat, the next beat is beat 0. After
beat 2,047 without grid_tlast, the beats up to and including the next one with
grid_tlast are accepted and discarded, and the beat after them is beat 0.
grid_loading stays set until that last discarded beat has been accepted, so no
match starts during the discarded tail.

grid_tready is low from the cycle after a match starts until its result is
written into the result register, and while the core is in reset. Otherwise it
is high.

Result port
-----------

One result is given per scan, in scan order. result_valid rises when the
result is written into the result register and holds with result_data stable
until result_ready is high. The next match can run while a result waits, but
its result is not written until the port is free.

=======  ===========  ==========================================
Bits     Field        Contents
=======  ===========  ==========================================
[7:0]    dx           x offset, signed cells, -8 to 7
[15:8]   dy           y offset, signed cells, -8 to 7
[19:16]  angle        table index of the heading, 0 to 14
[31:20]  zero
[47:32]  score        sum of the N point values at the pose
[63:48]  nodes        node count of the search
=======  ===========  ==========================================

Configuration port
------------------

The AXI4-Lite slave has a 12-bit byte address and 32-bit data. Address bits
[1:0] are ignored. Byte strobes are honoured by every register except COMMIT.
AW and W may come in either order or together. One write and one read may be
outstanding at a time: awready and wready stay low from the acceptance of a
write's address and data until its response is taken, and arready stays low
from the acceptance of a read address until its data is taken. The response is
OKAY (0b00) or SLVERR (0b10). A read returns the value that the register holds
in the core cycle before rvalid rises, and a write takes effect before its
response.

All registers except the channel logic and the irq register are in the core_clk
domain and are cleared by a core reset (to 0, except ID).

==========  ================  ==========  =============================================
Address     Name              Access      Fields
==========  ================  ==========  =============================================
0x000       ID                RO          [7:0] LANES, [15:8] banks (8), [31:16] 0xC5A1
0x004       STATUS            RO          [0] grid_loaded, [1] grid_loading, [2] busy,
                                          [3] cfg_pending, [4] scan_waiting,
                                          [5] result_valid
0x008       EVENTS            RW1C        [0] done, [1] grid_error, [2] scan_overflow,
                                          [3] scan_restart, [4] grid_done
0x00C       IRQ_ENABLE        RW          [4:0] as EVENTS
0x010       COMMIT            WO          any write, whatever its byte strobes, sets
                                          cfg_pending, reads 0
0x014       ANGLES            RW staging  [3:0] angle count, 1 to 15
0x018       PRIOR_ANGLE       RW staging  [3:0] prior angle index, below ANGLES
0x01C       PRIOR_CELL        RW staging  [15:0] prior_x, [31:16] prior_y, signed cells
0x020       SEARCH_CYCLES     RO          core cycles of the last match
0x024       POINTS_EVALUATED  RO          node count x points of the last match
0x028       RESULT_LO         RO          last result word [31:0]
0x02C       RESULT_HI         RO          last result word [63:32]
0x080 + 4a  TABLE[a]          RW staging  a = 0 to 14: [15:0] cos, [31:16] sin, Q2.14
==========  ================  ==========  =============================================

Unlisted bits read as 0 and ignore writes. busy is high from a match's start
until its result is written. scan_waiting is high while a complete scan waits in
the raw words, and is cleared with cfg_pending. result_valid mirrors the port. A
STATUS bit or event follows the point or grid beat that causes it within 8 core
cycles, or, for a point held in the skid buffer, within 8 core cycles of the
raw words' release. SEARCH_CYCLES counts core cycles from the cycle after the
match start cycle to the cycle in which the result is written (the cycle
before result_valid rises), both included, modulo 2^32. POINTS_EVALUATED is
updated one cycle after that. RESULT_LO and RESULT_HI hold the last result
written into the result register.

Staging and commit
~~~~~~~~~~~~~~~~~~

ANGLES, PRIOR_ANGLE, PRIOR_CELL and TABLE are staging registers. A match uses a
working copy that is loaded from them in the cycle after its start cycle, which
also clears cfg_pending. Writes after that affect only the next match. The
sender writes the next scan's configuration at any time while cfg_pending is 0,
then writes COMMIT.

* A write to a staging register while cfg_pending is 1 is ignored and answered
  SLVERR.
* COMMIT while cfg_pending is 1, or with ANGLES = 0, or with PRIOR_ANGLE not
  below ANGLES, is ignored and answered SLVERR.
* A write to an RO register, and any access to an address not listed, is
  answered SLVERR. A read of an address not listed returns 0.

The prior angle's table entry is normally cos 0x4000, sin 0.

Events and interrupt
~~~~~~~~~~~~~~~~~~~~

An event sets its EVENTS bit, which stays set until a write with a 1 in that
bit position clears it. irq is OR(EVENTS & IRQ_ENABLE), registered in cfg_clk.

=============  ===========================================================
Event          Set when
=============  ===========================================================
done           a result is written into the result register
grid_error     grid_tlast comes on a beat other than 2,047, or not on 2,047
scan_overflow  a point is dropped after a 256th point without point_last
scan_restart   point_first cuts a scan short
grid_done      a load ends correctly on beat 2,047
=============  ===========================================================

Matching
--------

Match start
~~~~~~~~~~~

A match starts in the first core cycle in which all of these hold:

#. a complete scan waits in the raw words;
#. a configuration is committed (cfg_pending = 1);
#. the grid is loaded and no load is under way (no beat buffered or being
   written);
#. no beat is taken on the grid port in that cycle, and grid_tready was high in
   that cycle;
#. the previous match has finished its search.

Rule 4 gives the DMA at least one cycle after every match in which it can start
a load. A load that starts then runs to its end before the next match starts.

Rotation
~~~~~~~~

The rotator turns each point (x, y) by table entry a (cos, sin) in exact
integer arithmetic:

* xr = x * cos - y * sin and yr = x * sin + y * cos (Q10.22, at most 34 bits);
* cell(v) = (v + 2^21) >> 22, an arithmetic shift, which rounds to the nearest
  cell with ties towards +infinity;
* X = cell(xr) + prior_x and Y = cell(yr) + prior_y, kept as 16-bit two's
  complement.

For example a point at x = +0.5 cells (0x0080) at the prior heading gives
xr = 2^21 and lands on cell prior_x + 1, and x = -0.5 lands on prior_x.

Lookup
~~~~~~

A candidate is (a, h, dx, dy): angle a, level h (0 to 3) and offset (dx, dy).
It covers the leaf offsets dx to dx + 2^h - 1 and dy to dy + 2^h - 1. For every
point, with (X, Y) rotated by angle a:

* cx = X + dx and cy = Y + dy, computed without overflow;
* if cx <= -2^h, cx > 127, cy <= -2^h or cy > 127, the point contributes 0;
* otherwise it contributes grid level h at row max(cy, 0), column max(cx, 0).

A coordinate c with -2^h < c < 0 reads cell 0, because cell 0 of level h covers
every grid cell of the window [c, c + 2^h). This keeps every coarse score an
upper bound near the west and south edges. The score of a candidate is the sum
of its N point values.

Search
~~~~~~

The leaf window is dx and dy from -8 to 7. Poses and nodes are ordered by the
key (angle, dy, dx), lowest first. The node count counts every scored
candidate.

#. Score the prior pose (PRIOR_ANGLE, level 0, 0, 0). It is the best so far.
#. Score the coarse candidates: every angle a below ANGLES at level 3 with
   (dx, dy) in {-8, 0} x {-8, 0}. Their scoring order does not matter.
#. Order this coarse list by score (the node's bound) descending, ties by the
   key ascending.
#. Take the coarse nodes in that order. A node whose bound is below the best
   score is pruned, and so is the rest of the list. Otherwise it is expanded
   and the stack is run to empty before the next coarse node is taken.
#. Expanding a node at level h scores its four children at level h - 1, at
   (dx, dy), (dx + s, dy), (dx, dy + s) and (dx + s, dy + s) with
   s = 2^(h-1). A leaf (level 0) replaces the best when it is scored if its
   score is higher, or equal with a lower key. Children at level 1 or above are
   pushed so that they pop in descending bound order, ties by the key
   ascending.
#. A popped node whose bound is below the best score at the moment of the pop
   is pruned. Otherwise it is expanded.
#. The search ends when the coarse list is exhausted or pruned. The result is
   the best pose, its score and the node count.

A bound equal to the best score is expanded. The node count is at most
1 + 4 x ANGLES x 85 (5,101 with 15 angles). On a conventionally pooled grid it
is at least 13 + 4 x ANGLES, because the coarse node that contains the prior
pose then always expands down to a leaf.

Lookup rate
~~~~~~~~~~~

The lookup rate is measured at the ports on back-to-back 256-point scans over
15 angles on a loaded grid, with points offered as fast as they are taken and
result_ready high. It is the sum of node count x points over the results after
the first, divided by LANES (from ID) times the core cycles between the first
and the last result_valid. Rotation, point input and search all count. The
requirement is at least 70%.

The rate depends on the grid and the scans, because each bank serves one word a
cycle, and a grid that puts every lane on one bank gives far less. The
requirement applies to the testbench's sustained workload (``+test=workload``,
seed 1), which loads one grid and then matches eight scans.

* Grid. Level 0 holds a square wall on rows and columns 6 and 121, four inner
  walls and six square boxes of 2 to 8 cells placed at random. A wall cell is
  255, a cell at a squared distance of at most 2, 5 or 10 from a wall cell is
  at least 180, 90 or 30, and every other cell is 0. Levels 1 to 3 are pooled
  from level 0 by the convention above.
* Scans. Each scan has 256 points, cast as rays from a true pose to the centre
  of the first wall cell, one in a random direction within each 256th of the
  circle, with up to 0.4 cells of noise in each axis. The prior cell is drawn
  from 24 to 100 in each axis, the 15 table angles are 0.6 degrees apart with
  PRIOR_ANGLE 7, and the true pose lies at a random angle and at an offset of
  -7 to 6 cells in each axis.

Meeting requests
----------------

This section gives the outcome wherever two requests meet on one address or
resource, or states that the order is free.

==================================  =======================================================
Case                                Outcome
==================================  =======================================================
Two lanes ask for one bank word     Both are served by the same read. Lanes asking
                                    for other words of the bank wait, round robin.
                                    The order is free because a score is a sum.
Grid load against a search          A match starts only under the match start rules.
                                    A load never runs during a search, because grid_tready
                                    is low from the cycle after the start to the result.
                                    A load started before a start runs to its end first.
Next scan against rotation and      The next scan's points are taken only after the
search on the point SRAMs           rotation has read every raw word of its last angle,
                                    and go to raw words 240 to 255, which the search never
                                    reads. Inside the block, lookup reads, rotator access
                                    and point writes use separate cycles.
Staging write or COMMIT during a    Allowed while cfg_pending is 0. It changes the staging
match                               registers only. The working copy of the running match
                                    never changes.
Staging write or COMMIT while       Ignored, SLVERR. A match start and an accepted staging
cfg_pending is 1                    write cannot meet, because a start needs cfg_pending 1.
Event and its W1C clear in one      The event wins and the bit stays 1.
core cycle
Read and write in one cycle         Served in either order. A read of the register being
                                    written may return the old or the new value, and no
                                    other register's value depends on the order.
Undefined address                   Write ignored, SLVERR. Read returns 0, SLVERR.
Result waiting when a search ends   The search writes its result only when the result
                                    register is free. Until then the match is still
                                    running (busy high, grid_tready low), and the next
                                    match waits under rule 5.
==================================  =======================================================

Reset of one domain
-------------------

A cfg reset alone ends every AXI4-Lite transaction without a response and
clears irq. A write whose data has already passed to the core domain takes
effect; one that has not, has none. The configuration, the events, the grid and
any running match are untouched. irq rises again from the events after the
reset if an enabled event is still set.

A core reset alone closes the AXI4-Lite slave first (its ready outputs go low),
then clears every core register: the staging and working configuration,
cfg_pending, the events, the counters and the result register. It ends the
running match, clears grid_loaded and grid_loading, and forgets any scan in the
raw words. A write that had already passed to the core was performed before
the reset and is cleared by it with the rest of the configuration. A write
accepted before the slave closed but not yet passed to the core is held,
performed after the core leaves reset, and answered OKAY or SLVERR as if it had
come then. A read accepted before the slave closed is answered with the value it
sampled, which may be a reset value. After the reset the point input drops
points until one carries point_first, and the grid loader takes the next beat
as beat 0. A sender that was interrupted recovers through point_first and
grid_tlast: a grid cut by the reset ends in grid_error at its grid_tlast and
the following load counts.

No SRAM clock edge occurs while the core reset is high and scan_en is low,
because each SRAM's clock gate takes ce & ~core_reset as its enable. An SRAM
access presented in the cycle before the core enters reset is therefore not
performed, so no grid bank or point store word is written once the reset has
reached the core. Every source of an SRAM access leaves reset inactive, so no
access is presented in the first cycle after the core reset ends. From the
next cycle the enable is ce alone, and the first access takes place: a grid
beat offered in the first cycle after the reset ends is written into its bank
and is read by the next match. Release 1.1 performed the access presented in
the cycle before the reset at the reset's first edge.

First cycle after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset. The ready
outputs are registers and rise at the earliest one cycle of their clock after
their reset ends. An access offered in the first cycle after a reset ends is
therefore held by its sender, as the protocols require, and accepted when
ready rises. It is served as in normal operation: a point with point_first
starts a scan, a grid beat is beat 0 of a load, and an AXI4-Lite access is
answered normally.

Test ports
----------

scan_en shifts the eight scan chains and enables every clock gate. Chains 0 to
6 hold core_clk flops. Chain 7 shifts the cfg_clk flops first and then
core_clk flops, through a lockup latch on cfg_clk that is open while cfg_clk is
low and adds no shift cycle. In shift both clocks run at 100 MHz with one
cfg_clk pulse for every core_clk pulse, their rising edges within 2.5 ns of
each other, and both rest low between capture and shift. With test_mode at 1
the reset pins drive the synchronous resets directly, so each domain is reset
at its next clock edge. The reset synchronizers are the only flops outside the
chains.

Each SRAM has a clock gate of its own, which passes a clock edge only in a
cycle in which that SRAM is read or written. scan_en opens these gates as well,
so in shift every SRAM is clocked with whatever enable, write and address the
chains hold, and the grid and point store contents are undefined after a scan
test, as the grid_loaded bit must then be cleared by a core reset.
