source [file join [file dirname [info script]] config.tcl]

load_stage $layout_dir/4_cts.odb
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
set_wire_parasitics
set_layout_rules

# global route, which stops on any overflow
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $report_dir/5_route.congestion -verbose
estimate_parasitics -global_routing
timing_summary 5_global_route

detailed_route -output_drc $report_dir/5_route.drc -droute_end_iter 64 -verbose 1

# fill every row
filler_placement $fill_masters
global_connect
check_placement -verbose
save_stage 5_route
