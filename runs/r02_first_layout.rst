R02: first layout of the real netlist
=====================================

Commit 87a396c (flow) on the netlist of R01, ``make layout`` at four threads,
3 min 54 s from floorplan to GDS.

The placement stage stopped on two unconstrained endpoints: the first stages of
the reset synchronizers had no input delay on the reset pins, only a maximum
delay. The functional SDC now gives the reset pins a zero input delay next to the
bound, so that the synchronizers' D pins are timed.

The first timed run then showed three paths at -186 ps at SS, all from
``core_rst_n`` to ``axil_awready``, ``axil_wready`` and ``axil_arready``::

    core_rst_n -> u_resets ... OA222x2 -> axil_awready   slack -186 ps (max delay 943, output delay 940)

Synthesis had merged the test_mode bypass of the reset synchronizer into an
OA222 gate, so the timer could not see that ``test_mode = 0`` closes the path.
In the functional mode the reset pins reach outputs only through that bypass, so
a false path from the reset pins to the outputs was added, with that reason
beside it. All other paths met.

===================== ============ ============
Figure                Before       After
===================== ============ ============
Placed WNS at SS      -235 ps      -21 ps (R03)
Routed WNS at SS      -186 ps      +22.7 ps (R03)
Worst register path   +3.5 ps      +22.7 ps (R03)
===================== ============ ============

Other figures of this run: core 299.2 x 217.1 um (die aspect 1.371), 53.0% starting
utilization, hold +28 ps at SS and +10 ps at FF, core_clk insertion 316 ps at
SS. The outline check failed on the die's aspect (1.371 against 1.4 within 2%),
so the floorplan now takes the width from the rounded height (commit d4987f9).
Router DRC was 0; the sign-off DRC was not run in this run.
