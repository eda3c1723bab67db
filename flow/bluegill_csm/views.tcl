source [file join [file dirname [info script]] config.tcl]

# one corner a session, so that each timing view carries only its own corner's delays
set view_corner $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir
set corner_libs [dict create $view_corner [dict get $corner_libs $view_corner]]

load_stage $layout_dir/6_final.odb
set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_wire_parasitics
extract_parasitics -for_timing -ext_model_file $rc_rules

write_timing_model -library_name ${design}_$view_corner -corner $view_corner $views_dir/${design}_$view_corner.lib

# the corner-free views come from the slow session
if {$view_corner eq "slow"} {
    write_spef $views_dir/$design.spef
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
    write_verilog $views_dir/$design.v
}
