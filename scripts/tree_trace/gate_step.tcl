# replays the tree stage on a copy of 3_place.odb up to the SRAM gate step, lists the ranked nets for the
# chosen SRAMs and times the best of them with the gate hung there; nothing is saved
source [file join [file dirname [info script]] common.tcl]
source [required TRACE_FLOW]/bluegill_csm/config.tcl
set out_dir [required TRACE_OUT]
set listed_srams [required TRACE_SRAMS]
set listed_count [expr {[info exists ::env(TRACE_TOP)] ? $::env(TRACE_TOP) : 10}]
set timed_count [expr {[info exists ::env(TRACE_TIMED)] ? $::env(TRACE_TIMED) : 5}]

load_stage [required TRACE_STAGE]
read_constraints $sdc_file
set_wire_parasitics
set_layout_rules
set_wire_rc -clock -layer $clock_estimate_layer

# tree builder, as the stage runs it
set sram_gates {}
foreach {iterm net} [macro_clock_pins] {
    set gate [[$net getFirstOutput] getInst]
    set gate_clock [$gate findITerm CLK]
    set root [$gate_clock getNet]
    lappend sram_gates $iterm $gate $root [net_clock $root]
    $gate_clock disconnect
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $tree_skew \
    -max_slew $tree_slew -sink_clustering_size $sink_cluster_size -tree_buf $clock_tree_buffer

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set input [$inst getFirstInput]
    if {$input eq "NULL" || [$inst getMaster] ne [[ord::get_db] findMaster $clock_root_buffer]} {
        continue
    }
    set driver [[$input getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        $inst swapMaster [[ord::get_db] findMaster $gated_root_buffer]
    }
}

# the tree as built, SRAM gates still off it
estimate_parasitics -placement
set channel [open $out_dir/tree_built.txt w]
foreach clock [all_clocks] {
    dump_tree $channel [get_full_name [get_property $clock sources]] $clock_balance_corner
}
close $channel

# gate step
set targets {}
foreach {iterm gate root clock} $sram_gates {
    if {![dict exists $targets $clock]} {
        dict set targets $clock [list [register_clock_mean $clock $clock_balance_corner] \
            [expr {[register_clock_latest $clock $clock_balance_corner] - $sram_clock_span}]]
    }
}
proc sram_target {iterm clock} {
    global targets sram_early_pattern
    lassign [dict get $targets $clock] mean early
    expr {[regexp $sram_early_pattern [[$iterm getInst] getName]] ? $early : $mean}
}
proc hang_gate {gate iterm parent} {
    set clock_pin [$gate findITerm CLK]
    if {[$clock_pin getNet] ne "NULL"} {
        $clock_pin disconnect
    }
    $clock_pin connect $parent
}

# every ungated tree net for one gate, with the stage's estimate; the list is sorted by the stage's miss
proc rank_nets {iterm gate root clock} {
    global gate_delays clock_balance_corner clock_wire_delay sram_gate_detour sram_gate_reach sram_early_weight
    set target [sram_target $iterm $clock]
    lassign [centre_of $gate] x y
    set ranked {}
    foreach candidate [tree_nets $root] {
        set driver [$candidate getFirstOutput]
        if {$driver eq "NULL"} { continue }
        set arrival [pin_arrival [get_pins [pin_name $driver]] $clock_balance_corner]
        if {$arrival eq {}} { continue }
        lassign [centre_of [$driver getInst]] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        set reach [expr {$arrival + $clock_wire_delay * $distance + [dict get $gate_delays $gate]}]
        set detour [expr {$sram_gate_detour * max(0.0, $distance - $sram_gate_reach)}]
        set miss [expr {($reach < $target ? $sram_early_weight : 1.0) * abs($reach - $target) + $detour}]
        lappend ranked [list $candidate $miss $detour $arrival $distance $reach [$driver getInst]]
    }
    lsort -real -index 1 $ranked
}

set gate_delays {}
foreach {iterm gate root clock} $sram_gates {
    $gate swapMaster [[ord::get_db] findMaster $sram_gate_master]
    set box [$iterm getBBox]
    $gate setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $gate setPlacementStatus PLACED
    dict set gate_delays $gate $sram_gate_delay
}
set listing [open $out_dir/candidates.txt w]
puts $listing "pass sram rank net driver master fanout arrival distance detour reach target miss"
foreach pass {nominal measured} {
    foreach {iterm gate root clock} $sram_gates {
        set ranked [rank_nets $iterm $gate $root $clock]
        set sram [string map {\\ {}} [[$iterm getInst] getName]]
        set target [sram_target $iterm $clock]
        if {[lsearch -exact $listed_srams $sram] >= 0} {
            set rank 0
            foreach entry $ranked {
                lassign $entry candidate miss detour arrival distance reach driver
                incr rank
                if {$rank > $listed_count} { break }
                set fanout [llength [lmap i [$candidate getITerms] { expr {[$i isInputSignal] ? $i : [continue]} }]]
                puts $listing [format "%s %s %d %s %s %s %d %.1f %.1f %.1f %.1f %.1f %.1f" $pass $sram $rank \
                    [$candidate getName] [$driver getName] [[$driver getMaster] getName] $fanout $arrival $distance \
                    $detour $reach $target $miss]
            }
        }
        hang_gate $gate $iterm [lindex $ranked 0 0]
        if {$pass eq "measured" && [regexp $sram_early_pattern $sram]} {
            set tried {}
            foreach entry [lrange $ranked 0 [expr {$sram_trials - 1}]] {
                lassign $entry candidate miss detour
                hang_gate $gate $iterm $candidate
                estimate_parasitics -placement
                set at_sram [pin_arrival [get_pins [pin_name $iterm]] $clock_balance_corner]
                lappend tried [list $candidate [expr {($at_sram < $target ? $sram_early_weight : 1.0)
                    * abs($at_sram - $target) + $detour}] $at_sram]
            }
            set chosen [lindex [lsort -real -index 1 $tried] 0]
            hang_gate $gate $iterm [lindex $chosen 0]
            puts [format "trial: %s on %s, %.1f ps against %.1f ps, best of %d nets" [pin_name $iterm] \
                [[lindex $chosen 0] getName] [lindex $chosen 2] $target [llength $tried]]
        }
    }
    estimate_parasitics -placement
    foreach {iterm gate root clock} $sram_gates {
        set at_gate [pin_arrival [get_pins [pin_name [$gate findITerm CLK]]] $clock_balance_corner]
        set at_sram [pin_arrival [get_pins [pin_name $iterm]] $clock_balance_corner]
        dict set gate_delays $gate [expr {$at_sram - $at_gate}]
        puts [format "%s pass: %s through %s from %s, %.1f ps against %.1f ps" $pass [pin_name $iterm] \
            [$gate getName] [[[$gate findITerm CLK] getNet] getName] $at_sram [sram_target $iterm $clock]]
    }
}
close $listing

# timed trials: the listed SRAMs' best nets by the stage's miss and by the miss without the detour term,
# each timed with the gate hung there and every other gate where the stage left it
set timing [open $out_dir/timed.txt w]
puts $timing "sram net driver distance estimate at_gate at_sram target miss_timed gate_delay chosen"
foreach {iterm gate root clock} $sram_gates {
    set sram [string map {\\ {}} [[$iterm getInst] getName]]
    if {[lsearch -exact $listed_srams $sram] < 0} { continue }
    set target [sram_target $iterm $clock]
    set chosen [[$gate findITerm CLK] getNet]
    set ranked [rank_nets $iterm $gate $root $clock]
    set by_reach [lsort -real -index 0 [lmap entry $ranked { list [expr {abs([lindex $entry 5] - $target)}] $entry }]]
    set picks [lrange $ranked 0 [expr {$timed_count - 1}]]
    foreach pair [lrange $by_reach 0 [expr {$timed_count - 1}]] {
        if {[lsearch -exact -index 0 $picks [lindex $pair 1 0]] < 0} {
            lappend picks [lindex $pair 1]
        }
    }
    foreach entry $picks {
        lassign $entry candidate miss detour arrival distance reach driver
        hang_gate $gate $iterm $candidate
        estimate_parasitics -placement
        set at_gate [pin_arrival [get_pins [pin_name [$gate findITerm CLK]]] $clock_balance_corner]
        set at_sram [pin_arrival [get_pins [pin_name $iterm]] $clock_balance_corner]
        puts $timing [format "%s %s %s %.1f %.1f %.1f %.1f %.1f %.1f %.1f %s" $sram [$candidate getName] \
            [$driver getName] $distance $reach $at_gate $at_sram $target \
            [expr {($at_sram < $target ? $sram_early_weight : 1.0) * abs($at_sram - $target) + $detour}] \
            [expr {$at_sram - $at_gate}] [expr {$candidate eq $chosen ? "yes" : "no"}]]
    }
    hang_gate $gate $iterm $chosen
}
close $timing
