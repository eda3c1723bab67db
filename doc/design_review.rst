Design review
=============

The architecture plan was reviewed against the statement of work before any
design work, by reviewers who had no part in it and were given only those two
documents. Each finding below is a fault shown with a concrete case. The plan
and the specification (the interface specification and the plan in this
folder) were then fixed. Findings R1 to R12 come from that review, and S1 to S6
from a second reading of the fixed plan. Findings G1 to G6 come from the same
kind of review of the SRAM clock gates of release 1.1, given the statement of
work, the plan and the change, before the RTL was changed. Findings G7 to G12
come from the review of release 1.2's change (the reset term in the SRAM clock
gate's enable, added through spare cells), made the same way before the RTL
and the layout were changed. The reviewer simulated the change on the RTL and
timed the intended connection on the 1.1 layout, with wires estimated from
placement. Findings K1 to K8 come from the review of release 1.3's scan
chains (eight balanced chains, chain 7 crossing from cfg_clk to core_clk
through a lockup latch), given the statement of work, the plan and the change
before it went into the flow. The reviewer worked shift across the crossing at
SS and FF, the capture cycle, test_mode with both resets held and the first
shift after a functional reset through the change, simulated capture and
unload on a small netlist with a good, a missing and two wrong latches, and
ran the changed checks on the 1.2 layout. Findings V1 to V5 come from the
review of the plan for the 1.2 GHz speed grade (``bluegill_csm_1200``) and its
limits, made by reading, before the grade's constraints and settings were
written. Findings C1 to C3 come from the review of the plan for the
compact derivative (``bluegill_csm_compact``) and its limits, made by reading
and arithmetic before its settings were written.

Bench runs are named by their plusarg, and all twelve pass on the RTL in the
sign-off's bench check (run record R03). Model tests are functions of
``model/test_model.py`` and pass (``python3 model/test_model.py``, 12 passed).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Points rotated to cells (4, 40..55) with 250 in column 0: the coarse
       node (-8, 0) reads level 3 at x = -4, drops every point and is pruned
       with bound 0, though leaf (-4, 0) scores 4,000 against the prior pose's
       1,600.
     - serious
     - At level h a coordinate c with -2^h < c < 0 reads cell 0. Only
       c <= -2^h or c > 127 scores 0.
     - model test_edge_case and test_workload_cases against exhaustive
       search; ``+test=edges``
   * - R2
     - core_rst_n falls between two edges, the registered readies are still
       high at the next edge, a point and a beat are taken into logic under
       reset, and a table write is answered OKAY and lost.
     - serious
     - Every reset is synchronized on both edges. The core reset closes the
       AXI4-Lite slave at a cfg_clk edge before the core enters reset one core
       cycle later. A held write is performed after the reset. The readies are
       low while the logic behind them is in reset.
     - ``+test=resets``
   * - R3
     - A core reset after beat 700 of a load makes the loader count beat 701
       as beat 0 and mark a mixed grid loaded; the point input takes a
       scan's tail as a scan.
     - serious
     - A load counts only with grid_tlast on beat 2,047; otherwise
       grid_error and a restart after grid_tlast. point_first marks a scan,
       and points are dropped after a core reset until one carries it.
     - ``+test=resets``, ``+test=edges``
   * - R4
     - A one-cycle core event launched on an odd core edge is never seen by
       cfg_clk, and a cfg_clk write strobe seen for two core cycles starts a
       scan twice.
     - serious
     - Only levels cross. Events are sticky bits cleared from the cfg_clk
       side. A write becomes one core-cycle strobe through a phase bit.
     - ``+test=crossings``
   * - R5
     - A second load starts during rotation, and at beat 1,000 the search
       starts on the still-set loaded flag and reads two grids.
     - serious
     - The first beat clears grid_loaded. A match starts only on a loaded
       grid with no load under way, and grid_tready is low during a match.
     - ``+test=grid_vs_match``
   * - R6
     - Rotation at one point a cycle cannot overlap the previous search:
       2,336 lookup cycles in 6,176 gives 38%, while a figure taken from the
       first lookup reports over 90%.
     - serious
     - The rate is measured at the ports between the first and the last
       result. Two points a cycle, prior angle first, angle a+1 rotated while
       angle a's coarse candidates are scored.
     - throughput model ``python3 model/csm_rate.py``: 86.0% (office) and
       86.5% (corridor) at 8 lanes; ``+test=workload`` FIGURE
       lookup_rate_pct 74 (R03)
   * - R7
     - The kit's tree reaches about 300 ps in LVT, two gate levels add 45 to
       83 ps at SS, and far SRAM clock pins add about 84 um of branch: 345 to
       385 ps against 350 ps.
     - serious
     - Clock and address pins face the centre band, the trunk runs on M6 and
       M7 with SLVT buffers, and no sink is more than one gate deep.
     - ``make check-clock-tree`` on every flop and SRAM clock pin at SS, TT and
       FF (R05), and the sign-off's clocks check
   * - R8
     - The limit of 96,000 cells lets synthesis reach twice the planned
       48,000 cells unnoticed.
     - serious
     - None. The figure is a ceiling against runaway synthesis. The lane count
       is set to come nearest 48,000 and the count is reported against the
       plan.
     - first synthesis, cell count by unit in run record R01
   * - R9
     - A 257th point without point_last goes to raw word 256, which wraps to
       word 0 under the running search.
     - minor
     - The 256th point ends the scan, and the rest up to point_last are
       dropped and flagged scan_overflow.
     - ``+test=edges``
   * - R10
     - point_last travels with a point, so a scan of no points has no
       encoding.
     - minor
     - A scan has 1 to 256 points. One point may carry point_first and
       point_last.
     - ``+test=edges``
   * - R11
     - At 12 lanes a corridor scan in consecutive rows never merges, eight
       banks serve at most eight lookups a cycle, and the rate is 62%.
     - minor
     - The lane count is set from the model's rate with a corridor scan.
       The model shows 61.1% at 12 lanes and 73.3% at 10, capped by the point
       feed at 8/LANES, and 86.5% at 8, the chosen count.
     - ``python3 model/csm_rate.py --workload corridor``;
       ``+test=bank_stress``
   * - R12
     - Children bounds 900, 800, 300 and 200 with best 700, and the 900
       subtree finds 850: a test at push expands the 800 child and a test at
       pop prunes it, so node counts differ by 4.
     - minor
     - The prune test is made when a node is taken from the coarse list or
       the stack, against the best score at that moment.
     - model test_prune_at_pop (17 nodes at pop, 21 at push);
       ``+test=edges``
   * - S1
     - A core reset alone drops the AXI4-Lite ready outputs between cfg_clk
       edges, so a master that sampled ready high completes a handshake that
       the slave never saw, and the fabric hangs.
     - serious
     - Both edges of every reset are synchronized, and the core reset is
       seen in cfg_clk first, so the slave closes at a cfg_clk edge before
       the core enters reset.
     - ``+test=resets``
   * - S2
     - The next scan's prior pose and table can be written only between two
       matches, and no status shows when that is safe, so a write lands in a
       running match.
     - serious
     - Staging registers, COMMIT and cfg_pending. The match runs on a working
       copy, loaded as the interface specification's Staging and commit
       section states. A staging write or COMMIT while cfg_pending is 1 is
       refused with SLVERR.
     - ``+test=workload``, ``+test=edges``
   * - S3
     - Port delays counted from the ideal clock edge ignore that the
       neighbours' registers also see their clock about 350 ps late, so inputs
       are timed 350 ps optimistic and outputs 350 ps pessimistic.
     - serious
     - The constraints time the ports from the mean clock arrival at the
       registers (at_mean_arrival), so the budgets count from there.
     - sign-off port budgets and timing (slack, clocks and sdc checks of R03)
   * - S4
     - A grid beat and a match start in the same cycle, so the first lookups
       read a grid that the loader has begun to overwrite.
     - serious
     - The match start rule: no beat taken in the start cycle, grid_tready
       high in it, and a load that starts before a match runs to its end.
     - ``+test=grid_vs_match``
   * - S5
     - The sine and cosine format was open, and Q1.15 cannot hold 1.0: at
       the prior heading 0x7FFF puts a point at x = +0.5 cells on cell 0
       instead of cell 1.
     - minor
     - Signed Q2.14, 0x4000 = 1.0, with the rounding of the interface
       specification.
     - model test_half_cell and test_rounding; ``+test=edges``
   * - S6
     - The order of coarse expansion was open, so the RTL and the model could
       expand coarse nodes in different orders and report different node
       counts.
     - minor
     - The coarse list is taken in descending bound order, ties by angle,
       then dy, then dx.
     - model test_random_cases; node counts checked in ``+test=edges`` and
       ``+test=workload``
   * - G1
     - The change said that the SRAM clock is stopped during a core reset. The
       core reset is itself a register, and the ce registers clear only at the
       first edge at which it is high, so that edge still clocks the access
       presented in the cycle before (in ``+test=resets`` seed 1, 4 of 13 core
       resets have an access at that edge, two of them writes).
     - minor
     - Release 1.1 stated that the clock runs at most once, at the first edge
       of a core reset. Release 1.2 fixes it: the gate's enable is
       ce & ~core_reset, added to the 1.1 layout in metal alone.
     - testbench check of SRAM clock edges in every core reset, seen to fail
       on 1.1's RTL (run record R15); sign-off bench and gate-level runs of
       release 1.2 (R15)
   * - G2
     - The first version tied the gate's test enable low and masked the enable
       with scan_en, while the interface specification still said that scan_en
       opens every clock gate. A shift test written from the specification
       would expect the SRAMs clocked in shift.
     - minor
     - scan_en drives the gate's test enable, as on every register gate, so in
       shift the SRAMs are clocked as in 1.0 and the specification holds. The
       interface specification now says that the SRAM contents are undefined
       after a scan test.
     - ``make check-scan-shift``; sign-off timing in the shift mode
   * - G3
     - With the scan_en mask, the shift behaviour had no test: the testbench
       never raises scan_en, so a mutant that drops the mask passes every
       bench run.
     - minor
     - The mask was removed (G2). A mutant of the gate's test enable is equally
       invisible to the locked testbench and is listed if it survives.
     - sign-off mutant check (run record R12)
   * - G4
     - The change quoted more than 300 ps of enable slack on every SRAM.
       Against the gate's own clock, which comes earlier than the SRAM pin by
       the gate's delay, the point SRAMs keep about 225 ps.
     - minor
     - The plan gives the enable slack measured on the 1.1 layout.
     - setup to the gates' enable pins at SS (run record R12)
   * - G5
     - The flow took the gate's delay as 30 ps, about half of the ICGx4's
       57 ps at SS into the SRAM pin, so the SRAM pins would land about 12 ps
       later than aimed.
     - minor
     - The gate is placed on SLVT, and the flow measures its delay with the
       timer before it picks the tree net for it.
     - ``make check-clock-tree`` (insertion and skew to every flop and SRAM
       clock pin)
   * - G6
     - With the test enable tied low, case analysis on scan_en stops the SRAM
       clocks in the shift mode, so the timer gives the SRAM pins and the 1,328
       flops fed only from the SRAM read-outs no timed path in that mode.
     - moderate
     - Fixed with G2: the gates are open in shift, as in 1.0.
     - sign-off constrained and slack checks in the shift mode (run record
       R12)
   * - G7
     - No port shows the change: a dropped write is always written again
       before use, so 1.1's RTL, which is the mutant without the reset term,
       passes every bench run with the same figures as 1.2.
     - moderate
     - The testbench counts the clock edges of each SRAM through the SRAM's
       simulation model and fails on any edge while the core reset is high
       and scan_en is low.
     - ``+test=resets`` and every run that applies a core reset, failing on
       1.1's RTL and passing on 1.2's (run record R15); sign-off mutants
   * - G8
     - The reset distribution mixes both polarities through inverting repair
       buffers, and net names do not show which is which. The nearest reset
       net to banks 4 to 7 is active high (bank 4: 17.5 um against 33 um for
       the nearest active-low net), and with it the SRAM would never be
       clocked.
     - moderate
     - The change script walks the distribution from the test bypass and
       counts inversions, and takes only nets that are low in a core reset.
     - sign-off equivalence of the changed layout with 1.2's RTL (R15)
   * - G9
     - The reset distribution ends west of x = 174 um, so banks 2, 3, 6 and 7
       need reset wires of 57 to 88 um from their spare AND2.
     - minor
     - No repeater is needed: the wires were routed with the rest of the
       change, and the enable paths keep their slack.
     - the change's route and sign-off timing at SS and FF (R15)
   * - G10
     - In scan capture with test_mode high and core_rst_n low, 1.1 clocked
       the SRAM with ce and wrote the word; with the change the gate stays
       closed. The plan said that ce alone decides.
     - minor
     - The plan's table of SRAM clock conditions states that ce and the reset
       pin decide in capture.
     - plan, SRAM clock gates
   * - G11
     - Three statements of the change were wrong or untestable: no clock edge
       in reset holds only with scan_en low (a shift clocks the SRAMs); no
       access can be presented in the first cycle after the core reset,
       since every ce source leaves reset low; and "ce and not core reset"
       read as "ce rather than the reset".
     - minor
     - The interface specification and the plan say "with scan_en low", give
       the enable as ce & ~core_reset, and state that the first access comes
       one cycle after the reset ends and takes place.
     - testbench check that a grid beat offered in the first cycle after each
       core reset is written and read back (R15)
   * - G12
     - The plan quoted 1.1's enable slack. The AND2 and its wires take 30 to
       56 ps off each enable path at SS.
     - minor
     - The plan gives the slack measured on the changed layout.
     - setup and hold to the gates' enable pins through the spares (R15)
   * - K1
     - The change was written against the configuration of release 1.2's
       metal-only change, whose ``[frozen]`` table keeps base layers and
       placement; a new latch and re-cut chains cannot pass it.
     - major
     - The change went onto release 1.3's single configuration, which has no
       ``[frozen]`` table, with the latch under ``[[allow]]``.
     - ``signoff validate``; the whole sign-off of release 1.3 (R18)
   * - K2
     - The placed-design check counted the latch as a flop off the chains and
       failed ``scan_exempt`` on a layout with the latch.
     - minor
     - A latch on a chain is not counted as a flop off the chains.
     - ``make checks``, with a fault of a latch on no chain
   * - K3
     - The placed-design check did not hold where the latch stands: a latch
       inside the cfg_clk group with the crossing left bare passed, and the
       balance check was never seen failing.
     - minor
     - The latch must stand between the last cfg_clk flop and the first
       core_clk flop of chain 7.
     - ``make checks``, with faults of a latch moved into the cfg_clk group
       and a chain 30 flops longer
   * - K4
     - No test left shift: the claim that capture and the first shift edge
       lose or double no bit at the latch rested on reasoning.
     - minor
     - The project's shift check captures with one clock pulsed and unloads.
     - ``make check-scan-shift`` and its self-tests with no latch, a latch of
       the wrong phase and one on the wrong clock
   * - K5
     - The crossing needs cfg_clk undivided in shift, one pulse for every
       core_clk pulse, a bound on the offset between the rising edges and
       both clocks low between capture and shift; none of this was written down, and the plan said
       "whatever the skew". With cfg_clk at half rate chain 7 loses every
       second cfg_clk bit.
     - minor
     - The plan, the interface specification and the integration notes state
       the conditions, with the rising edges within 2.5 ns, which keeps
       about 2.4 ns across the lockup latch.
     - plan, Test; integration notes, Test
   * - K6
     - The design note put the latch's clock pin on the last cfg_clk flop's
       clock net; the flow puts it on the cfg_clk net from the port.
     - minor
     - The plan names the port net, ahead of any clock gate.
     - plan, Test
   * - K7
     - No equivalence run covered the latch.
     - minor
     - None needed if the checks pass: in the functional mode the latch drives
       only a deselected scan input.
     - ``make eqcheck-place`` in CI; the sign-off's equiv, rtl and structure
       checks (R18)
   * - K8
     - The plan said shift takes as many cycles as the mean chain holds, and
       the integration notes fixed chain 7's split and the inverting chains,
       which follow the placement.
     - minor
     - Shift takes 1,019 cycles, the longest chain; the split and the
       inverting chains are read from the routed netlist's listing.
     - plan, Test; integration notes, Test
   * - V1
     - The first limits scaled the port budgets with the period (grid 455 ps
       against 515). The DMA and its wire do not speed up, so an input signed
       off with 350 ps inside the block has 290 ps left in the chip.
     - major
     - The grade keeps the budgets in ps (380, 515, 425 and 940 ps), leaving
       453, 318, 408 and 726 ps inside.
     - the grade's sign-off port checks (R21)
   * - V2
     - The SRAM view is typical only and was derated 10%. The kit's cells are
       1.34 to 1.54 times slower at SS than at TT, so a bank read at 833 ps
       could leave 15 ps before setup and OCV.
     - major
     - Every level derates the SRAMs 40% early and late. A placed trial at
       833 ps showed every SRAM path with 137 ps or more of setup slack, so no
       register at the SRAM outputs was added and the RTL is the same for
       both grades.
     - placed trial T1 and the grade's sign-off at SS (R21);
       ``make sram-risk`` on release 1.3 (0 of 4,004 SRAM endpoints fail at
       40%, worst +187.3 ps); the 1.06 GHz grade's sign-off at 40% (R35)
   * - V3
     - A grade SDC that keeps the 943 ps reset bound passes sign-off, and the
       reset can reach point_ready after the point filter has sampled it.
     - major
     - The grade's functional SDC bounds the reset inputs by its own period,
       833 ps.
     - the sign-off's constrained and sdc checks (R21);
       ``checks/tests/sdc_reset_cases.py`` in ``make checks-selftest``, which
       fails on the grade's SDC with the 943 ps bound
   * - V4
     - Reusing the 1.06 GHz tree, the point SRAMs' aim and the hold repair
       would leave u_point_y's enable with 19 ps at 833 ps, and SLVT swaps
       shorten minimum paths where hold has 15.6 ps.
     - major
     - The tree, the SRAMs' aim and the hold repair are rebuilt by the same
       scripts on the grade's netlist.
     - ``make GRADE=1200 check-clock-tree`` and the sign-off's hold at FF
       (R21)
   * - V5
     - The plan laid out the released grade again for changes that only the
       faster grade needs.
     - minor
     - The released grade is unchanged; the faster grade is chosen by
       ``GRADE=1200`` with its own design description, SDCs, settings and
       configuration.
     - release 1.3's layout rebuilt byte-equal (6_final.def md5 743545ee)
       on the final commit (R22)
   * - C1
     - The band of the 692-row core is 14.84 um between the macro halos and
       holds 69 pins at the released spacing, against 102 point and result
       pins, so pin placement stops at the floorplan; the band cannot grow
       inside the outline.
     - major
     - The west pins take the band's M4 and M6 slots and further M6 slots over
       the point SRAMs' west ends (``west_pin_span`` of 46 um), and the
       floorplan script counts the slots on each edge against the pins before
       placing them.
     - the derivative's floorplan with all 102 west pins placed (35 on M4, 67
       on M6) and its sign-off (R25); ``make GRADE=compact
       floorplan-pin-fault``, which stops on 102 pins for 69 slots, in CI
   * - C2
     - Sizing the point channel from its logic in the shared floorplan script
       would move banks 0 to 6 of both released grades, nothing compared a
       released layout with its digest, and the floorplan check read the
       shared 53% target.
     - major
     - Every rule of the derivative is chosen by its own settings; the 1.2 GHz
       grade's settings fix its point channel at 46.46 um; CI compares both
       released grades' floorplan and placement DEFs with digests recorded
       from release 1.4; the checks merge each level's settings.
     - ``make check-release-layout`` for both grades in CI, whose fault test
       fails on an SRAM moved by one site (``make checks-selftest``); both
       released layouts rebuilt byte-equal (743545ee, ebfd048b) in the release
       run R26
   * - C3
     - The plan's height rule gives 700 rows, over the die-area goal, once the
       cells before scan grow 5% over the frozen netlist, and the first goal
       range admitted a 684-row outline that the rule never makes.
     - major
     - The derivative's settings fix the core at 4,876 sites by 692 rows, the
       locked die-area goal admits only that core, and the utilization check
       holds the measured figure to 70% within 1.5 points.
     - the sign-off's goals (51,159 um2, 1.400:1, R25);
       ``make GRADE=compact check-utilization`` (71.00%), whose self-test
       fails on a released layout at 52.62%
