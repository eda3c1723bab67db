proc required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
    return $::env($name)
}
proc optional {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

# libraries of the corner
set platform [required PLATFORM_DIR]
set corner [optional SRAM_CORNER SS]
set side [optional SRAM_SIDE max]
if {$side ni {max min}} { error "SRAM_SIDE is $side, not max or min" }
# SRAM_LIB_COPIES names a folder of edited copies of the kit's libraries (the sign-off's own, say), read in place of
# the kit's file of the same name, so that the figures can be held against that timer's
set copies [optional SRAM_LIB_COPIES ""]
set libs {}
foreach vt {RVT LVT SLVT} {
    foreach {kind issue} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
        set name asap7sc7p5t_${kind}_${vt}_${corner}_nldm_$issue.lib
        if {$copies ne "" && [file exists $copies/$name]} {
            lappend libs $copies/$name
        } elseif {[file exists $platform/lib/NLDM/$name]} {
            lappend libs $platform/lib/NLDM/$name
        } else {
            lappend libs $platform/lib/NLDM/$name.gz
        }
    }
}
lappend libs $platform/lib/NLDM/fakeram7_256x256.lib
suppress_message STA 1212
foreach lib $libs {
    puts "liberty $lib"
    read_liberty $lib
}

# the macro LEF marks the SRAMs as blocks, which the SDC helper leaves out of the mean clock arrival
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_verilog [required SRAM_NETLIST]
link_design bluegill_csm

set spef [required SRAM_SPEF]
read_spef $spef

# constraints
set ::clock_tree_built 1
source [required SRAM_SDC]
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The SDC's arrival query leaves each net with the reduced model it had then, so the parasitics are read
# again after it, as the sign-off's session does, to keep the loads equal to its own.
read_spef $spef

# the SRAM derate replaces the SDC's own
set percent [required SRAM_DERATE]
set early [expr {1.0 - $percent / 100.0}]
set late [expr {1.0 + $percent / 100.0}]
set_timing_derate -early $early -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late $late -cell_delay [get_lib_cells */fakeram7_256x256]

# the ten SRAMs
# names with brackets are not patterns, so the objects are kept
set srams [get_cells -hierarchical -filter "ref_name == fakeram7_256x256"]
if {[llength $srams] != 10} { error "expected 10 SRAMs, found [llength $srams]" }
set srams [lsort -command {apply {{a b} { string compare [get_full_name $a] [get_full_name $b] }}} $srams]
proc sram_pins {sram pattern} {
    set found {}
    foreach pin [get_pins -of_objects $sram] {
        if {[string match $pattern [get_property $pin lib_pin_name]]} { lappend found $pin }
    }
    if {![llength $found]} { error "no pins $pattern on [get_full_name $sram]" }
    return $found
}

set report [open [required SRAM_REPORT] w]
set endpoints [open [file rootname [required SRAM_REPORT]].tsv w]
set check [dict get {max setup min hold} $side]
puts $report "corner $corner, $check, SRAM cell derate early $early late $late, parasitics [file tail $spef]"
puts $report "slacks in ps; a group lists every endpoint of its paths, and failing ones have negative slack"
puts $report ""
puts $report [format "%-36s %-8s %9s %9s %8s  %s" sram group worst endpoints failing "worst path from"]

set_cmd_units -time ps
proc ps {seconds} { expr {$seconds * 1e12} }

# worst slack per endpoint of the paths given, written to the endpoint table
proc measure {label group arguments} {
    set ends [find_timing_paths -path_delay $::side -group_path_count 10000000 -endpoint_path_count 1 {*}$arguments]
    set worst ""
    set failing 0
    set start ""
    foreach end $ends {
        set slack [ps [$end slack]]
        set pin [get_full_name [$end pin]]
        set from [get_full_name [get_property $end startpoint]]
        puts $::endpoints [join [list $::check $label $group [format %.4f $slack] $pin $from] \t]
        if {$slack < 0} { incr failing }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set start $from
        }
    }
    if {$worst eq ""} { error "no $::check paths for $label $group" }
    puts $::report [format "%-36s %-8s %9.1f %9d %8d  %s" $label $group $worst [llength $ends] $failing $start]
    return [list $worst [llength $ends] $failing]
}

# per SRAM, launched at its read data and captured at each input pin group
set classes {}
foreach sram $srams {
    set label [get_full_name $sram]
    set class [expr {[string match u_point_* $label] ? "point" : "bank"}]
    set figures [measure $label rd_out [list -from $sram]]
    dict lappend classes "$class rd_out" $figures
    foreach group {addr_in ce_in we_in wd_in} {
        set figures [measure $label $group [list -to [sram_pins $sram $group*]]]
        dict lappend classes "$class inputs" $figures
    }
}

# by class
puts $report ""
puts $report [format "%-36s %9s %9s %8s" class worst endpoints failing]
dict for {class rows} $classes {
    set worst [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 0 }]]
    set count [tcl::mathop::+ {*}[lmap row $rows { lindex $row 1 }]]
    set failing [tcl::mathop::+ {*}[lmap row $rows { lindex $row 2 }]]
    puts $report [format "%-36s %9.1f %9d %8d" $class $worst $count $failing]
}
close $endpoints

# worst full paths
set sram_inputs [concat {*}[lmap sram $srams {
    concat [sram_pins $sram addr_in*] [sram_pins $sram ce_in] [sram_pins $sram we_in] [sram_pins $sram wd_in*]
}]]
set paths [optional SRAM_PATHS 3]
close $report
foreach {title arguments} [list "launched by an SRAM" [list -from $srams] "captured at an SRAM" [list -to $sram_inputs]] {
    set report [open [required SRAM_REPORT] a]
    puts $report "\nworst $paths paths $title, per path group"
    close $report
    report_checks -path_delay $side -group_path_count $paths -endpoint_path_count 1 {*}$arguments \
        -format full_clock_expanded -fields {input_pin slew cap} -digits 1 >> [required SRAM_REPORT]
}
