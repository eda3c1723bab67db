# setup endpoints of a saved stage within a margin of failing, counted by the units that launch and capture them
# environment: STAGE_DB, CLASS_MARGIN (ps), CLASS_REPORT, and the layout's usual LAYOUT_DIR, WORK_DIR, NETLIST, FUNC_SDC
source [file join [file dirname [info script]] .. flow bluegill_csm config.tcl]

load_stage $::env(STAGE_DB)
read_constraints $sdc_file
set_wire_parasitics
if {[info exists ::env(CLASS_CLOCKS)] && $::env(CLASS_CLOCKS) eq "propagated"} {
    set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# the lookup is split into its lanes, arbiters, extract muxes, SRAMs and crossbar
proc unit_of {name} {
    if {[regexp {^u_lookup\.(u_[a-z_]+)} $name -> part]} {
        return u_lookup.$part
    }
    if {[regexp {^(u_[a-z_]+)} $name -> unit]} {
        return $unit
    }
    return (top)
}

set margin $::env(CLASS_MARGIN)
set counts [dict create]
set worst [dict create]
set endpoints 0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set class "[unit_of $start] -> [unit_of $end]"
    dict incr counts $class
    if {![dict exists $worst $class]} {
        dict set worst $class [list $slack $start $end]
    }
    incr endpoints
}

set channel [open $::env(CLASS_REPORT) w]
puts $channel [format "%d endpoints within %s ps of failing at %s" $endpoints $::env(CLASS_MARGIN) [file tail $::env(STAGE_DB)]]
puts $channel [format "%-40s %6s %9s  %s" "launch -> capture" count "worst ps" "worst path"]
foreach class [lsort [dict keys $counts]] {
    lassign [dict get $worst $class] slack start end
    puts $channel [format "%-40s %6d %9.1f  %s -> %s" $class [dict get $counts $class] $slack $start $end]
}
close $channel
