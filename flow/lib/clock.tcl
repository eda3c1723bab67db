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

# clock pins of the registers and macros below a clock gate, through buffers
proc gate_sinks {gate} {
    set sinks {}
    foreach net [tree_nets [[$gate getFirstOutput] getNet]] {
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            if {[$master isBlock] || ([regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]
                    && [[$iterm getMTerm] getName] eq "CLK")} {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

proc mean_arrival {iterms corner} {
    set arrivals {}
    foreach iterm $iterms {
        set arrival [pin_arrival [get_pins [pin_name $iterm]] $corner]
        if {$arrival ne {}} {
            lappend arrivals $arrival
        }
    }
    if {![llength $arrivals]} {
        error "no clock arrival at the [llength $iterms] pins from [pin_name [lindex $iterms 0]]"
    }
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# the clock gate that drives a register's clock pin through buffers, or {} for a register on the ungated tree
proc clock_gate_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return {}
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            return $cell
        }
        if {![regexp {^(BUF|CKINV|INV)} $master]} {
            return {}
        }
        set net [[$cell getFirstInput] getNet]
    }
    return {}
}

# registers that capture from the matching input ports or launch to the matching output ports
proc port_registers {patterns {directions {input output}}} {
    set block [ord::get_db_block]
    set found {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            set direction [get_property $port direction]
            if {$direction ni $directions} {
                continue
            }
            if {$direction eq "input"} {
                set pins [get_fanout -from $port -endpoints_only -flat]
            } else {
                set pins [get_fanin -to $port -startpoints_only -flat]
            }
            foreach pin $pins {
                set name [get_full_name $pin]
                set slash [string last / $name]
                if {$slash < 0} {
                    continue
                }
                set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
                if {$inst ne "NULL" && [is_sequential $inst]} {
                    dict set found [$inst getName] $inst
                }
            }
        }
    }
    dict values $found
}

# the tree net that a gate hangs on, ahead of its pads
proc gate_parent {gate} {
    set net [[$gate findITerm CLK] getNet]
    while {$net ne "NULL" && [string match clock_pad_* [$net getName]]} {
        set net [[[[$net getFirstOutput] getInst] getFirstInput] getNet]
    }
    return $net
}

# Hangs a gate's clock pin on a tree net, through pads buffers of balance_buffer placed at the gate; the pads of
# an earlier hang of the same gate are removed first
set ::gate_pads {}
set ::pad_serial 0
proc hang_gate {gate parent {pads 0}} {
    global balance_buffer
    set block [ord::get_db_block]
    set clock_pin [$gate findITerm CLK]
    if {[$clock_pin getNet] ne "NULL"} {
        $clock_pin disconnect
    }
    if {[dict exists $::gate_pads [$gate getName]]} {
        foreach {buffer net} [dict get $::gate_pads [$gate getName]] {
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
        }
        dict unset ::gate_pads [$gate getName]
    }
    set box [$gate getBBox]
    set net $parent
    set created {}
    for {set stage 0} {$stage < $pads} {incr stage} {
        incr ::pad_serial
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $balance_buffer] clock_pad_buffer_$::pad_serial]
        set next [odb::dbNet_create $block clock_pad_$::pad_serial]
        $next setSigType CLOCK
        [$buffer getFirstInput] connect $net
        [$buffer getFirstOutput] connect $next
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        lappend created $buffer $next
        set net $next
    }
    $clock_pin connect $net
    if {[llength $created]} {
        dict set ::gate_pads [$gate getName] $created
    }
}

# Ungated tree nets under root, ranked by how close a gate hung on each brings its sinks to the target: the
# driver's arrival, the wire to the gate and the delay below the gate. An early miss counts early_weight times,
# and a net beyond sram_gate_reach costs sram_gate_detour ps a micron, since a long branch from high in the tree
# would load it and delay every register below it. Nets in taken, other than the gate's own, and the pads of
# other gates are left out. A net that comes early by more than gate_tolerance is padded with up to
# gate_max_pads balance buffers of gate_pad_delay each, and each pad costs gate_pad_cost.
proc rank_gate_nets {root gate below target early_weight {taken {}}} {
    global clock_balance_corner clock_wire_delay sram_gate_reach sram_gate_detour
    global gate_tolerance gate_pad_delay gate_max_pads gate_pad_cost
    set place [$gate getBBox]
    set x [expr {([$place xMin] + [$place xMax]) / 2}]
    set y [expr {([$place yMin] + [$place yMax]) / 2}]
    set ranked {}
    set present [gate_parent $gate]
    foreach candidate [tree_nets $root] {
        set driver [$candidate getFirstOutput]
        if {$driver eq "NULL" || ($candidate in $taken && $candidate ne $present)
                || [string match clock_pad_* [$candidate getName]]} {
            continue
        }
        set arrival [pin_arrival [get_pins [pin_name $driver]] $clock_balance_corner]
        if {$arrival eq {}} {
            continue
        }
        set box [[$driver getInst] getBBox]
        set dx [expr {([$box xMin] + [$box xMax]) / 2}]
        set dy [expr {([$box yMin] + [$box yMax]) / 2}]
        set distance [microns [expr {abs($dx - $x) + abs($dy - $y)}]]
        set reach [expr {$arrival + $clock_wire_delay * $distance + $below}]
        set pads 0
        if {$target - $reach > $gate_tolerance} {
            set pads [expr {min($gate_max_pads, int(round(($target - $reach) / $gate_pad_delay)))}]
            set reach [expr {$reach + $pads * $gate_pad_delay}]
        }
        set detour [expr {$candidate eq $present ? 0.0 : $sram_gate_detour * max(0.0, $distance - $sram_gate_reach)}]
        set detour [expr {$detour + $pads * $gate_pad_cost}]
        set miss [expr {($reach < $target ? $early_weight : 1.0) * abs($reach - $target) + $detour}]
        lappend ranked [list $candidate $miss $detour $pads]
    }
    if {$ranked eq {}} {
        error "no clock tree net under [$root getName] for [$gate getName]"
    }
    lsort -real -index 1 $ranked
}

# Hangs the gate on each of the best count nets and on its present one, times its sinks each time, and keeps
# the best; returns the net, the sinks' mean arrival and the number of nets tried
proc try_gate_nets {gate sinks ranked count target early_weight} {
    global clock_balance_corner
    set trials [lrange $ranked 0 [expr {$count - 1}]]
    set present [gate_parent $gate]
    if {$present ne "NULL" && $present ni [lmap entry $trials { lindex $entry 0 }]} {
        set entry [lsearch -inline -index 0 $ranked $present]
        if {$entry ne {}} {
            lappend trials $entry
        }
    }
    set tried {}
    foreach entry $trials {
        lassign $entry candidate miss detour pads
        hang_gate $gate $candidate $pads
        estimate_parasitics -placement
        set arrival [mean_arrival $sinks $clock_balance_corner]
        lappend tried [list $candidate [expr {($arrival < $target ? $early_weight : 1.0)
            * abs($arrival - $target) + $detour}] $arrival $pads]
    }
    set chosen [lindex [lsort -real -index 1 $tried] 0]
    hang_gate $gate [lindex $chosen 0] [lindex $chosen 3]
    list [lindex $chosen 0] [lindex $chosen 2] [llength $tried] [lindex $chosen 3]
}
