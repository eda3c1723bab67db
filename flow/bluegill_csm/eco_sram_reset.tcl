source [file join [file dirname [info script]] config.tcl]

# a metal-only change on the base layout: each SRAM clock gate's enable becomes ce & ~core_reset, through a
# spare AND2 of a nearby island; no cell is added, removed, moved or resized
load_stage $::env(BASE_LAYOUT_DIR)/6_final.odb
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
set_wire_parasitics
set_layout_rules
set block [ord::get_db_block]

set levels [core_reset_levels $eco_reset_register]
set reset_nets [lmap net [dict keys $levels] { expr {[dict get $levels $net] == 0 ? $net : [continue]} }]
puts "core reset distribution: [dict size $levels] nets, [llength $reset_nets] of them low in a core reset"

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# unused spare AND2s: both inputs still on their island's tie net
set spares {}
foreach inst [$block getInsts] {
    if {[regexp $eco_spare_pattern [$inst getName]] && [[$inst findITerm A] getNet] eq [[$inst findITerm B] getNet]
        && [[$inst findITerm Y] getNet] eq "NULL"} {
        lappend spares $inst
    }
}
puts "unused spares matching $eco_spare_pattern: [llength $spares]"

global_route -start_incremental
set touched {}
set records {}
foreach gate [sram_clock_gates] {
    set ce [[$gate findITerm ENA] getNet]
    set here [centre [$gate getBBox]]

    set best {}
    foreach spare $spares {
        set far [distance $here [centre [$spare getBBox]]]
        if {$best eq {} || $far < [lindex $best 1]} {
            set best [list $spare $far]
        }
    }
    if {$best eq {}} {
        error "no spare left for [$gate getName]"
    }
    lassign $best spare spare_distance
    set spares [lsearch -all -inline -not -exact $spares $spare]
    set at [centre [$spare getBBox]]

    set best {}
    foreach reset $reset_nets {
        foreach pin [$reset getITerms] {
            set far [distance $at [centre [$pin getBBox]]]
            if {$best eq {} || $far < [lindex $best 1]} {
                set best [list $reset $far]
            }
        }
    }
    lassign $best reset reset_distance

    set tie [[$spare findITerm A] getNet]
    set enable [mask_gate_enable $gate $spare $reset]
    lappend touched $ce $reset $tie $enable
    lappend records [format "%-28s %-18s %6.1f um  ce %s  reset %s (%.1f um)" [$gate getName] [$spare getName] \
        [microns $spare_distance] [$ce getName] [$reset getName] [microns $reset_distance]]
}
set touched [lsort -unique $touched]
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $report_dir/eco_sram_reset.drc -droute_end_iter 64 -verbose 1
pull_back_macro_pin_ends $macro_pin_layer $macro_pin_clearance
global_connect

set channel [open $report_dir/eco_sram_reset.spares w]
puts $channel [join $records \n]
puts $channel "nets touched: [join [lsort [lmap net $touched { $net getName }]] {, }]"
close $channel
puts [join $records \n]

# checks
check_placement -verbose
check_macro_placement
check_supplies
with_output_to_variable text { detailed_route -check_only -output_drc $report_dir/eco_final.drc }
puts $text
regexp {Number of violations = (\d+)} $text -> violations
puts "router violations: $violations"
check_antennas -report_file $report_dir/eco_final.antenna
extract_parasitics -for_timing -ext_model_file $rc_rules
timing_summary eco_final
with_output_to_variable paths {
    foreach record $records {
        set gate [lindex $record 0]
        report_checks -path_delay max -through [get_pins [lindex $record 1]/Y] -format full
        report_checks -path_delay min -through [get_pins [lindex $record 1]/Y] -format full
    }
}
set channel [open $report_dir/eco_sram_reset.paths w]
puts $channel $paths
close $channel
report_checks -path_delay max -group_path_count 20 -format full > $report_dir/eco_final.paths
report_checks -path_delay min -group_path_count 20 -format full > $report_dir/eco_final.hold

save_stage 6_final
write_def $layout_dir/6_final.def
write_verilog $layout_dir/6_final.v
