proc check_constrained {} {
    with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
    puts -nonewline $text
    set count [regexp -all -line {^\S} $text]
    if {$count > 0} {
        error "unconstrained endpoints: see the lines above"
    }
}

proc check_macro_placement {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set faults {}
    set boxes {}
    foreach macro [macro_insts] {
        set name [$macro getName]
        if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed"
        }
        set box [$macro getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$macro getOrigin] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
                && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach fault $faults {
        puts "macro placement: $fault"
    }
    if {[llength $faults]} {
        error "illegal macro placement"
    }
}

proc check_supplies {{stage placed}} {
    global_connect
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                incr open
            }
        }
    }
    if {$open} {
        error "$open supply pins are unconnected"
    }
    foreach net {VDD VSS} {
        if {$stage eq "floorplan"} {
            check_power_grid -net $net -floorplanning
        } else {
            check_power_grid -net $net
        }
    }
}

proc timing_summary {stage} {
    global report_dir
    set lines {}
    foreach corner [lmap scene [sta::scenes] { $scene name }] {
        set scene [sta::find_scene $corner]
        lappend lines [format "%-10s %-5s setup_wns %8.1f ps  hold_wns %8.1f ps" $stage $corner \
            [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
    }
    lappend lines [format "%-10s all   setup_tns %8.1f ps  hold_tns %8.1f ps" $stage \
        [expr {[sta::total_negative_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
    set channel [open $report_dir/$stage.timing w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
}

# each signal pin of each macro lies on a track of its layer
proc check_macro_pins_on_tracks {layer_name} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set tracks [$grid getGridY]
    } else {
        set tracks [$grid getGridX]
    }
    set step [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    set origin [lindex $tracks 0]
    set off 0
    foreach macro [macro_insts] {
        foreach iterm [$macro getITerms] {
            if {[$iterm getSigType] ne "SIGNAL"} {
                continue
            }
            set box [$iterm getBBox]
            if {[$layer getDirection] eq "HORIZONTAL"} {
                set centre [expr {([$box yMin] + [$box yMax]) / 2}]
            } else {
                set centre [expr {([$box xMin] + [$box xMax]) / 2}]
            }
            if {($centre - $origin) % $step} {
                incr off
            }
        }
    }
    if {$off} {
        error "$off macro pins lie off the $layer_name tracks"
    }
}
