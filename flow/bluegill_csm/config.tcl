set design bluegill_csm
set platform_dir $::env(PLATFORM_DIR)
set layout_dir $::env(LAYOUT_DIR)
set report_dir $::env(WORK_DIR)/reports
file mkdir $layout_dir $report_dir
set netlist $::env(NETLIST)
set sdc_file $::env(FUNC_SDC)

set_thread_count $::env(LAYOUT_THREADS)

foreach library {load netlist checks clock pin_access scan eco} {
    source [file join [file dirname [info script]] .. lib $library.tcl]
}

# libraries
# the flops come from LVT, and SLVT serves the faster logic and the clock buffers
set vt_tags {L SL}
set macro_master fakeram7_256x256
set lib_dir $platform_dir/lib/NLDM
set corner_libs {}
foreach {corner process} {slow SS fast FF} {
    set libs {}
    foreach tag $vt_tags {
        lappend libs \
            $lib_dir/asap7sc7p5t_SEQ_${tag}VT_${process}_nldm_220123.lib \
            $lib_dir/asap7sc7p5t_INVBUF_${tag}VT_${process}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${tag}VT_${process}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_AO_${tag}VT_${process}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${tag}VT_${process}_nldm_211120.lib.gz
    }
    # the SRAM has a typical view only, which the SDCs derate
    lappend libs $lib_dir/$macro_master.lib
    dict set corner_libs $corner $libs
}
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap tag $vt_tags { string cat $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef }]
set macro_lefs [list $platform_dir/lef/$macro_master.lef]
set rc_rules $platform_dir/rcx_patterns.rules
set sequential_masters {^(DFF|SDF|ICG|DHL|DLL)}
set dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDFL* ICG*
    DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*
}
set signal_layers M2-M7
set trunk_layers M6-M7

# floorplan
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set core_utilization 0.53
set aspect_ratio 1.4
set core_margin 2.16
set macro_halo 2.0
set min_row_span 14.0
set channel_density 0.5
set point_x_pattern {u_point_x\W}
set point_y_pattern {u_point_y\W}
set bank_pattern {u_bank\W*(\d)\W}
set pin_layers_h {M4 M6}
set pin_layers_v {M5 M7}
set pin_spacing 0.4
# the released pins stay where chips already route to them, whatever the netlist gives the pin placer
set pin_table [file join [file dirname [info script]] pins_release13.txt]
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# scan
# the reset synchronizer wrapper's two registers stay out of scan
set reset_sync_registers {\.(meta|sync)_q\M}
set scan_plain {^DFFHQNx(\d)_ASAP7_75t_(S?L)$}
set scan_twin {SDFHx\1_ASAP7_75t_\2}
set scan_chains 8
# chain 7 starts with the cfg_clk flops, and a latch on cfg_clk, open while it is low, hands over to core_clk
set cfg_chain 7
set lockup_master DLLx1_ASAP7_75t_L
set chain_strip 10.0
# chains are regrouped by clock net after the tree, in stretches of this many flops; 256 left 315 fewer scan-in
# hold buffers on the compact derivative, but its longer scan wires load the flops' outputs and took 0.13 mW more
# full-load cell power on the 1.06 GHz grade (run record R27)
set chain_window 64

# placement
set place_density 0.6
set port_buffer BUFx4_ASAP7_75t_L

# spare islands, each of these cells and a tie cell that holds their inputs low
set spare_columns 10
set spare_rows 6
set spare_clearance 2.5
set spare_tie TIELOx1_ASAP7_75t_L
set spare_cells {
    inv INVx2_ASAP7_75t_L
    buf BUFx4f_ASAP7_75t_L
    nand2 NAND2x1_ASAP7_75t_L
    nor2 NOR2x1_ASAP7_75t_L
    and2 AND2x2_ASAP7_75t_L
    or2 OR2x2_ASAP7_75t_L
    ao22 AO22x1_ASAP7_75t_L
    flop SDFHx1_ASAP7_75t_L
}

# clock tree and repair, in ps
# The ungated trunk switches every cycle, also in idle. With BUFx12f among the leaf drivers the tree builder sized
# the drivers of the clock-gate clusters by load and put 25 BUFx12f there (17 uW each at TT against 5 to 9 for
# the smaller ones), so its trunk drew 1.02 mW (R18). The long trunk nets take BUFx12f as tree buffers and the
# leaves and gate clusters the smaller cells: the trunk then drew 0.78 mW at tree time on R18's placement, and
# the tree arrived 2 ps earlier (run record R19).
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
set clock_tree_buffer BUFx12f_ASAP7_75t_SL
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set gated_root_buffer BUFx6f_ASAP7_75t_SL
set clock_estimate_layer M5
set clock_balance_corner slow
set sram_gate_master ICGx4_ASAP7_75t_SL
set sram_gate_delay 45.0
# the point SRAMs aim this far ahead of the latest register, which holds the skew to flops and SRAMs near the
# 45 ps that the plan allows, 35 ps inside the limit
set sram_early_pattern {^u_point_[xy]\M}
set sram_clock_span 48.0
set sram_early_weight 3.0
# branches of 48 and 58 um timed within 1 ps of their bank SRAM's target where the nets within 40 um came 12 to
# 14 ps late, and the wire term overstates such branches by 4 to 8 ps, so timed trials choose among them
set sram_gate_reach 60.0
set sram_gate_detour 2.0
# nets timed for each SRAM's gate
set sram_trials 8
# the gates of the registers at these ports and of the work table, which copies the grid table at the start of
# each match, are hung so that their registers meet the clock's mean arrival, each on the best of gate_trials
# timed nets; every gate that lands beyond gate_tolerance of its target is named in the log and the gate report
set aligned_ports {point_* grid_* result_*}
set aligned_register_pattern {^u_registers\.work_table\M}
set gate_trials 4
set gate_tolerance 5.0
# a gate whose best net comes early hangs on it through up to two balance buffers, each about this delay into one
# gate clock pin at SS, and a pad counts as this many ps of miss, since it switches on every edge
set gate_pad_delay 15.0
set gate_max_pads 2
set gate_pad_cost 1.0
# a register that captures from an input port and comes early spends setup slack, of which the port budgets
# leave plenty, while one that comes late needs hold buffers on every bit, so an early miss counts this much
set capture_early_weight 0.5
set clock_wire_delay 0.3
set balance_buffer BUFx4f_ASAP7_75t_SL
set balance_buffer_delay 18.0
set tree_skew 50
# the tree builder aims its leaves at this slew but eases the aim where no other tree holds it, and then
# builds a deeper trunk of smaller buffers; bound it to the aim that release 1.1's tree met
set tree_slew 32.6
set sink_cluster_size 20
set max_insertion 350
set max_skew 80
# The sign-off read hold at FF up to 6.2 ps below the flow's final figure on the same endpoint, over the 26,855
# endpoints within 30 ps of failing on the three released layouts (make hold-gap, run record R27), so the hold
# margin is the next whole ps above that. The sign-off reads setup 10 to 16 ps above the flow's final figure, and
# the setup margin holds the sign-off at +42 ps or more.
set setup_margin 35
set hold_margin 7
# share of the setup slack above the margin that the tree stage gives back as cell power; on the compact
# derivative it took 0.105 mW of full-load cell power and 0.04 mW idle (run record R27)
set power_recovery 100

# routing
set route_adjustments {M2 0.3 M3 0.2 M4 0.1 M5 0.1 M6 0.1 M7 0.1}
# the SRAM's signal pins on M4 end 24 nm short of its supply stripes, and the top's wires keep the layer's 40 nm from them
set macro_pin_layer M4
set macro_pin_clearance 0.040
set fill_masters {}
foreach tag $vt_tags {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_masters ${cell}_ASAP7_75t_$tag
    }
}

# static drop
set drop_corner slow
set drop_activity 0.1
set supply_volts 0.63
set drop_limit_pct 3.0
set macro_power_w 0.003


# a speed grade's own settings
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
    source $::env(GRADE_SETTINGS)
}
