Integration notes
=================

Bluegill-CSM is delivered as one hard macro, ``bluegill_csm``, of 309.96 by
221.40 um, or as its compact derivative of 267.624 by 191.16 um (see Compact
derivative). ``make views`` writes its views from the final layout into
``build/views/`` (the 1.2 GHz grade's into ``build/views_1200/``, see Speed
grades, and the compact derivative's into ``build/views_compact/``), and
``make signoff`` writes them as well. Figures below come from the layout of commit ca200ee (sign-off run R12,
release 1.1) unless another run is named. Releases 1.2 to 1.6 keep the pins,
the outline and the power grid of 1.1 on the 1.06 GHz grade; their own figures
are in the releases page (``doc/releases.rst``) and in their run records.

Speed grades
------------

The block comes in two speed grades of the same top module, ``bluegill_csm``.
The 1.06 GHz grade (core_clk 943 ps, sign-off level ``bluegill_csm``) is
release 1.3. The 1.2 GHz grade (core_clk 833 ps, cfg_clk 1,666 ps, level
``bluegill_csm_1200``) is a drop-in replacement: the same RTL and function,
outline, pins, layers, power grid and SRAM places, and the same port budgets
in ps. Its pins are placed from a table of release 1.3's pins
(``flow/bluegill_csm/pins_release13.txt``, written by
``scripts/pin_table.py``), and ``make GRADE=1200 check-dropin`` compares its
abstract LEF with the 1.06 GHz grade's, pin by pin.

=======================  ================================  ===================================
Item                     1.06 GHz grade                    1.2 GHz grade
=======================  ================================  ===================================
make                     ``make ...``                      ``make GRADE=1200 ...``
Design description       ``design.json``                   ``designs/bluegill_csm_1200.json``
Constraints              ``constraints/bluegill_csm.*``    ``constraints/bluegill_csm_1200.*``
Layout settings          ``flow/bluegill_csm/config.tcl``  the same, then ``grade_1200.tcl``
Sign-off configuration   ``signoff/bluegill_csm.toml``     ``signoff/bluegill_csm_1200.toml``
Layout folder            ``build/bluegill_csm/``           ``build/bluegill_csm_1200/``
Views                    ``build/views/``                  ``build/views_1200/``
SRAM derate in the SDCs  40%                               40%
Reset bound              943 ps                            833 ps
=======================  ================================  ===================================

Both grades' views have the same file names, so a chip swaps grades by taking
the other folder: the GDS, LEF, both Liberty models, netlist, SPEF and the SDC
of each mode and corner go together, since the timing models and SDCs hold the
grade's clock arrivals. The neighbours keep their port budgets, and the chip's
clock must meet the grade's period on both clocks, with cfg_clk at half rate
from the same root as before. The grade's static drop is taken with each SRAM
at 3.4 mW (the same energy per read at the faster clock).

Compact derivative
------------------

The compact derivative (level ``bluegill_csm_compact``, ``make GRADE=compact
...``) is the 1.06 GHz grade's RTL, function, clocks, modes, port names and
port budgets in a smaller outline, for a chip whose slot for the matcher is
about a quarter smaller. It is not a drop-in replacement for either grade.

=======================  ==============================================  ===========================================
Item                     1.06 GHz grade                                  Compact derivative
=======================  ==============================================  ===========================================
make                     ``make ...``                                    ``make GRADE=compact ...``
Design description       ``design.json``                                 ``designs/bluegill_csm_compact.json``
Constraints              ``constraints/bluegill_csm.*``                  ``constraints/bluegill_csm_compact.*``
Layout settings          ``flow/bluegill_csm/config.tcl``                the same, then ``grade_compact.tcl``
Sign-off configuration   ``signoff/bluegill_csm.toml``                   ``signoff/bluegill_csm_compact.toml``
Views                    ``build/views/``                                ``build/views_compact/``
Die                      309.96 x 221.40 um (68,625 um2)                 267.624 x 191.16 um (51,159 um2)
Core                     305.64 x 217.08 um                              263.304 x 186.84 um, 2.16 um margins
SRAM derate in the SDCs  40%                                             40%
Spare islands            60 (10 by 6)                                    48 (12 by 4)
=======================  ==============================================  ===========================================

What differs for a chip that takes the derivative:

* Outline. The die is 267.624 by 191.16 um, 1.4 to 1, and the supply pins are
  again the M9 straps at a 21.6 um pitch, over the smaller die.
* Pins. Each port is on the same edge as in the grades (point and result west,
  AXI4-Lite, irq and grid north, clocks, resets and test south), at positions
  of its own. The 102 west pins lie between 77.07 and 114.26 um from the south
  edge: 35 on M4 within the band between the macro rows and 67 on M6, which
  also run over the point SRAMs' west ends. The chip's routes to them therefore
  come in on M4 and M6 over a span of about 37 um, not the released grades'
  15 um band. The AXI4-Lite and irq pins lie west of bank 0 (79.60 um). The
  259 grid pins (grid_tvalid, grid_tready, grid_tlast and grid_tdata[255:0])
  lie east of bank 2, from 210.77 to 267.37 um, over the east bank channel and
  bank 3. The LEF of ``build/views_compact/`` gives every pin's box.
* Pins moved in release 1.6. Every grid pin moved east: in release 1.5 the
  grid pins lay from 79.79 to 249.13 um, grid_tvalid and grid_tready at the
  west end and grid_tlast at 131.33 um. They keep their order along the edge.
  No other pin moved, so a chip that took release 1.5 changes only its grid
  stream routes.
* Views. The derivative ships its own GDS, LEF, Liberty models at SS and FF,
  netlist, SPEF and the SDC of each mode and corner, with the same file names
  as the grades' views. Its timing models and SDCs hold its own clock
  arrivals, so no view of either grade stands in for it.
* Neighbours and clocks. The port budgets, the clocks (core_clk 943 ps,
  cfg_clk at half rate from the same root), the reset bound and the scan shift
  clock are the 1.06 GHz grade's.

Views
-----

===============================  ===================================================
View                             Contents and how it is made
===============================  ===================================================
``bluegill_csm.gds``             the merged layout: standard cells as instances of
                                 the kit's cells, the router's wires and vias, and
                                 each fakeram7_256x256 as an empty cell of that name
                                 with its outline only (see below)
``bluegill_csm.lef``             abstract written from the final database, with
                                 every used layer blocked over the die, pins on the
                                 edges and the VDD and VSS straps on M9
``bluegill_csm_slow.lib``        timing model at SS, 0.63 V, 100 C
``bluegill_csm_fast.lib``        timing model at FF
``bluegill_csm.v``               routed netlist, scan chains included
``bluegill_csm.spef``            parasitics extracted from the routing
``bluegill_csm.func.slow.sdc``   functional mode constraints at SS, stand-alone
``bluegill_csm.func.fast.sdc``   functional mode constraints at FF, stand-alone
``bluegill_csm.shift.slow.sdc``  scan shift constraints at SS, stand-alone
``bluegill_csm.shift.fast.sdc``  scan shift constraints at FF, stand-alone
===============================  ===================================================

Each timing model is written in a session that loads only its own corner, so
that the fast model never carries slow delays. The constraints used for the
models leave out the functional SDC's driving cells, which would otherwise
count into every arc. The SRAMs have a typical view only, so every figure of
these models that passes through an SRAM is an estimate.

The project's SDCs take the port budgets from the mean clock arrival at the
port registers, which a procedure of the sign-off installation computes once
the tree is built: each input and output delay counts from the clock arrival
at the register nearest the mean, as ``-reference_pin``, a setup budget from
that register's late arrival and a hold budget from its early one. Chip
integration does not have the procedure, so each call is replaced by the
register that it picks. The sign-off times one corner a session, and the
procedure picks again in each: registers whose mean of early and late arrival
lies equally near the mean can differ by 2 ps in the spread between the two,
and in shift, where scan_en holds every clock gate open and the timer passes no
clock edge through a gate, only a dozen registers have a clock, and on R18's
layout the two corners' picks lay 7 ps apart, with no register within 5 ps of
both. So each
mode has an SDC for each corner, written by ``make views`` in a session of the
open timer that loads only that corner, the views' netlist and SPEF and the
LEFs, as the sign-off and the view check time the block
(``flow/bluegill_csm/views_sdc.tcl``). On the layout of R35:

=====  ========  ===================================================  ============================================
Mode   Clock     Reference register (clock pin), SS and FF            SS / FF: early, late (mean of the registers)
=====  ========  ===================================================  ============================================
func   core_clk  ``u_rotator.latch_y[248]$_DFF_P_``                   214.7, 249.6 (232.2) ps
                 ``u_rotator.latch_y[24]$_DFF_P_``                    138.8, 159.9 (149.4) ps
func   cfg_clk   ``u_axil.read_address[0]$_DFF_P_``                   191.0, 220.6 (205.4) ps
                 ``u_axil.write_data[18]$_DFF_P_``                    122.3, 139.7 (131.0) ps
shift  core_clk  ``u_grid_loader.match_go$_SDFF_PP0_``                213.0, 249.8 (231.6) ps
                 ``u_grid_loader.match_busy$_DFFE_PP_``               143.2, 164.2 (153.7) ps
shift  cfg_clk   ``u_axil.write_phase$_DFFE_PP_``                     188.1, 215.6 (201.9) ps
                 ``u_axil.irq_q$_DFF_P_``                             123.0, 140.4 (131.4) ps
=====  ========  ===================================================  ============================================

The header of each hand-off SDC lists its registers and arrivals. Up to
release 1.3's R18 the hand-off had one SDC a mode, with one register for both
corners picked in a session that loaded both; ``make check-views`` failed on
R18's views by 1.76 ps in func at SS and 7.23 ps in shift at FF.

``make check-views`` reads the LEF and both Liberty models as a macro in a
small wrapper, as a user would. It holds the 490 signal pins and their
directions to the netlist and to the GDS labels, and the port timing (input
setup and hold, clock to output) to the routed block with its SPEF. The
largest difference was 0.60 ps at SS and 0.57 ps at FF on R35's views
(tolerance 2 ps). The hand-off SDCs of each mode and corner time the block with
the same port slacks as the mode SDCs, to the 0.01 ps of the listing, on R35's
layout (tolerance 1 ps in both modes). ``make check-views-fault`` shows the check
failing on a copy with one setup arc shifted by 20 ps, one pin direction
flipped and the shift SDCs of the two corners swapped.

Time the model with propagated clocks. With ideal clocks the timer subtracts
the model's clock-tree tables (178 to 287 ps at SS) from every check and arc.
The model's setup and hold checks already hold the block's 5% OCV and the
SRAM's 40% derate, and its delay arcs hold none: the top applies its own 5%
cell derate to the macro and nothing to its checks. The models have no hold
arcs on core_rst_n and cfg_rst_n, whose hold the SDC does not time, and no arcs
on axil_araddr[1:0], axil_awaddr[1:0] (not connected), scan_en and test_mode
(held at 0 in the functional mode).

SRAMs in the GDS
----------------

The platform gives fakeram7_256x256 no drawn layout. The block's GDS references
each of the ten memories as a cell named ``fakeram7_256x256`` that holds only its
outline, so that chip assembly merges the memory's own layout by that name. The
sign-off takes these cells as black boxes drawn from their LEF pins, and checks
spacing and shorts of the top's metal against them.

The memory's signal pins on M4 end 24 nm short of its own supply stripes (130
pins on each memory are in line with a stripe). The top's wire into each of
those pins overlaps it by 8 nm from the outside, so that no metal of the block
comes within the layer's 40 nm of the memory's stripes. A memory layout
merged in place of the abstract must match its LEF pins.

Pins
----

Signal pins are on three edges, on M4 and M6 on the west edge and on M5 and M7
on the north and south edges:

==========  =====  ==================================================================
Edge        Pins   Ports
==========  =====  ==================================================================
West        102    point_valid, point_ready, point_first, point_last, point_data[31:0],
                   result_valid, result_ready, result_data[63:0]
North       366    grid_tvalid, grid_tready, grid_tlast, grid_tdata[255:0], the
                   AXI4-Lite slave (axil_*), irq
South       22     core_clk, cfg_clk, core_rst_n, cfg_rst_n, scan_en, test_mode,
                   scan_in[7:0], scan_out[7:0]
==========  =====  ==================================================================

The point input and result ports face the point filter and the pose engine on
the west, and the grid stream and register ports face the DMA and the fabric on
the north. Signal wiring uses M1 to M7. M8 and M9 carry power only.

Clocks
------

core_clk runs at 943 ps. cfg_clk must come from the same root at half the rate,
its rising edges on every other core_clk rising edge, and the block times the
paths between the two domains as synchronous. Both trees are built inside the
block. In R12 the mean arrival at the port registers is 226.0 ps at SS,
173.9 ps at TT and 145.9 ps at FF on core_clk, and 206.9, 159.0 and 133.0 ps
on cfg_clk. Insertion delay to every flop and SRAM clock pin is at most
270.9 ps at SS, with 45.5 ps of skew (``make check-clock-tree``). Each SRAM's
clock passes a clock gate of its own, which opens only in cycles in which the
SRAM is read or written. The SRAM clock pins arrive at 205.5 to 235.7 ps at
SS.

The port budgets of the specification (380 ps point input, 515 ps grid stream,
425 ps result, 940 ps AXI4-Lite and interrupt) count from that mean arrival.
A neighbour whose port registers are balanced to the same insertion delay at
each corner meets them. The port registers inside the block lie within 16.8 ps
of the mean on core_clk and 3.6 ps on cfg_clk (R12, func, SS).

Resets
------

core_rst_n and cfg_rst_n are asynchronous at the pins and are synchronized
inside on both edges by cfg_clk flops. They can be asserted at any time and in
either order. Each reset pin must stay low for at least two cfg_clk periods
with both clocks running. A shorter pulse may be ignored. A core reset alone
first closes the AXI4-Lite slave and then resets the core, so the fabric never
sees a write answered and lost. The senders on the point and
grid ports must restart at a scan's first point and at a grid's first beat
after a core reset, as the interface specification describes. Both reset pins
are timed by a maximum delay of one core period (943 ps) to their synchronizers
in the functional mode, with no clock latency counted.

Test
----

scan_en shifts eight chains of 1,018 or 1,019 flops from scan_in[n] to
scan_out[n], so a load or unload takes 1,019 shift cycles. Chains 0 to 6 hold
core_clk flops. Chain 7 holds the 101 cfg_clk flops and then core_clk flops
(917 in the released layout), with a lockup latch on cfg_clk between them that
adds no shift cycle, so scan_in[7] is timed against cfg_clk and every scan_out
against core_clk. The chains are stitched by placement, so their order follows
the layout and the clock tree and is written into the routed netlist, latch
included (``scan_lockup_7``, a transparent element for pattern generation). The
kit's scan flop has only an inverted output, so a chain with an odd number of
flops inverts from input to output. The chain lengths and which chains invert
are those of the routed netlist (``make check-scan-shift`` prints them).

Chain 7 sets four conditions on the tester's clocks:

* cfg_clk runs undivided in shift, at 100 MHz like core_clk, with one pulse for
  every core_clk pulse; at half rate chain 7 would lose every second cfg_clk bit.
* The rising edges of the two clocks at the pins stay within 2.5 ns of each
  other, which keeps about 2.4 ns across the lockup latch at SS and FF.
* Both clocks rest low between capture and the first shift edge, so that the
  latch is open and passes the captured bit of the last cfg_clk flop.
* Capture may pulse either clock or both.

The latch's clock pin hangs on the cfg_clk tree from the port, behind no clock
gate. The four reset synchronizer flops are on no chain.
test_mode bypasses the reset synchronizers for capture, and scan_en opens
every clock gate, the SRAMs' included, so the SRAM contents are undefined after
a scan test.

Spare cells
-----------

The layout carries 540 spare cells in 60 islands on a grid over the core (see
the plan, Spare cells). An island's cells are named ``spare_iNN_KIND``, with
NN from 00 to 59 and KIND one of inv, buf, nand2, nor2, and2, or2, ao22 and
flop, and its TIELOx1 ``spare_iNN_tie`` drives the net ``spare_iNN_low``. A
spare is unused while every input is on its island's tie net and its output
is open. Spares and tie nets are marked dont_touch, so repair leaves them
alone. ``make check-spares`` lists them by kind, the spares in use, and the
largest distance from any register or SRAM clock gate to an island.

A later change in metal alone is a script of its own on the signed-off
database, run by make into a layout folder of its own, with the procedures of
``flow/lib/eco.tcl``:

=========================  ===================================================
Procedure                  Use
=========================  ===================================================
``unused_spares KIND``     the spares of one kind whose inputs are still on
                           their tie net and whose outputs are open
``nearest_spare``          of a list of spares, the one nearest to a point
                           (Manhattan distance, database units)
``begin_metal_change``     the incremental global route, started ahead of the
                           first change of a connection
``reconnect_pin``          one pin moved to a net, through the dont_touch marks
                           of the spare and its tie net; returns the nets whose
                           wiring changes
``finish_metal_change``    the old wires of the touched nets removed, the
                           incremental global route ended, a detailed route
                           with the fill in place, and the SRAM pin ends pulled
                           back as in the base flow
``add_reference_cell``     a new cell in the synthesized netlist, connected
                           like the spare that it stands for
=========================  ===================================================

The change finds the nets to change by query, takes the nearest unused spare of
the kind needed, and moves its inputs from the tie net to the functional nets
and its output to its load. No cell is added, moved or resized. The reference
netlist is the signed-off ``1_synth.v`` with a new cell for each spare put to
use (``add_reference_cell``), written out by ``write_verilog``, and the change's
RTL must be proved equal to it with the project's equivalence step before
sign-off. The change gets a sign-off configuration of its own that includes
this one's limits, names the changed RTL, the reference netlist as
``files.synth`` and the changed layout, and holds the result against the
signed-off DEF with a ``[frozen]`` table that keeps base_layers, placement,
pins, pin_order and outline. ``make check-spares CHECKS_SPARES_USED=...`` then
lists the spares in use. Release 1.2 was made this way (commit 33a3c50).

A spare flop has its clock pin tied low. A change that uses one connects the
clock pin to the leaf net of a nearby register of the same clock and gate,
which adds one load to that leaf buffer, and checks insertion and skew again
with ``make check-clock-tree``.

Power
-----

VDD and VSS are the block's M9 straps (1.6 um wide at a 21.6 um pitch), which
the parent's grid lands on. With every strap fed and each SRAM drawing 3 mW,
the block's own static drop is 0.43% on VDD and 0.42% on VSS (R12), so it uses
about a seventh of the specification's 3% per rail. The parent must keep the
drop of its own grid to the block's pins within 2.5%.

Block power at TT with the testbench's own activity is 26.88 mW at full load,
2.66 mW idle and 7.76 mW at partial load, of which the standard cells draw
11.63, 1.37 and 3.53 mW (``doc/power_table.rst``, R12). The SRAM part rests on
the macro's typical view and is an estimate. The SRAMs draw their clock energy
only in cycles in which they are enabled, so their power follows the lookup
load: 45 to 48% of cycles per bank at full load, none when idle.
