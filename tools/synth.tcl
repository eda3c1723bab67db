# words: top=NAME sdc=FILE netlist=FILE stages=DIR reports=DIR lib=FILE.., then the RTL sources
set settings [dict create]
set libraries {}
set sources {}
foreach word $argv {
    if {[regexp {^lib=(.*)$} $word -> value]} {
        lappend libraries $value
    } elseif {[regexp {^(\w+)=(.*)$} $word -> key value]} {
        dict set settings $key $value
    } else {
        lappend sources $word
    }
}
foreach key {top sdc netlist stages reports} {
    if {![dict exists $settings $key]} { error "synth.tcl: $key=... missing" }
}
set reports [dict get $settings reports]
file mkdir $reports

# slow corner libraries, in the order given: the first sets the units, the macro comes last
foreach library $libraries {
    read_liberty $library
}

# barred cells
# every flop must have a scan twin (DFFHQN to SDFH), since scan flops are swapped in after the floorplan
set barred {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* ICG*
    DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*
}
set_dont_use $barred

set_thread_count 4

# registers as written, for the register-by-register checks against the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# units stay apart only in the names of their cells, for counts by unit
set_keep_hierarchy -all -across

read_rtl -top [dict get $settings top] $sources
read_sdc -read_dir /opt/signoff [dict get $settings sdc]

# port budgets count from the mean clock arrival at the registers, so the ports lose nothing to the tree
set_clock_latency 0 [all_clocks]

# a clock gate whose enable synthesis finds constant would otherwise be dropped
set_dont_touch [get_cells -hierarchical u_icg]
set_dont_touch [get_cells -hierarchical u_pin_gate]

synthesize -stages [dict get $settings stages]

write_netlist -flat -paths [dict get $settings netlist]
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_design_area > $reports/synth_area.txt
report_checks -path_count 20 > $reports/synth_paths.txt
