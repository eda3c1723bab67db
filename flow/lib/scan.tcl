proc port_net {block name} {
    set port [$block findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

proc output_net {block inst} {
    set iterm [$inst getFirstOutput]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# removes a net that drives nothing, with its driver while that is a tie or buffer
proc drop_unloaded {net} {
    while {$net ne "NULL" && [$net getBTermCount] == 0 && [$net getITermCount] == 1} {
        set driver [[lindex [$net getITerms] 0] getInst]
        if {![regexp {^(TIE|BUF|INV)} [[$driver getMaster] getName]]} {
            return
        }
        set input [[$driver getFirstInput] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
    if {$net ne "NULL" && [$net getBTermCount] == 0 && [$net getITermCount] == 0} {
        odb::dbNet_destroy $net
    }
}

# a latch on a chain, where the chain hands over between clocks
proc is_lockup {inst} {
    regexp {^D[HL]Lx} [[$inst getMaster] getName]
}

# scan inputs that a net reaches, through the buffers and inverter pairs that repair put on it
proc scan_inputs_on {net} {
    set found {}
    set seen {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" || ($pin eq "D" && [is_lockup $inst])} {
                lappend found $iterm
            } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                set output [[$inst getFirstOutput] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            }
        }
    }
    return $found
}

# the flops of a chain in shift order, from its scan input port, with any lockup latch in its place
proc chain_members {block index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    while {1} {
        set found [scan_inputs_on $net]
        if {[llength $found] == 0} {
            break
        }
        if {[llength $found] > 1} {
            error "chain $index forks at net [$net getName]"
        }
        set inst [[lindex $found 0] getInst]
        if {$inst in $flops} {
            error "chain $index loops at [$inst getName]"
        }
        lappend flops $inst
        set net [[$inst getFirstOutput] getNet]
    }
    return $flops
}

# the runs of flops between the lockup latches of a chain
proc chain_segments {members} {
    set segments {}
    set segment {}
    foreach inst $members {
        if {[is_lockup $inst]} {
            lappend segments $segment
            set segment {}
        } else {
            lappend segment $inst
        }
    }
    lappend segments $segment
    return $segments
}

# connects each flop's scan input to the output of the flop before it; the first flop keeps its source
proc restitch_chain {block flops} {
    set old {}
    set previous [lindex $flops 0]
    foreach inst [lrange $flops 1 end] {
        set input [$inst findITerm SI]
        lappend old [$input getNet]
        $input disconnect
        $input connect [output_net $block $previous]
        set previous $inst
    }
    foreach net [lsort -unique $old] {
        drop_unloaded $net
    }
}
