# worst hold slack per endpoint at FF, from a sign-off run's own netlist, parasitics, effective SDC and libraries
proc required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
    return $::env($name)
}

set platform [required PLATFORM_DIR]
set signoff [file normalize [required HOLD_GAP_SIGNOFF]]
set mode [required HOLD_GAP_MODE]
set corner FF
set run $signoff/timing/$mode/$corner
foreach file [list $signoff/layout/final.v $signoff/parasitics/$corner.spef $run/effective.sdc $run/hold.rpt] {
    if {![file exists $file]} { error "$file is missing" }
}

# libraries in the sign-off's order, each from the run's liberty folder where it holds a copy
set libs {}
foreach vt {RVT LVT SLVT} {
    foreach {kind issue} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
        lappend libs asap7sc7p5t_${kind}_${vt}_${corner}_nldm_$issue.lib
    }
}
lappend libs fakeram7_256x256.lib
suppress_message STA 1212
foreach name $libs {
    set found ""
    foreach path [list $signoff/liberty$platform/lib/NLDM/$name $platform/lib/NLDM/$name $platform/lib/NLDM/$name.gz] {
        if {[file exists $path]} { set found $path; break }
    }
    if {$found eq ""} { error "no library $name" }
    puts "liberty $found"
    read_liberty $found
}

# design
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL SRAM} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_verilog $signoff/layout/final.v
link_design bluegill_csm

# constraints
# The sign-off writes its effective SDC in ns and fF, while the kit's libraries count in ps. Read under the
# library's units, the 8 ps hold uncertainty would shrink to 8 fs.
set_cmd_units -time ns -capacitance fF -resistance kohm
set ::clock_tree_built 1
read_sdc $run/effective.sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $signoff/parasitics/$corner.spef

puts [format "hold_gap: sign-off %s %s hold_wns %.1f ps" $mode $corner [expr {[sta::worst_slack_cmd min] * 1e12}]]

# an endpoint in several path groups appears once per group, and the comparison keeps the worst
set table [open [required HOLD_GAP_TABLE] w]
puts $table [join {endpoint slack_ps startpoint group cell} \t]
set count 0
foreach end [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1] {
    set slack [expr {[$end slack] * 1e12}]
    set pin [$end pin]
    set cells [get_cells -quiet -of_objects $pin]
    set cell [expr {[llength $cells] ? [get_property $cells ref_name] : "port"}]
    set pin [get_full_name $pin]
    set start [get_full_name [get_property $end startpoint]]
    set clock [$end target_clk]
    set group [expr {$clock eq "NULL" ? "none" : [get_full_name $clock]}]
    puts $table [join [list $pin [format %.4f $slack] $start $group $cell] \t]
    incr count
}
close $table
puts "hold_gap: $count endpoint paths written"

# the same report as the sign-off's hold.rpt, to hold the two against each other
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 4 \
    > [required HOLD_GAP_PATHS]
