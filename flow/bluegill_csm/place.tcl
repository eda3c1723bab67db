source [file join [file dirname [info script]] config.tcl]

load_stage $layout_dir/2_floorplan.odb
read_constraints $sdc_file
set_wire_parasitics
set_layout_rules

# a first placement gives the chains their order
global_placement -density $place_density
source [file join [file dirname [info script]] scan_stitch.tcl]

global_placement -incremental -timing_driven -density $place_density
estimate_parasitics -placement
# every switching port meets a buffer, so that the port sees one known cell
buffer_ports -inputs -outputs
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
check_placement -verbose

check_macro_placement
check_constrained
check_supplies
estimate_parasitics -placement
timing_summary 3_place
report_checks -path_delay max -group_path_count 20 -format full > $report_dir/3_place.paths
report_design_area
save_stage 3_place
