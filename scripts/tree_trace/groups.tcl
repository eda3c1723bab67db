# clock arrivals at the tree stage's corner by register group on a copy of 4_cts.odb, with the clock path of
# every register from its port, and the tree as saved
source [file join [file dirname [info script]] common.tcl]
source [required TRACE_FLOW]/bluegill_csm/config.tcl
set out_dir [required TRACE_OUT]

load_stage [required TRACE_STAGE]
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
set_wire_parasitics
set_layout_rules
set_wire_rc -clock -layer $clock_estimate_layer
estimate_parasitics -placement
set block [ord::get_db_block]

set channel [open $out_dir/tree_stage.txt w]
foreach clock [all_clocks] {
    dump_tree $channel [get_full_name [get_property $clock sources]] $clock_balance_corner
}
close $channel

# nets from the port down to a clock pin, and the clock gates passed on the way
proc clock_path {iterm} {
    set nets {}
    set gates {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set nets [linsert $nets 0 [$net getName]]
        if {[$net getBTermCount] > 0} { break }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { break }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input ne "NULL"} {
            set gates [linsert $gates 0 [$inst getName]]
        } else {
            set input [$inst getFirstInput]
        }
        set net [$input getNet]
    }
    list $nets $gates
}

set groups {
    beat_data   {^u_grid_loader\.beat_data\M}
    skid        {^u_point_input\.u_skid\.(skid|main)_data\M}
    result      {^u_result\.result_data\M}
    g_table     {^u_registers\.g_table\M}
    work_table  {^u_registers\.work_table\M}
    bank4_extract {^u_lookup\.u_bank\[4\]\.u_extract\.}
}
set members {}
foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} { continue }
    set name [string map {\\ {}} [$inst getName]]
    foreach {group pattern} $groups {
        if {[regexp $pattern $name]} {
            dict lappend members $group $inst
            break
        }
    }
}

set listing [open $out_dir/registers.txt w]
set summary [open $out_dir/groups.txt w]
puts $summary [format "core_clk register mean %.1f ps, latest %.1f ps (%s, placement parasitics)" \
    [register_clock_mean core_clk $clock_balance_corner] [register_clock_latest core_clk $clock_balance_corner] \
    $clock_balance_corner]
foreach {group pattern} $groups {
    if {![dict exists $members $group]} {
        error "no register matches $pattern"
    }
    set arrivals {}
    set lates {}
    set leaves {}
    set gate_count {}
    set gate_names {}
    set paths {}
    set xs {}
    set ys {}
    foreach inst [dict get $members $group] {
        lassign [centre_of $inst] x y
        lappend xs $x
        lappend ys $y
        set iterm [$inst findITerm CLK]
        set pin [get_pins [pin_name $iterm]]
        set arrival [pin_arrival $pin $clock_balance_corner]
        set late [get_property $pin arrival_max_rise]
        lassign [clock_path $iterm] nets gates
        lappend arrivals $arrival
        lappend lates $late
        set leaf [lindex $nets end]
        set driver [[$iterm getNet] getFirstOutput]
        dict incr leaves "$leaf [[$driver getInst] getName] [[[$driver getInst] getMaster] getName]"
        set gate [expr {[llength $gates] ? [lindex $gates end] : "-"}]
        if {$gate ne "-"} {
            set gate_inst [$block findInst $gate]
            set gate_clock [[$gate_inst findITerm CLK] getNet]
            set gate_driver [[$gate_clock getFirstOutput] getInst]
            set gate_key "on [$gate_clock getName] from [$gate_driver getName] [[$gate_driver getMaster] getName]"
        } else {
            set gate_key "with no gate"
        }
        dict incr gate_count $gate_key
        dict set gate_names $gate_key $gate 1
        lappend paths $nets
        puts $listing [format "%s %s %.1f %.1f %s %s" $group [$inst getName] $arrival $late $gate [join $nets ,]]
    }
    set count [llength $arrivals]
    puts $summary [format "\n%s: %d registers, arrival %.1f mean, %.1f to %.1f (late %.1f mean, %.1f to %.1f)" $group \
        $count [expr {[tcl::mathop::+ {*}$arrivals] / $count}] [tcl::mathfunc::min {*}$arrivals] \
        [tcl::mathfunc::max {*}$arrivals] [expr {[tcl::mathop::+ {*}$lates] / $count}] \
        [tcl::mathfunc::min {*}$lates] [tcl::mathfunc::max {*}$lates]]
    puts $summary [format "  placed in x %.1f to %.1f, y %.1f to %.1f um" [tcl::mathfunc::min {*}$xs] \
        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
    dict for {key number} $gate_count {
        set names [dict keys [dict get $gate_names $key]]
        puts $summary "  $number registers under [llength $names] gates ([lindex $names 0] ...) $key"
    }
    puts $summary "  [dict size $leaves] leaf nets:"
    dict for {key number} $leaves {
        puts $summary "    $number on $key"
    }
    dict set group_paths $group $paths
}

# last net shared by every register of both tables, and for each work_table register the deepest net it
# shares with any g_table register
set all_paths [concat [dict get $group_paths g_table] [dict get $group_paths work_table]]
set shared {}
foreach net [lindex $all_paths 0] {
    set everywhere 1
    foreach path $all_paths {
        if {[lsearch -exact $path $net] < 0} { set everywhere 0; break }
    }
    if {$everywhere} { lappend shared $net }
}
puts $summary "\ng_table and work_table share [llength $shared] nets, the last [lindex $shared end]"
set g_nets {}
foreach path [dict get $group_paths g_table] {
    foreach net $path { dict set g_nets $net 1 }
}
set parting {}
foreach path [dict get $group_paths work_table] {
    set last {}
    foreach net $path {
        if {[dict exists $g_nets $net]} { set last $net }
    }
    dict incr parting $last
}
dict for {net number} $parting {
    puts $summary "  $number work_table registers part from the nearest g_table register after $net"
}
close $listing
close $summary
