source [file join [file dirname [info script]] config.tcl]

# The hand-off SDC of one mode at one corner, written in the open timer as the sign-off and chip integration
# time the block: the views' netlist and parasitics, the LEFs that tell the SRAMs from registers, and the mode's
# SDC, which sources a procedure of the sign-off installation that chip integration does not have. That
# procedure picks again in each session the register whose clock arrives nearest the mean, and port budgets
# count from that register: a setup budget from its late arrival and a hold budget from its early one. The
# sign-off times one corner a session, and its pick moves between corners: in shift, where only a dozen
# registers outside the clock gates have a clock, the two corners' picks lie 7 ps apart, and no one register
# came within 5 ps of both. So each mode has an SDC for each corner, with the procedure's calls replaced by
# the register that it picks there, and the rest of the file kept as written.
#
# The router's variant of the procedure counts the SRAMs, leaves the lockup latch out and sees the registers
# behind the clock gates in shift, and its clock arrivals read about 0.06 ps off the open timer's; among the
# thousands of registers near the mean its pick then changed, and with it the late arrival by 1.6 ps.
set view_mode $::env(VIEW_MODE)
set view_corner $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
# the mode's own SDC, which for a speed grade is the grade's
set source_sdc $::env(VIEW_SOURCE_SDC)
set handoff $::env(VIEW_HANDOFF)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [dict get $corner_libs $view_corner] {
    read_liberty $lib
}
read_verilog $views_dir/$design.v
link_design $design
read_spef $views_dir/$design.spef
set ::clock_tree_built 1
# the open timer's with_output_to_variable runs its body in a frame of its own and keeps any error to itself,
# so the messages are caught here, and a warning (a name that matches nothing) or an error stops the session
sta::redirect_string_begin
set failed [catch {read_sdc $source_sdc} problem]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$failed} {
    error "$source_sdc: $problem"
}
if {[regexp -all -line {^\[WARNING STA-\d+\]} $messages]} {
    error "$source_sdc: warnings while reading the constraints"
}
set_propagated_clock [all_clocks]

# the register that the procedure picks for each clock, with its arrivals
set notes {}
set references {}
foreach clock [lmap clock [all_clocks] { get_full_name $clock }] {
    set words [at_mean_arrival $clock]
    if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
        error "$clock has no reference register ($words): is the clock tree in the layout?"
    }
    set pin [get_full_name [lindex $words 3]]
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} {
        error "no rising arrival of $clock at $pin"
    }
    dict set references $clock $pin
    lappend notes "# $clock: port delays count from the clock arrival at $pin"
    lappend notes [format "#   %s corner: early %.1f ps, late %.1f ps there; mean of the registers %.1f ps" \
        $view_corner $early $late [mean_clock_arrival $clock]]
}

set channel [open $source_sdc]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
set output [list "# written by flow/$design/views_sdc.tcl from $source_sdc and the routed layout's views," \
    "# for the $view_mode mode at the $view_corner corner" {*}$notes ""]
foreach line $lines {
    if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} {
        continue
    }
    while {[regexp {\[at_mean_arrival (\w+)\]} $line call clock]} {
        if {![dict exists $references $clock]} {
            error "$source_sdc asks for the mean arrival of an unknown clock $clock"
        }
        set words "\[list -clock $clock -reference_pin \[get_pins {[dict get $references $clock]}\]\]"
        set line [string map [list $call $words] $line]
    }
    if {[regexp {mean_clock_arrival|at_mean_arrival|/opt/signoff} $line]} {
        error "$source_sdc: no stand-alone form for '$line'"
    }
    lappend output $line
}
set channel [open $handoff.tmp w]
puts $channel [join $output \n]
close $channel
file rename -force $handoff.tmp $handoff
puts "wrote $handoff"
puts [join $notes \n]
