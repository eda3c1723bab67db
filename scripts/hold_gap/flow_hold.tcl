# worst hold slack per endpoint at the fast corner, as the final stage times a routed layout
source [file join [file dirname [info script]] .. .. flow bluegill_csm config.tcl]

set mode $::env(HOLD_GAP_MODE)
if {$mode ni {func shift}} { error "HOLD_GAP_MODE is $mode, not func or shift" }
set mode_sdc [expr {$mode eq "func" ? $sdc_file : $::env(SHIFT_SDC)}]

# a copy of the layout, never written back
load_stage $::env(HOLD_GAP_DB)
set ::clock_tree_built 1
read_constraints $mode_sdc
set_propagated_clock [all_clocks]
set_wire_parasitics
set_layout_rules
extract_parasitics -for_timing -ext_model_file $rc_rules

set worst [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e12}]
puts [format "hold_gap: flow %s fast hold_wns %.1f ps" $mode $worst]

# an endpoint in several path groups appears once per group, and the comparison keeps the worst
set table [open $::env(HOLD_GAP_TABLE) w]
puts $table [join {endpoint slack_ps startpoint group cell} \t]
set count 0
foreach end [find_timing_paths -path_delay min -scene fast -group_path_count 10000000 -endpoint_path_count 1] {
    set slack [expr {[$end slack] * 1e12}]
    set pin [get_property $end endpoint]
    set cells [get_cells -quiet -of_objects $pin]
    set cell [expr {[llength $cells] ? [get_property $cells ref_name] : "port"}]
    set pin [get_full_name $pin]
    set start [get_full_name [get_property $end startpoint]]
    set group [get_full_name [get_property $end endpoint_clock]]
    puts $table [join [list $pin [format %.4f $slack] $start $group $cell] \t]
    incr count
}
close $table
puts "hold_gap: $count endpoint paths written"
