Integration notes
=================

Bluegill-CSM is delivered as one hard macro, ``bluegill_csm``, with the views
that ``make views`` writes into ``build/views/``:

=========================  ===================================================
View                       Contents
=========================  ===================================================
``bluegill_csm.gds``       layout, standard cells as instances; the ten
                           fakeram7_256x256 cells are left as the kit's
                           abstracts and must be replaced by the memory
                           supplier's layout at chip assembly
``bluegill_csm.lef``       abstract, with every used layer blocked over the
                           die and pins on the edges
``bluegill_csm_slow.lib``  timing model at SS, 0.63 V, 100 C
``bluegill_csm_fast.lib``  timing model at FF
``bluegill_csm.v``         routed netlist
``bluegill_csm.spef``      extracted parasitics of the routed netlist
``*.func.sdc``,            constraints of the functional and the scan shift
``*.shift.sdc``            modes
=========================  ===================================================

Each timing model is written in a session that loads only its own corner, from
the functional constraints less their driving cells, so that the port driver
does not count into the arcs. The SRAMs have a typical view only, so every
figure of these models that passes through an SRAM is an estimate.

Placement and pins
------------------

The die is 309.96 by 221.40 um. Point input and result pins are on the west
edge, facing the point filter and the pose engine. The grid stream, AXI4-Lite
and interrupt pins are on the north edge. Clocks, resets, scan_en, test_mode
and the scan ports are on the south edge. Signal pins and wiring use M1 to M7.
M8 and M9 carry power only, and the M9 straps (1.6 um wide, 21.6 um pitch) are
the block's VDD and VSS pins. The parent drops its own straps onto them.

Clocks
------

core_clk and cfg_clk must come from one root, cfg_clk at half the rate with
its rising edges on every other core_clk rising edge. The block is timed with
both clocks created on its pins, and the paths between the domains are timed
as synchronous. The block's own tree has a mean insertion delay of about
260 ps at SS (see the README for the measured figure), and the port budgets
count from that mean arrival: a neighbour whose registers are balanced to the
same latency meets the specification's external delays (380 ps point input,
515 ps grid stream, 425 ps result, 940 ps AXI4-Lite and interrupt).

Resets
------

core_rst_n and cfg_rst_n are asynchronous at the pins and synchronized inside
on both edges. They may be asserted at any time and in either order. A core
reset alone first closes the AXI4-Lite slave and then resets the core, so the
fabric never sees a write answered and lost. The senders on the point and grid
ports must restart at a scan's first point and at a grid's first beat after a
core reset, as the interface specification describes.

Test
----

scan_en shifts eight chains: scan_in[0..6] to scan_out[0..6] on core_clk and
scan_in[7] to scan_out[7] on cfg_clk, at 100 MHz. The chains are stitched by
placement, so their order follows the layout and is written into the routed
netlist. The kit's scan flop has only an inverted output, so a chain may
invert from input to output; ``make check-scan-shift`` reports each chain's
length and polarity. test_mode
bypasses the reset synchronizers for capture, and scan_en opens every clock
gate.

Power
-----

The static drop inside the block is measured with every M9 strap fed and each
SRAM at 3 mW. The specification's 3% per rail is shared between the block and
the parent's grid, so the parent keeps its own drop to the block's pins within
3% less the block's figure in the README.
