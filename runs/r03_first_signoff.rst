R03: first whole sign-off run
=============================

Commit d4987f9 (flow with the 1.4:1 die), netlist of R01, ``make layout`` in
4 min 41 s at four threads, then ``signoff run signoff/bluegill_csm.toml -j 11``
in 38 minutes. Verdict: SIGNOFF FAIL, 23 checks passed; structure, crossings,
drc, slack and electrical failed, and record was open.

Figures from the report: setup slack in the functional mode +30.5 ps at SS and
hold +9.0 ps at FF; core_clk latency 258 ps and skew 58 ps; port skew 30.2 ps;
clock slew 27.6 ps; static drop 0.72%; die 309.96 x 221.40 um; 57,004 placed
cells at 54.9% utilization; router violations 0; cell power 11.9 mW and macro
power 60.6 mW on the workload at TT; lines 100% and branches 99.0% covered;
mutants 100% and 90% caught (bars 26 of 30 and 14 of 20); lookup rate 74%.

The failures::

    fail unread_input: axil_araddr[0], axil_araddr[1], axil_awaddr[0], axil_awaddr[1]
    fail constant_output: axil_bresp[0], axil_rresp[0]
    fail unlisted/func: 2141 crossings with no [[crossing]] entry: u_axil.write_address[9] (cfg_clk) to u_registers.write_error (core_clk) ...
    fail reset/core_rst_n: core_rst_n reaches u_axil.u_ar_gate.u_icg.ENA, which is no flip-flop ... and 1443 more
    fail slew/func/SS: 4 pins over; worst u_lookup.u_bank[2].u_extract.u_gate.u_icg/ENA 0.3709 ns (at most 0.32)
    fail port_buffers: 7 ports meet logic with no buffer or pad between: axil_awvalid, axil_bready, ...
    fail output_setup/shift/SS: -0.51709 ns (at least 0), cfg_rst_n to axil_awready
    fail rule/M4.S.2: 388 of 'Min. horizontal spacing between M4 : 40nm' at (35.36, 74.75) ...

Diagnosis and fixes (commit ed2fe19):

- The two low address bits are ignored and bit 0 of each response is always 0,
  as the interface specification states. Both are listed under ``[[allow]]``.
- The two clocks come from one root with aligned edges, and the SDC times them
  together. The configuration declares them related.
- The reset pins reached logic through the test_mode bypass, which synthesis had
  merged into an OA222 gate, where constant propagation from ``test_mode = 0``
  could not close it. The bypass is now a wrapper with a separate AND2 cell for
  the pin's term, kept through synthesis, and the false path from the reset pins
  to the outputs (which hid the same fault in the timer) is removed. The shift
  mode's bound on the resets becomes the period less the output budget, since
  the tester holds them steady while the chains shift.
- The placement now runs ``buffer_ports``, and the routed stage runs its ECO
  (``repair_design`` then timing repair) whenever slew, capacitance or fanout
  misses remain after extraction.
- The M4.S.2 markers all lie at SRAM pin edges, between the end of an SRAM
  supply stripe and the start of a signal pin 24 nm away. They are studied in
  R04.

What was not run: the project's own checks on this layout (they ran on the
layout of 05:58, see checks/).
