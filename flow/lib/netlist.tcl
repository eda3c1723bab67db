proc inst_area {inst} {
    set master [$inst getMaster]
    expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

proc snap {value step} {
    expr {round($value / $step) * $step}
}

proc is_sequential {inst} {
    global sequential_masters
    regexp $sequential_masters [[$inst getMaster] getName]
}

proc sequential_insts {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_sequential $inst]} {
            lappend found [$inst getName]
        }
    }
    return $found
}

# cell area of the given registers and the logic that feeds them, up to other registers, macros and ports
proc fan_in_area {names} {
    set block [ord::get_db_block]
    set queue [lmap name $names { $block findInst $name }]
    set starts $queue
    set seen {}
    set area 0.0
    while {[llength $queue]} {
        set inst [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        if {[dict exists $seen $inst]} {
            continue
        }
        dict set seen $inst 1
        if {[[$inst getMaster] isBlock] || ([is_sequential $inst] && $inst ni $starts)} {
            continue
        }
        set area [expr {$area + [inst_area $inst]}]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm isClocked]} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            set driver [$net getFirstOutput]
            if {$driver ne "NULL"} {
                lappend queue [$driver getInst]
            }
        }
    }
    return $area
}
