# hangs one clock gate on each of the given tree nets of a copy of 4_cts.odb in turn and times its registers
# at the tree stage's corner and the hold check into them at the fast corner; nothing is saved
source [file join [file dirname [info script]] common.tcl]
source [required TRACE_FLOW]/bluegill_csm/config.tcl
set gate_name [required TRACE_GATE]
set candidates [required TRACE_NETS]
set capture_pattern [required TRACE_CAPTURE]
set launch_pattern [required TRACE_LAUNCH]

load_stage [required TRACE_STAGE]
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
set_wire_parasitics
set_layout_rules
set_wire_rc -clock -layer $clock_estimate_layer
set block [ord::get_db_block]

set gate [$block findInst $gate_name]
if {$gate eq "NULL"} { error "no instance $gate_name" }
set clock_pin [$gate findITerm CLK]
set original [$clock_pin getNet]
set captures [get_pins -quiet $capture_pattern]
set launches [get_pins -quiet $launch_pattern]
if {![llength $captures] || ![llength $launches]} { error "no pins match $capture_pattern or $launch_pattern" }
set clock_pins [get_pins -of_objects [get_cells -of_objects $captures] -filter "name == CLK"]

proc worst_slack {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1]
    expr {[llength $paths] ? [format %.2f [get_property [lindex $paths 0] slack]] : "-"}
}

puts "net distance gate_arrival register_mean register_min register_max worst_hold crpr setup_into setup_from"
foreach name [concat [list [$original getName]] $candidates] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "no net $name" }
    $clock_pin disconnect
    $clock_pin connect $net
    estimate_parasitics -placement
    lassign [centre_of $gate] x y
    lassign [centre_of [[$net getFirstOutput] getInst]] dx dy
    set arrivals [lmap pin $clock_pins { pin_arrival $pin $clock_balance_corner }]
    with_output_to_variable text {
        report_checks -path_delay min -scene fast -from $launches -to $captures -format full_clock_expanded -digits 2
    }
    set crpr -
    regexp -line {([-\d.]+)\s+[-\d.]+\s+clock reconvergence pessimism} $text -> crpr
    set slack -
    regexp -line {^\s*([-\d.]+)\s+slack} $text -> slack
    set setup_into [worst_slack -path_delay max -scene slow -to $captures]
    set setup_from [worst_slack -path_delay max -scene slow -from $clock_pins]
    puts [format "%s %.1f %.1f %.1f %.1f %.1f %s %s %s %s" $name [expr {abs($dx - $x) + abs($dy - $y)}] \
        [pin_arrival [get_pins $gate_name/CLK] $clock_balance_corner] \
        [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::min {*}$arrivals] \
        [tcl::mathfunc::max {*}$arrivals] $slack $crpr $setup_into $setup_from]
}
$clock_pin disconnect
$clock_pin connect $original
