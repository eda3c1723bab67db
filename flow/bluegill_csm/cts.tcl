source [file join [file dirname [info script]] config.tcl]

load_stage $layout_dir/3_place.odb
read_constraints $sdc_file
set_wire_parasitics
set_layout_rules
set_wire_rc -clock -layer $clock_estimate_layer

# the tree builder would time each SRAM's own gate early against the registers, so the gates join after it
set sram_gates {}
foreach {iterm net} [macro_clock_pins] {
    set gate [[$net getFirstOutput] getInst]
    set gate_clock [$gate findITerm CLK]
    if {$gate_clock eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
        error "[pin_name $iterm] is not driven by a clock gate of its own"
    }
    set root [$gate_clock getNet]
    set clock [net_clock $root]
    if {$clock eq {}} {
        error "no clock reaches [pin_name $gate_clock]"
    }
    lappend sram_gates $iterm $gate $root $clock
    $gate_clock disconnect
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $tree_skew \
    -max_slew $tree_slew -sink_clustering_size $sink_cluster_size -tree_buf $clock_tree_buffer

# the tree builder puts its root buffer after every clock gate too, where a gate's own drive and a smaller
# buffer serve the few leaf buffers below it; the root buffer's internal power switches with every open cycle
set block [ord::get_db_block]
set gated_roots 0
foreach inst [$block getInsts] {
    set input [$inst getFirstInput]
    if {$input eq "NULL" || [$inst getMaster] ne [[ord::get_db] findMaster $clock_root_buffer]} {
        continue
    }
    set driver [[$input getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        $inst swapMaster [[ord::get_db] findMaster $gated_root_buffer]
        incr gated_roots
    }
}
puts "$gated_roots root buffers after clock gates resized to $gated_root_buffer"

# each gate sits at its SRAM clock pin, on the faster Vt, and its clock pin hangs on the net of the ungated
# tree that brings the SRAM pin closest to its target. The bank SRAMs aim at the mean register arrival, as
# their inputs come from registers beside them. The point SRAMs take their write data from the point input
# and the rotator, early in the tree, and the SRAM's 50 ps hold time would put a chain of hold buffers on
# each of those 512 pins, so they aim sram_clock_span ahead of the latest register, inside the skew limit.
# An early miss of a point SRAM counts sram_early_weight times, since it spends skew.
set block [ord::get_db_block]
estimate_parasitics -placement
set targets {}
foreach {iterm gate root clock} $sram_gates {
    if {![dict exists $targets $clock]} {
        dict set targets $clock [list [register_clock_mean $clock $clock_balance_corner] \
            [expr {[register_clock_latest $clock $clock_balance_corner] - $sram_clock_span}]]
    }
}
proc sram_weight {iterm} {
    global sram_early_pattern sram_early_weight
    expr {[regexp $sram_early_pattern [[$iterm getInst] getName]] ? $sram_early_weight : 1.0}
}
proc sram_target {iterm clock} {
    global targets sram_early_pattern
    lassign [dict get $targets $clock] mean early
    expr {[regexp $sram_early_pattern [[$iterm getInst] getName]] ? $early : $mean}
}

# a first pass with the gate's nominal delay, a second with the delay measured from its clock pin to the SRAM,
# in which the best few nets are hung and timed, since the wire term misjudges long branches by up to 11 ps
set gate_delays {}
foreach {iterm gate root clock} $sram_gates {
    $gate swapMaster [[ord::get_db] findMaster $sram_gate_master]
    set box [$iterm getBBox]
    $gate setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $gate setPlacementStatus PLACED
    dict set gate_delays $gate $sram_gate_delay
}
foreach pass {nominal measured} {
    foreach {iterm gate root clock} $sram_gates {
        set target [sram_target $iterm $clock]
        set ranked [rank_gate_nets $root $gate [dict get $gate_delays $gate] $target [sram_weight $iterm]]
        hang_gate $gate [lindex $ranked 0 0] [lindex $ranked 0 3]
        if {$pass eq "measured"} {
            lassign [try_gate_nets $gate [list $iterm] $ranked $sram_trials $target [sram_weight $iterm]] \
                net at_sram tried pads
            puts [format "trial: %s on %s with %d pads, %.1f ps against %.1f ps, best of %d nets" [pin_name $iterm] \
                [$net getName] $pads $at_sram $target $tried]
        }
    }
    estimate_parasitics -placement
    foreach {iterm gate root clock} $sram_gates {
        set at_gate [pin_arrival [get_pins [pin_name [$gate findITerm CLK]]] $clock_balance_corner]
        set at_sram [pin_arrival [get_pins [pin_name $iterm]] $clock_balance_corner]
        dict set gate_delays $gate [expr {$at_sram - $at_gate}]
        puts [format "%s pass: %s through %s from %s, %.1f ps against %.1f ps" $pass [pin_name $iterm] \
            [$gate getName] [[gate_parent $gate] getName] $at_sram [sram_target $iterm $clock]]
    }
}
set gate_list {}
foreach {iterm gate root clock} $sram_gates {
    lappend gate_list [list $gate [list $iterm] [sram_target $iterm $clock] [sram_weight $iterm] $root \
        "SRAM [[$iterm getInst] getName]"]
}

# The gates of the registers at the point, grid and result ports, and of the listed register groups, hang on
# the ungated tree net that brings their registers' mean arrival closest to the clock's mean register arrival.
# The port budgets count from that mean, and the groups exchange data with each other.
set aligned_gates {}
set capture_gates {}
foreach inst [port_registers $aligned_ports input] {
    set gate [clock_gate_of $inst]
    if {$gate ne {}} {
        dict set capture_gates [$gate getName] 1
    }
}
foreach inst [concat [port_registers $aligned_ports] [lmap inst [[ord::get_db_block] getInsts] {
        expr {[regexp $aligned_register_pattern [$inst getName]] && [is_sequential $inst] ? $inst : [continue]} }]] {
    set gate [clock_gate_of $inst]
    if {$gate ne {}} {
        dict set aligned_gates [$gate getName] $gate
    }
}
# A gate moves only where it misses by more than gate_tolerance, the larger groups first, and each net takes
# at most one moved gate and none that an SRAM gate hangs on, since a leaf net loaded with several gates comes
# late for all of them.
set ordered {}
dict for {name gate} $aligned_gates {
    lappend ordered [list $name $gate [llength [gate_sinks $gate]]]
}
set aligned_gates {}
foreach entry [lsort -integer -decreasing -index 2 $ordered] {
    dict set aligned_gates [lindex $entry 0] [lindex $entry 1]
}
puts "[dict size $aligned_gates] clock gates of port registers and register groups to align"
set taken [lmap {iterm gate root clock} $sram_gates { gate_parent $gate }]
dict for {name gate} $aligned_gates {
    set parent [gate_parent $gate]
    set clock [net_clock $parent]
    set root [[[ord::get_db_block] findBTerm [get_full_name [get_property [get_clocks $clock] sources]]] getNet]
    if {![dict exists $targets $clock]} {
        dict set targets $clock [list [register_clock_mean $clock $clock_balance_corner] {}]
    }
    set target [lindex [dict get $targets $clock] 0]
    set sinks [gate_sinks $gate]
    set before [mean_arrival $sinks $clock_balance_corner]
    set below [expr {$before - [pin_arrival [get_pins [pin_name [$gate findITerm CLK]]] $clock_balance_corner]}]
    set weight [expr {[dict exists $capture_gates $name] ? $capture_early_weight : 1.0}]
    lappend gate_list [list $gate $sinks $target $weight $root "[llength $sinks] registers"]
    if {abs($before - $target) <= $gate_tolerance} {
        continue
    }
    set ranked [rank_gate_nets $root $gate $below $target $weight $taken]
    lassign [try_gate_nets $gate $sinks $ranked $gate_trials $target $weight] net after tried pads
    if {$net ne $parent} {
        lappend taken $net
    }
    puts [format "aligned: %s, %d registers from %.1f to %.1f ps against %.1f ps, on %s with %d pads, best of %d nets" \
        $name [llength $sinks] $before $after $target [$net getName] $pads $tried]
}

# the moves above load the nets that earlier gates chose, so every gate still beyond gate_tolerance is tried
# again with the loads as they now are
estimate_parasitics -placement
foreach entry $gate_list {
    lassign $entry gate sinks target weight root label
    set before [mean_arrival $sinks $clock_balance_corner]
    if {abs($before - $target) <= $gate_tolerance} {
        continue
    }
    set below [expr {$before - [pin_arrival [get_pins [pin_name [$gate findITerm CLK]]] $clock_balance_corner]}]
    set ranked [rank_gate_nets $root $gate $below $target $weight [expr {[string match SRAM* $label] ? {} : $taken}]]
    lassign [try_gate_nets $gate $sinks $ranked $gate_trials $target $weight] net after tried pads
    lappend taken $net
    puts [format "settled: %s, %s from %.1f to %.1f ps against %.1f ps, on %s with %d pads, best of %d nets" \
        [$gate getName] $label $before $after $target [$net getName] $pads $tried]
}

# every gate must bring its sinks within gate_tolerance of their target
estimate_parasitics -placement
set channel [open $report_dir/4_cts.gates w]
set missed 0
foreach entry $gate_list {
    lassign $entry gate sinks target weight root label
    set arrival [mean_arrival $sinks $clock_balance_corner]
    set miss [expr {$arrival - $target}]
    set verdict [expr {abs($miss) <= $gate_tolerance ? "within" : "MISSED"}]
    if {$verdict ne "within"} {
        incr missed
        puts [format "WARNING: clock gate %s (%s) is %+.1f ps from its target %.1f ps, beyond %.1f ps" \
            [$gate getName] $label $miss $target $gate_tolerance]
    }
    puts $channel [format "%-50s %-42s target %6.1f arrival %6.1f miss %+5.1f %s" [$gate getName] $label \
        $target $arrival $miss $verdict]
}
close $channel
puts "clock gates beyond $gate_tolerance ps of their target: $missed of [llength $gate_list]"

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

# Registers outside the clock gates hang on leaf nets of the ungated tree, where the gated registers wait for
# their gate and the buffers below it, so they come early against the mean; among them are the port control
# registers, and the port budgets count from the mean arrival. A leaf net that drives only registers gets a
# balance buffer ahead of them for each whole step of balance_buffer_delay by which their mean arrival is early,
# rounded to the nearest step.
estimate_parasitics -placement
set aligned 0
foreach clock [lmap clock [all_clocks] { get_full_name $clock }] {
    set mean [register_clock_mean $clock $clock_balance_corner]
    set port [$block findBTerm [get_full_name [get_property [get_clocks $clock] sources]]]
    foreach net [tree_nets [$port getNet]] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set loads [lmap iterm [$net getITerms] { expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]} }]
        if {![llength $loads] || [llength [lmap iterm $loads { expr {[regexp {^(DFF|SDF)} \
                [[[$iterm getInst] getMaster] getName]] ? [continue] : $iterm} }]]} {
            continue
        }
        set arrivals [lmap iterm $loads { pin_arrival [get_pins [pin_name $iterm]] $clock_balance_corner }]
        if {{} in $arrivals} {
            continue
        }
        set early [expr {$mean - [tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set count [expr {int(round($early / $balance_buffer_delay))}]
        if {$count < 1} {
            continue
        }
        set box [[$driver getInst] getBBox]
        set from $net
        for {set stage 0} {$stage < $count} {incr stage} {
            set name [$net getName]_aligned_$stage
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $balance_buffer] ${name}_buffer]
            set next [odb::dbNet_create $block $name]
            $next setSigType CLOCK
            [$buffer getFirstInput] connect $from
            [$buffer getFirstOutput] connect $next
            $buffer setLocation [$box xMin] [$box yMin]
            $buffer setPlacementStatus PLACED
            set from $next
        }
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $from
        }
        incr aligned
        puts [format "%s: %d registers on %s, %.1f ps early against the %s mean %.1f ps, %d balance buffers" \
            $clock [llength $loads] [$net getName] $early $clock $mean $count]
    }
}
puts "$aligned leaf nets of ungated registers aligned"

global_connect
detailed_placement

# port budgets now count from the built tree
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree $report_dir/4_cts.clock

# a scan input fed by a flop on another clock branch needs hold buffers: the derates part the two branches
# below their common point, and the buffers switch with the functional data on the flop's output. Each
# chain keeps its flops and both ends, and every stretch of chain_window flops in placement order is
# regrouped by the clock net at the flops, with the groups in order of falling arrival, so that the
# scan input mostly sees the same clock as the flop before it and otherwise an earlier one. A lockup
# latch splits its chain, and each side is regrouped alone with its ends kept, so the latch stays
# between the last cfg_clk flop and the first core_clk flop
set listing [open $report_dir/4_cts.scan_chains.txt w]
foreach port [lsort -dictionary [lmap bterm [$block getBTerms] { expr {[string match {scan_in*} [$bterm getName]] ? [$bterm getName] : [continue]} }]] {
    regexp {\[(\d+)\]} $port -> index
    set members [chain_members $block $index]
    set lockups [lmap inst $members { expr {[is_lockup $inst] ? $inst : [continue]} }]
    set arrival {}
    set branch {}
    foreach inst $members {
        dict set arrival $inst [pin_arrival [get_pins "[$inst getName]/CLK"] fast]
        dict set branch $inst [[[$inst findITerm CLK] getNet] getName]
    }
    set listed {}
    set joins_before 0
    set joins_after 0
    foreach flops [chain_segments $members] lockup [concat $lockups [list {}]] {
        set order [list [lindex $flops 0]]
        set inner [lrange $flops 1 end-1]
        for {set start 0} {$start < [llength $inner]} {incr start $chain_window} {
            set stretch [lrange $inner $start [expr {$start + $chain_window - 1}]]
            set groups {}
            foreach inst $stretch {
                dict lappend groups [dict get $branch $inst] $inst
            }
            set ranked {}
            dict for {net group_members} $groups {
                set sum 0.0
                foreach inst $group_members {
                    set sum [expr {$sum + [dict get $arrival $inst]}]
                }
                lappend ranked [list $net [expr {$sum / [llength $group_members]}]]
            }
            foreach group [lsort -real -decreasing -index 1 $ranked] {
                lappend order {*}[dict get $groups [lindex $group 0]]
            }
        }
        if {[llength $flops] > 1} {
            lappend order [lindex $flops end]
        }
        foreach list [list $flops $order] name {joins_before joins_after} {
            set last {}
            foreach inst $list {
                set net [dict get $branch $inst]
                if {$last ne {} && $net ne $last} {
                    incr $name
                }
                set last $net
            }
        }
        restitch_chain $block $order
        lappend listed {*}$order
        if {$lockup ne {}} {
            lappend listed $lockup
        }
    }
    set count [expr {[llength $listed] - [llength $lockups]}]
    puts [format "scan chain %d: %d flops, %d lockup latches, %d steps between clock nets before the reorder, %d after" \
        $index $count [llength $lockups] $joins_before $joins_after]
    puts $listing "chain $index $count $port [lmap inst $listed { $inst getName }] scan_out\[$index\]"
}
close $listing
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
# the setup slack above the margin goes back as smaller and slower cells, before the routes are drawn
repair_timing -recover_power $power_recovery -setup_margin $setup_margin
detailed_placement
check_placement -verbose
check_supplies

estimate_parasitics -placement
report_clock_tree $report_dir/4_cts.clock
timing_summary 4_cts
report_checks -path_delay max -group_path_count 20 -format full > $report_dir/4_cts.paths
report_checks -path_delay min -group_path_count 20 -format full > $report_dir/4_cts.hold
save_stage 4_cts
