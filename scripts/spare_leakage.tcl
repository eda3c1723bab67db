# leakage of the spare cells at TT, from the layout's DEF; LAYOUT_DEF names it
set platform $::env(PLATFORM_DIR)
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,SL}VT_TT_nldm_*.lib*] {
    read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_256x256.lef} {
    read_lef $platform/lef/$lef
}
read_def $::env(LAYOUT_DEF)

# report_power's leakage column, summed by kind; internal and switching power of a tied cell are not real
set spares [get_cells spare_*]
if {[llength $spares] == 0} {
    error "no spare cells in $::env(LAYOUT_DEF)"
}
with_output_to_variable text { report_power -instances $spares -digits 9 }
set total 0.0
set kinds [dict create]
set counted 0
foreach line [split $text \n] {
    if {[llength $line] == 5 && [string match spare_* [lindex $line 4]]} {
        set kind [lindex [split [lindex $line 4] _] end]
        dict incr kinds $kind 0
        dict set kinds $kind [expr {[dict get $kinds $kind] + [lindex $line 2]}]
        set total [expr {$total + [lindex $line 2]}]
        incr counted
    }
}
if {$counted != [llength $spares]} {
    error "report_power listed $counted of [llength $spares] spare cells"
}
dict for {kind watts} $kinds {
    puts [format "leakage %-6s %8.2f nW" $kind [expr {$watts * 1e9}]]
}
puts [format "leakage of %d spare cells at TT: %.1f nW" $counted [expr {$total * 1e9}]]
