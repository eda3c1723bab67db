# metal-only changes on a routed database, through the spare islands that placement leaves
# (spare_iNN_KIND, with inputs on the island's tie net spare_iNN_low)

proc box_centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc manhattan {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# spares of one kind (inv, buf, nand2, nor2, and2, or2, ao22, flop) whose inputs are all still tied and whose
# outputs drive nothing
proc unused_spares {kind} {
    set spares {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp "^spare_i\\d+_$kind\$" [$inst getName]]} {
            continue
        }
        set free 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_i*_low [$net getName]])} {
                set free 0
            }
            if {[$iterm isOutputSignal] && $net ne "NULL"} {
                set free 0
            }
        }
        if {$free} {
            lappend spares $inst
        }
    }
    return $spares
}

# {inst distance} of the spare nearest to a point in database units, or {} when none is left
proc nearest_spare {spares point} {
    set best {}
    foreach spare $spares {
        set distance [manhattan $point [box_centre [$spare getBBox]]]
        if {$best eq {} || $distance < [lindex $best 1]} {
            set best [list $spare $distance]
        }
    }
    return $best
}

# moves one pin to a net, or frees it with NULL, through the do-not-touch marks of the spare and its tie net;
# returns the nets whose wiring changes
proc reconnect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set touched {}
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_held
        lappend touched $old
    }
    if {$net ne "NULL"} {
        $iterm connect $net
        lappend touched $net
    }
    $inst setDoNotTouch $held
    return $touched
}

# the router's side of a change: start before the first reconnect_pin, finish with every touched net. Their old
# wires are removed, so that only they are routed again, and SRAM pin ends keep their clearance as in the flow.
proc begin_metal_change {} {
    global_route -start_incremental
}

proc finish_metal_change {nets drc_report} {
    global macro_pin_layer macro_pin_clearance
    foreach net [lsort -unique $nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
    pull_back_macro_pin_ends $macro_pin_layer $macro_pin_clearance
    global_connect
}

# the reference netlist of a change: the signed-off synthesized netlist with a new cell for each spare put to use,
# connected alike; the sign-off's equivalence check holds the changed layout to it
proc add_reference_cell {master name connections} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "cannot create $name of $master"
    }
    dict for {pin net} $connections {
        reconnect_pin $inst $pin $net
    }
    return $inst
}
