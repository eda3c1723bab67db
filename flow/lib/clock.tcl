# the clock input of each SRAM, with the net that it hangs on
proc macro_clock_pins {} {
    set block [ord::get_db_block]
    set pins {}
    foreach pin [all_registers -clock_pins] {
        set iterm [$block findITerm [get_full_name $pin]]
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend pins $iterm [$iterm getNet]
        }
    }
    return $pins
}

# the clock whose source port drives the net, through buffers and clock gates
proc net_clock {net} {
    while {[$net getBTermCount] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return {}
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst getFirstInput]
        }
        set net [$input getNet]
    }
    set port [[lindex [$net getBTerms] 0] getName]
    foreach clock [all_clocks] {
        if {$port in [lmap source [get_property $clock sources] { get_full_name $source }]} {
            return [get_full_name $clock]
        }
    }
    return {}
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# nets that a tree of buffers grows from the given net, without those behind clock gates
proc tree_nets {net} {
    set nets {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} {
                set output [[$inst getFirstOutput] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            }
        }
    }
    return $nets
}

# the latest rising arrival at a pin, midway between early and late
proc pin_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {[regexp {\^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return {}
}

# mean arrival at the clock pins of the registers of a clock, clock gates and macros left out
proc register_clock_mean {clock corner} {
    set block [ord::get_db_block]
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [[$block findITerm [get_full_name $pin]] getInst]
        if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set arrival [pin_arrival $pin $corner]
        if {$arrival ne {}} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    expr {$sum / $count}
}

# latest arrival at the clock pins of the registers of a clock, clock gates and macros left out
proc register_clock_latest {clock corner} {
    set block [ord::get_db_block]
    set latest {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [[$block findITerm [get_full_name $pin]] getInst]
        if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set arrival [pin_arrival $pin $corner]
        if {$arrival ne {} && ($latest eq {} || $arrival > $latest)} {
            set latest $arrival
        }
    }
    return $latest
}

# insertion and skew of every clock at every corner, over every register and SRAM clock pin
# skew compares late arrivals with late ones, since the early and late derates alone part them by 10%
proc report_clock_tree {file} {
    global max_insertion max_skew
    set block [ord::get_db_block]
    set text ""
    set verdicts {}
    foreach corner [lmap scene [sta::scenes] { $scene name }] {
        with_output_to_variable latency { report_clock_latency -corner $corner -digits 1 }
        append text "corner $corner\n$latency\n"
        foreach clock [all_clocks] {
            set name [get_full_name $clock]
            set late {}
            foreach pin [all_registers -clock $name -clock_pins] {
                set inst [[$block findITerm [get_full_name $pin]] getInst]
                if {[string match ICG* [[$inst getMaster] getName]]} {
                    continue
                }
                with_output_to_variable arrival { report_arrival -scene $corner -digits 3 $pin }
                if {[regexp {\^\) r [-\d.]+:([-\d.]+)} $arrival -> time]} {
                    lappend late [list $time [get_full_name $pin]]
                }
            }
            set late [lsort -real -index 0 $late]
            lassign [lindex $late 0] first first_pin
            lassign [lindex $late end] last last_pin
            set skew [expr {$last - $first}]
            set fits [expr {$last <= $max_insertion && $skew <= $max_skew ? "within" : "OVER"}]
            lappend verdicts [format "%-5s %-9s insertion %6.1f ps, skew %5.1f ps over %d pins: %s %s and %s ps (%s to %s)" \
                $corner $name $last $skew [llength $late] $fits $max_insertion $max_skew $first_pin $last_pin]
        }
    }
    append text [join $verdicts \n]
    set channel [open $file w]
    puts $channel $text
    close $channel
    puts $text
}
