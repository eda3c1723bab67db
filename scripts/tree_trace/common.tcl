proc required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
    return $::env($name)
}

proc centre_of {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# half the perimeter of the pins of a net, in microns
proc net_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    if {![llength $xs]} { return 0.0 }
    microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc load_kind {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} { return macro }
    if {[string match ICG* $master]} { return gate }
    if {[regexp {^(BUF|INV|CKINV)} $master]} { return buffer }
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} { return register }
    return other
}

# every buffer and clock gate below a clock port, one CELL line each:
# name master depth gate_above input_net output_net fanout registers buffers gates macros others span x y arrival
proc dump_tree {channel port_name corner} {
    set block [ord::get_db_block]
    set queue [list [list [[$block findBTerm $port_name] getNet] 0 -]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net depth gate_above
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} { continue }
            set kind [load_kind $iterm]
            if {$kind ni {buffer gate}} { continue }
            if {$kind eq "gate" && [[$iterm getMTerm] getName] ne "CLK"} { continue }
            set inst [$iterm getInst]
            set output [[$inst getFirstOutput] getNet]
            if {$output eq "NULL"} { continue }
            set counts [dict create register 0 buffer 0 gate 0 macro 0 other 0]
            set fanout 0
            foreach load [$output getITerms] {
                if {![$load isInputSignal]} { continue }
                dict incr counts [load_kind $load]
                incr fanout
            }
            lassign [centre_of $inst] x y
            set arrival [pin_arrival [get_pins [pin_name [$inst getFirstOutput]]] $corner]
            puts $channel [format "CELL %s %s %d %s %s %s %d %d %d %d %d %d %.1f %.2f %.2f %s" [$inst getName] \
                [[$inst getMaster] getName] [expr {$depth + 1}] $gate_above [$net getName] [$output getName] $fanout \
                [dict get $counts register] [dict get $counts buffer] [dict get $counts gate] [dict get $counts macro] \
                [dict get $counts other] [net_span $output] $x $y [expr {$arrival eq {} ? "-" : [format %.1f $arrival]}]]
            set below [expr {$kind eq "gate" ? [$inst getName] : $gate_above}]
            lappend queue [list $output [expr {$depth + 1}] $below]
        }
    }
}
