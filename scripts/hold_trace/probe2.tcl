# clock arrivals by register group at FF, the port reference pins, and sample min paths in full
source /work/main/flow/bluegill_csm/config.tcl
load_stage $::env(STAGE_DB)
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
set_wire_parasitics
extract_parasitics -for_timing -ext_model_file $rc_rules
catch { foreach name [array names ::clock_arrival::chosen] { puts "reference $name" } }

proc early_late {pin} {
    with_output_to_variable text { report_arrival -scene fast -digits 3 $pin }
    if {[regexp {\^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} { return [list $early $late] }
    return {}
}
set sums [dict create]
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set group [regsub -all {\[\d+\]} [regsub {\$_.*} $name {}] {[]}]
    if {[regexp {^(.*)\.u_macro/clk$} $name -> inst]} { set group $name }
    set pair [early_late $pin]
    if {$pair eq {}} continue
    lassign $pair early late
    dict lappend sums $group $late
}
set out [open $::env(TRACE_OUT) w]
dict for {group values} $sums {
    puts $out [format "%-70s %5d %8.2f %8.2f %8.2f" $group [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
close $out
set samples [open $::env(TRACE_ENDS)]
while {[gets $samples line] >= 0} {
    report_checks -path_delay min -to [get_pins $line] -format full_clock_expanded -scene fast
}
close $samples
