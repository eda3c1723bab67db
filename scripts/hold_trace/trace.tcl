# min path at FF to every pin that a hold buffer chain ends at, split into clocks, data delay and hold buffers
source /work/main/flow/bluegill_csm/config.tcl
load_stage $::env(STAGE_DB)
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
set_wire_parasitics
extract_parasitics -for_timing -ext_model_file $rc_rules
set block [ord::get_db_block]

proc clock_arrival {pin which} {
    with_output_to_variable text { report_arrival -scene fast -digits 3 $pin }
    if {[regexp {\^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        return [expr {$which eq "early" ? $early : $late}]
    }
    return nan
}

proc centre {name} {
    global block
    set iterm [$block findITerm $name]
    if {$iterm ne "NULL"} {
        set box [$iterm getBBox]
    } else {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { return {nan nan} }
        set box [$bterm getBBox]
    }
    list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

proc clock_pin_of {inst} {
    foreach pin {CLK clk} {
        if {![catch {get_pins $inst/$pin} found] && [llength $found]} { return $found }
    }
    return {}
}

set out [open $::env(TRACE_OUT) w]
puts $out "class end slack hold_delay hold_count launch_clk capture_clk arrival required start endpoint start_x start_y end_x end_y"
set input [open $::env(TRACE_ENDS)]
while {[gets $input line] >= 0} {
    lassign $line label name
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { puts $out "$label $name nopin"; continue }
    set paths [find_timing_paths -path_delay min -to $pin -group_path_count 1 -scene fast]
    if {![llength $paths]} {
        set paths [find_timing_paths -path_delay min -through $pin -group_path_count 1 -scene fast]
    }
    if {![llength $paths]} { puts $out "$label $name nopath"; continue }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set points [get_property $path points]
    set hold 0.0
    set count 0
    set previous {}
    foreach point $points {
        set arrival [get_property $point arrival]
        set pname [get_full_name [get_property $point pin]]
        if {[regexp {^hold\d+/Y$} $pname] && $previous ne {}} {
            set hold [expr {$hold + $arrival - $previous}]
            incr count
        }
        set previous $arrival
    }
    set first [get_property [lindex $points 0] pin]
    set last [get_property [lindex $points end] pin]
    set start_name [get_full_name $first]
    set end_name [get_full_name $last]
    set arrival [get_property [lindex $points end] arrival]
    set required [expr {$arrival - $slack}]
    if {[get_property $first is_port]} {
        set launch [get_property [lindex $points 0] arrival]
    } else {
        set inst [get_full_name [get_cells -of_objects $first]]
        set clock [clock_pin_of $inst]
        set launch [expr {[llength $clock] ? [clock_arrival $clock early] : "nan"}]
    }
    set end_inst [get_full_name [get_cells -quiet -of_objects $last]]
    set clock [expr {$end_inst ne "" ? [clock_pin_of $end_inst] : {}}]
    set capture [expr {[llength $clock] ? [clock_arrival $clock late] : "nan"}]
    lassign [centre $start_name] sx sy
    lassign [centre $end_name] ex ey
    puts $out [format "%s %s %.2f %.2f %d %s %s %.2f %.2f %s %s %s %s %s %s" $label $name $slack $hold $count $launch $capture \
        $arrival $required $start_name $end_name $sx $sy $ex $ey]
}
close $out
