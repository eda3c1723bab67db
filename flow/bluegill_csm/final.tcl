source [file join [file dirname [info script]] config.tcl]

load_stage $layout_dir/5_route.odb
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
set_wire_parasitics
set_layout_rules

extract_parasitics -for_timing -ext_model_file $rc_rules
timing_summary 6_routed
# extracted wires can push slews and loads over the library's limits, which the ECO also repairs
set electrical [sta::max_slew_violation_count]
incr electrical [sta::max_capacitance_violation_count]
incr electrical [sta::max_fanout_violation_count]
puts "electrical violations after routing: $electrical"
# the ECO always runs, since the sign-off's own extraction reads slews a little above this one's
source [file join [file dirname [info script]] eco.tcl]

# checks
check_placement -verbose
check_macro_placement
check_supplies
with_output_to_variable text { detailed_route -check_only -output_drc $report_dir/6_final.drc }
puts $text
regexp {Number of violations = (\d+)} $text -> violations
puts "router violations: $violations"
check_antennas -report_file $report_dir/6_final.antenna

# static drop, each SRAM at its full read power and the logic at a plain activity
set_power_activity -global -activity $drop_activity
foreach macro [macro_insts] {
    set_pdnsim_inst_power -inst [$macro getName] -power $macro_power_w
}
set drops {}
foreach net {VDD VSS} {
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply_volts : 0.0}]
    with_output_to_variable text {
        analyze_power_grid -net $net -corner $drop_corner -voltage_file $report_dir/6_final.$net.voltage \
            -error_file $report_dir/6_final.$net.errors
    }
    puts $text
    regexp {Worstcase IR drop:\s+([-\d.e]+)\s*V} $text -> drop
    lappend drops $net [expr {100.0 * $drop / $supply_volts}]
}
set channel [open $report_dir/6_final.drop w]
dict for {net percent} $drops {
    set verdict [expr {$percent > $drop_limit_pct ? "over the limit of $drop_limit_pct%" : "within the limit"}]
    puts $channel [format "static drop on %s: %.2f%% of %.2f V, %s" $net $percent $supply_volts $verdict]
}
close $channel
puts [read [open $report_dir/6_final.drop]]

estimate_parasitics -placement
report_clock_tree $report_dir/6_final.clock
extract_parasitics -for_timing -ext_model_file $rc_rules
timing_summary 6_final
report_checks -path_delay max -group_path_count 20 -format full > $report_dir/6_final.paths
report_checks -path_delay min -group_path_count 20 -format full > $report_dir/6_final.hold
report_design_area

save_stage 6_final
write_def $layout_dir/6_final.def
write_verilog $layout_dir/6_final.v
