source [file join [file dirname [info script]] config.tcl]

load_stage $layout_dir/2_floorplan.odb
read_constraints $sdc_file
set_wire_parasitics
set_layout_rules

# a first placement gives the chains their order
global_placement -density $place_density
source [file join [file dirname [info script]] scan_stitch.tcl]

global_placement -incremental -timing_driven -density $place_density
source [file join [file dirname [info script]] spares.tcl]
estimate_parasitics -placement
# every switching port meets a buffer, so that the port sees one known cell
buffer_ports -inputs -outputs
# ports that the functional constraints hold constant are left out above, and each gets its buffer here
set block [ord::get_db_block]
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$port getName] in $clock_ports} {
        continue
    }
    set bare [lmap iterm [$net getITerms] { expr {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]] ? [continue] : $iterm} }]
    if {[llength $bare] > 0} {
        insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name [$port getName]_buffer \
            -net_name [$port getName]_buffered
    }
}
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
