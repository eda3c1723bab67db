proc required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
    return $::env($name)
}

proc instance_of {pin_name} {
    return [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
}

proc measure {} {
    # design
    foreach lef [required CHECK_LEFS] { read_lef $lef }
    foreach lib [required CHECK_LIBS] { read_liberty $lib }
    read_def [required CHECK_DEF]
    read_sdc [required CHECK_SDC]
    set_propagated_clock [all_clocks]

    # parasitics
    set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} { incr routed }
    }
    source [required CHECK_RC]
    if {$spef ne ""} {
        read_spef $spef
        set source "read from $spef"
    } elseif {$routed > 0} {
        # the extraction in memory leaves out most coupling capacitance, which a SPEF read back keeps
        extract_parasitics -ext_model_file [required CHECK_RULES]
        set spef [required CHECK_OUT].spef
        write_spef $spef
        read_spef $spef
        file delete $spef
        set source "extracted from the routing of $routed nets and read back from a SPEF"
    } else {
        estimate_parasitics -placement
        set source "estimated from placement (no routing in the DEF)"
    }

    # sinks
    set out [open [required CHECK_OUT].tmp w]
    puts $out "PARASITICS $source"
    set registers {}
    foreach clock [required CHECK_CLOCKS] {
        foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
            set name [get_full_name $pin]
            set kind [expr {[get_property [$pin instance] ref_name] eq [required CHECK_MACRO] ? "macro" : "flop"}]
            set early [get_property $pin arrival_min_rise]
            set late [get_property $pin arrival_max_rise]
            puts $out "SINK $clock $kind $early $late $name"
            dict set registers [instance_of $name] $name
        }
    }

    # port registers
    set groups {
        point {point_*}
        grid {grid_*}
        result {result_*}
        axil {axil_* irq}
    }
    foreach {group patterns} $groups {
        set inputs [list]
        set outputs [list]
        foreach port [get_ports -quiet $patterns] {
            if {[get_property $port direction] eq "input"} { lappend inputs $port } else { lappend outputs $port }
        }
        set found {}
        if {[llength $inputs]} {
            foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
                set instance [instance_of [get_full_name $pin]]
                if {[dict exists $registers $instance]} { dict set found [dict get $registers $instance] 1 }
            }
        }
        if {[llength $outputs]} {
            foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
                set instance [instance_of [get_full_name $pin]]
                if {[dict exists $registers $instance]} { dict set found [dict get $registers $instance] 1 }
            }
        }
        foreach name [dict keys $found] { puts $out "PORT $group $name" }
    }
    puts $out END
    close $out
    file rename -force [required CHECK_OUT].tmp [required CHECK_OUT]
}

if {[catch measure message]} {
    puts $::errorInfo
    puts "error: $message"
    exit 1
}
exit 0
