source [file join [file dirname [info script]] config.tcl]

load_stage $layout_dir/3_place.odb
read_constraints $sdc_file
set_wire_parasitics
set_layout_rules
set_wire_rc -clock -layer $clock_estimate_layer

# the tree builder would give the SRAMs a tree of their own, early against the registers
set sram_clocks {}
foreach {iterm net} [macro_clock_pins] {
    set clock [net_clock $net]
    if {$clock eq {}} {
        error "no clock reaches [pin_name $iterm]"
    }
    lappend sram_clocks $iterm $net $clock
    $iterm disconnect
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $tree_skew \
    -sink_clustering_size $sink_cluster_size

# each SRAM clock pin gets a buffer of its own, because its 25 fF would slow any leaf that it joined
# the buffer hangs on the net of the ungated tree whose arrival, with the wire to the pin, best meets
# the mean arrival at the registers
set block [ord::get_db_block]
estimate_parasitics -placement
set targets {}
foreach {iterm net clock} $sram_clocks {
    if {![dict exists $targets $clock]} {
        dict set targets $clock [register_clock_mean $clock $clock_balance_corner]
    }
}
set index 0
foreach {iterm net clock} $sram_clocks {
    set target [dict get $targets $clock]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best {}
    foreach candidate [tree_nets $net] {
        set driver [$candidate getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set arrival [pin_arrival [get_pins [pin_name $driver]] $clock_balance_corner]
        if {$arrival eq {}} {
            continue
        }
        set place [[$driver getInst] getBBox]
        set dx [expr {([$place xMin] + [$place xMax]) / 2}]
        set dy [expr {([$place yMin] + [$place yMax]) / 2}]
        set distance [microns [expr {abs($dx - $x) + abs($dy - $y)}]]
        set miss [expr {abs($arrival + $sram_buffer_delay + $clock_wire_delay * $distance - $target)}]
        if {$best eq {} || $miss < [lindex $best 1]} {
            set best [list $candidate $miss]
        }
    }
    if {$best eq {}} {
        error "no clock tree net under [$net getName] for [pin_name $iterm]"
    }
    set parent [lindex $best 0]

    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] sram_clock_buffer_$index]
    set buffered [odb::dbNet_create $block sram_clock_$index]
    $buffered setSigType CLOCK
    [$buffer getFirstInput] connect $parent
    [$buffer getFirstOutput] connect $buffered
    $iterm connect $buffered
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "%s from %s through %s, aimed at %.1f ps" [pin_name $iterm] [$parent getName] [$buffer getName] $target]
    incr index
}

# the small cfg_clk tree waits for the core tree, so that paths between the two meet hold at every corner
set clock_means {}
foreach clock [lmap clock [all_clocks] { get_full_name $clock }] {
    dict set clock_means $clock [register_clock_mean $clock $clock_balance_corner]
}
set latest [tcl::mathfunc::max {*}[dict values $clock_means]]
dict for {clock mean} $clock_means {
    set count [expr {int(($latest - $mean) / $balance_buffer_delay)}]
    if {$count < 1} {
        continue
    }
    set port [$block findBTerm [get_full_name [get_property [get_clocks $clock] sources]]]
    set root [$port getNet]
    set loads [lmap iterm [$root getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set net $root
    for {set stage 0} {$stage < $count} {incr stage} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $balance_buffer] ${clock}_balance_buffer_$stage]
        set next [odb::dbNet_create $block ${clock}_balanced_$stage]
        $next setSigType CLOCK
        [$buffer getFirstInput] connect $net
        [$buffer getFirstOutput] connect $next
        $buffer setLocation [[[lindex $loads 0] getBBox] xMin] [[[lindex $loads 0] getBBox] yMin]
        $buffer setPlacementStatus PLACED
        set net $next
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    puts [format "%s: %d buffers ahead of its tree, for %.1f ps against %.1f ps" $clock $count $mean $latest]
}

global_connect
detailed_placement

# port budgets now count from the built tree
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree $report_dir/4_cts.clock

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
check_supplies

estimate_parasitics -placement
report_clock_tree $report_dir/4_cts.clock
timing_summary 4_cts
report_checks -path_delay max -group_path_count 20 -format full > $report_dir/4_cts.paths
report_checks -path_delay min -group_path_count 20 -format full > $report_dir/4_cts.hold
save_stage 4_cts
