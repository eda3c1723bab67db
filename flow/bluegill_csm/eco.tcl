# repair on the routed layout: the touched nets are routed again, the rest stays
remove_fillers
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $report_dir/6_eco.drc -droute_end_iter 64 -verbose 1
pull_back_macro_pin_ends $macro_pin_layer $macro_pin_clearance
filler_placement $fill_masters
global_connect
extract_parasitics -for_timing -ext_model_file $rc_rules
timing_summary 6_eco
