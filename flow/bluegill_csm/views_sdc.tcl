source [file join [file dirname [info script]] config.tcl]

# both corners in one session, so that each clock's reference register is the one nearest its mean arrival at both
set view_mode $::env(VIEW_MODE)
set views_dir $::env(VIEWS_DIR)
set source_sdc constraints/$design.$view_mode.sdc
file mkdir $views_dir

load_stage $layout_dir/6_final.odb
set ::clock_tree_built 1
set_wire_parasitics
extract_parasitics -for_timing -ext_model_file $rc_rules
read_constraints $source_sdc
set_propagated_clock [all_clocks]

# midway between the early and late rising arrival of the clock at a register's clock pin
proc clock_arrival {clock pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} {
        error "no rising arrival of $clock at [get_full_name $pin] in the $corner corner"
    }
    expr {($early + $late) / 2}
}

proc behind_clock_gate {iterm} {
    set net [$iterm getNet]
    while {[$net getBTermCount] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 1
        }
        set inst [$driver getInst]
        if {[regexp {^ICG} [[$inst getMaster] getName]]} {
            return 1
        }
        set net [[$inst getFirstInput] getNet]
    }
    return 0
}

# the register nearest the mean of those clocked through buffers and inverters alone, with that mean at each corner
proc ungated_reference {clock} {
    global corner_libs
    set block [ord::get_db_block]
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set iterm [$block findITerm [get_full_name $pin]]
        if {[[[$iterm getInst] getMaster] isBlock] || [behind_clock_gate $iterm]} {
            continue
        }
        set values [lmap corner [dict keys $corner_libs] { clock_arrival $clock $pin $corner }]
        dict set arrivals [get_full_name $pin] $values
    }
    if {![dict size $arrivals]} {
        error "every $clock register is behind a clock gate"
    }
    set means {}
    for {set index 0} {$index < [dict size $corner_libs]} {incr index} {
        lappend means [expr {[tcl::mathop::+ {*}[lmap values [dict values $arrivals] { lindex $values $index }]] \
            / [dict size $arrivals]}]
    }
    set ranked {}
    dict for {pin values} $arrivals {
        set off [tcl::mathfunc::max {*}[lmap value $values mean $means { expr {abs($value - $mean)} }]]
        lappend ranked [list $off $pin]
    }
    list [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1] $means
}

# In shift, scan_en holds every clock gate open, and OpenSTA (the sign-off's timer) then passes no rising edge
# through a gate, so gated registers have no clock arrival there. The shift SDC counts from the ungated registers.
set ungated_only [expr {$view_mode eq "shift"}]

# reference pin of each clock, with its arrival and the registers' mean at each corner
set notes {}
set references {}
foreach clock [lmap clock [all_clocks] { get_full_name $clock }] {
    if {$ungated_only} {
        lassign [ungated_reference $clock] pin means
        set kind "ungated $clock registers"
    } else {
        set words [at_mean_arrival $clock]
        if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
            error "$clock has no reference register ($words): is the clock tree in the database?"
        }
        set pin [get_full_name [lindex $words 3]]
        set means [lmap corner [dict keys $corner_libs] { mean_clock_arrival $clock $corner }]
        set kind "$clock registers"
    }
    dict set references $clock $pin
    lappend notes "# $clock: port delays count from the clock arrival at $pin"
    foreach corner [dict keys $corner_libs] mean $means {
        lappend notes [format "#   %s corner: %.1f ps there, mean of the %s %.1f ps" \
            $corner [clock_arrival $clock [get_pins $pin] $corner] $kind $mean]
    }
}

# The mode's SDC sources a procedure of the sign-off installation, which chip integration does not have. The procedure's
# calls are replaced by the reference pins chosen here, and the rest of the file is kept as written.
set channel [open $source_sdc]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
set output [list "# written by flow/$design/views_sdc.tcl from $source_sdc on the routed layout" {*}$notes ""]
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

set handoff $views_dir/$design.$view_mode.sdc
set channel [open $handoff w]
puts $channel [join $output \n]
close $channel
puts "wrote $handoff"
puts [join $notes \n]
