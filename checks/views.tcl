proc required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
    return $::env($name)
}

# worst setup and hold slack of the paths through each port that reaches a cell
proc port_slacks {out clock ports} {
    foreach port $ports {
        set name [get_full_name $port]
        set net [get_nets -quiet [get_full_name $port]]
        if {![llength $net] || ![llength [get_pins -quiet -of_objects $net]]} {
            puts $out "UNCONNECTED $name"
            continue
        }
        set direction [get_property $port direction]
        foreach {side kind} {max setup min hold} {
            set slack [get_property $port slack_$side]
            if {[string is double -strict $slack] && abs($slack) < 1e20} {
                puts $out "SLACK $name $clock ${direction}_$kind $slack"
            }
        }
    }
}

# inputs other than the clocks and those that case analysis holds, and the outputs
proc data_ports {} {
    set skip [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
    if {[info exists ::env(CHECK_CONSTANT)]} { lappend skip {*}$::env(CHECK_CONSTANT) }
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni $skip} { lappend inputs $port }
    }
    list $inputs [all_outputs]
}

# every data port at zero delay against one clock at a time, after the clocks, loads and case analysis
# Paths between that clock and the others are cut for the pass, so that each figure belongs to one domain.
proc port_timing {out} {
    read_sdc [required CHECK_PORT_SDC]
    lassign [data_ports] inputs outputs
    foreach clock [lmap clock [all_clocks] { get_full_name $clock }] {
        set others [lsearch -all -inline -not -exact [lmap other [all_clocks] { get_full_name $other }] $clock]
        set_input_delay 0 -clock $clock $inputs
        set_output_delay 0 -clock $clock $outputs
        if {[llength $others]} {
            set_false_path -from [get_clocks $clock] -to [get_clocks $others]
            set_false_path -from [get_clocks $others] -to [get_clocks $clock]
        }
        port_slacks $out $clock [concat $inputs $outputs]
        if {[llength $others]} {
            unset_path_exceptions -from [get_clocks $clock] -to [get_clocks $others]
            unset_path_exceptions -from [get_clocks $others] -to [get_clocks $clock]
        }
        unset_input_delay $inputs
        unset_output_delay $outputs
    }
}

proc measure {} {
    set role [required CHECK_ROLE]
    set out [open [required CHECK_OUT].tmp w]

    if {$role eq "model"} {
        # the views as chip integration reads them: a wrapper around one instance of the block
        foreach lef [required CHECK_LEFS] { read_lef $lef }
        read_liberty [required CHECK_MODEL]
        read_verilog [required CHECK_WRAPPER]
        link_design [required CHECK_WRAPPER_TOP]
        set instance [[ord::get_db_block] findInst [required CHECK_INSTANCE]]
        if {$instance eq "NULL"} { error "no instance [required CHECK_INSTANCE] in the wrapper" }
        set master [$instance getMaster]
        puts $out "MASTER [$master getName] [ord::dbu_to_microns [$master getWidth]] \
            [ord::dbu_to_microns [$master getHeight]] [$master getType]"
        foreach mterm [$master getMTerms] {
            set name [$mterm getName]
            set liberty_pin [get_pins -quiet [required CHECK_INSTANCE]/$name]
            set liberty [expr {[llength $liberty_pin] ? [get_property $liberty_pin direction] : "none"}]
            set shapes {}
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    set layer [$box getTechLayer]
                    if {$layer eq "NULL"} continue
                    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    lappend shapes [$layer getName] {*}[lmap value $corners { ord::dbu_to_microns $value }]
                }
            }
            puts $out "PIN $name [$mterm getSigType] [$mterm getIoType] $liberty $shapes"
        }
        port_timing $out
    } else {
        # the block itself, from the views' netlist and parasitics
        if {[info exists ::env(CHECK_LEFS)]} {
            foreach lef $::env(CHECK_LEFS) { read_lef $lef }
        }
        foreach lib [required CHECK_LIBS] { read_liberty $lib }
        read_verilog [required CHECK_NETLIST]
        link_design [required CHECK_TOP]
        read_spef [required CHECK_SPEF]
        if {$role eq "block"} {
            port_timing $out
        } elseif {$role eq "constraints"} {
            # the sign-off procedure, where the SDC sources it, picks its reference pins only once the tree is built
            set ::clock_tree_built 1
            with_output_to_variable messages { read_sdc [required CHECK_SDC] }
            puts $out "WARNINGS [regexp -all -line {^(\[WARNING STA-\d+\]|Warning \d+:)} $messages]"
            set_propagated_clock [all_clocks]
            lassign [data_ports] inputs outputs
            port_slacks $out any [concat $inputs $outputs]
            foreach side {max min} {
                puts $out "WORST $side [sta::format_time [sta::worst_slack_cmd $side] 4]"
            }
        } else {
            error "unknown role $role"
        }
    }

    puts $out END
    close $out
    file rename -force [required CHECK_OUT].tmp [required CHECK_OUT]
}

if {[catch measure message]} {
    puts "error: $message"
    exit 1
}
exit 0
