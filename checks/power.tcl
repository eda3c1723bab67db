proc required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
    return $::env($name)
}

proc optional {name} {
    expr {[info exists ::env($name)] ? $::env($name) : ""}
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
        set spef [required CHECK_OUT].spef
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

    # activity and power
    read_vcd -scope [required CHECK_SCOPE] [required CHECK_VCD]
    set out [open [required CHECK_OUT].tmp w]
    puts $out "PARASITICS $source"
    with_output_to_variable annotation { report_activity_annotation }
    with_output_to_variable power { report_power -digits 6 }
    puts $out $annotation
    puts $out $power
    puts $out END
    close $out
    file rename -force [required CHECK_OUT].tmp [required CHECK_OUT]
}

if {[catch measure message]} {
    puts "error: $message"
    exit 1
}
exit 0
