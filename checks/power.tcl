proc required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
    return $::env($name)
}

proc optional {name} {
    expr {[info exists ::env($name)] ? $::env($name) : ""}
}

proc write_report {path source} {
    set out [open $path.tmp w]
    puts $out "PARASITICS $source"
    with_output_to_variable annotation { report_activity_annotation }
    with_output_to_variable power { report_power -digits 6 }
    puts $out $annotation
    puts $out $power
    puts $out END
    close $out
    file rename -force $path.tmp $path
}

# The power engine carries activity across a flop but not across a macro's clock-to-output arcs, so every pin
# fed by an SRAM read-out keeps no activity however the trace annotates it. Detaching the read-outs makes their
# loads start points that take the trace's activity. The read-out nets' own switching is then written out here
# with their capacitance, since report_power no longer sees a driver on them.
proc detach_macro_outputs {macro path} {
    set scene [sta::cmd_scene]
    set detached {}
    foreach inst [get_cells -filter "ref_name == $macro" *] {
        foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} { continue }
            lappend detached [list $pin $net [$net capacitance $scene max]]
        }
    }
    foreach entry $detached {
        lassign $entry pin net
        disconnect_pin $net $pin
    }
    set out [open $path w]
    foreach entry $detached {
        lassign $entry pin net capacitance
        set load [lindex [get_pins -of_objects $net] 0]
        if {$load eq ""} { error "read-out net [get_full_name $net] has no load" }
        lassign [get_property $load activity] density duty origin
        puts $out "[get_full_name $pin] [get_full_name $net] $capacitance $density $duty $origin"
    }
    close $out
}

proc write_instances {prefix} {
    set scene [sta::cmd_scene]
    set out [open $prefix.cells.tmp w]
    foreach inst [get_cells *] {
        lassign [sta::instance_power $inst $scene] internal switching leakage
        puts $out "[get_full_name $inst] [get_property $inst ref_name] $internal $switching $leakage"
    }
    close $out
    file rename -force $prefix.cells.tmp $prefix.cells

    set out [open $prefix.pins.tmp w]
    foreach pin [concat [get_ports *] [get_pins -hierarchical *]] {
        set direction [get_property $pin direction]
        if {$direction in {power ground}} { continue }
        lassign [get_property $pin activity] density duty origin
        puts $out "[get_full_name $pin] $direction $density $duty $origin"
    }
    close $out
    file rename -force $prefix.pins.tmp $prefix.pins
}

proc measure {} {
    # design
    foreach lef [required CHECK_LEFS] { read_lef $lef }
    foreach lib [required CHECK_LIBS] { read_liberty $lib }
    if {[optional CHECK_DEF] ne ""} {
        read_def [optional CHECK_DEF]
    } else {
        read_verilog [required CHECK_NETLIST]
        link_design [required CHECK_TOP]
    }
    read_sdc [required CHECK_SDC]
    set_propagated_clock [all_clocks]
    set prefix [required CHECK_PREFIX]

    # parasitics
    set routed 0
    if {[optional CHECK_DEF] ne ""} {
        foreach net [[ord::get_db_block] getNets] {
            if {[$net getWire] ne "NULL"} { incr routed }
        }
    }
    source [required CHECK_RC]
    if {[optional CHECK_SPEF] ne ""} {
        read_spef [optional CHECK_SPEF]
        set source "read from [optional CHECK_SPEF]"
    } elseif {$routed > 0} {
        # Switching power from the extraction in memory came out at about half of the same extraction read back
        # from a SPEF, which counts the coupling capacitance as the sign-off does. So it goes through a SPEF.
        extract_parasitics -ext_model_file [required CHECK_RULES]
        set spef $prefix.spef
        write_spef $spef
        read_spef $spef
        file delete $spef
        set source "extracted from the routing of $routed nets and read back from a SPEF"
    } elseif {[optional CHECK_DEF] ne ""} {
        estimate_parasitics -placement
        set source "estimated from placement (no routing in the DEF)"
    } else {
        set source "none (a netlist without layout)"
    }

    # activity and power: the engine's own report for comparison, then the figures with the read-outs detached
    read_vcd -scope [required CHECK_SCOPE] [required CHECK_VCD]
    write_report $prefix.attached.txt $source
    detach_macro_outputs [required CHECK_MACRO] $prefix.readouts.tmp
    write_report $prefix.power.txt $source
    write_instances $prefix
    file rename -force $prefix.readouts.tmp $prefix.readouts
}

if {[catch measure message]} {
    puts "error: $message"
    exit 1
}
exit 0
