# eight chains of equal length stitched by location; one of them hands over from cfg_clk to core_clk through a latch
# SDFH has only QN, so every stage of a chain inverts the shifted bit
set block [ord::get_db_block]

proc scan_flops {clock} {
    set block [ord::get_db_block]
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

proc flop_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# up the west half of a region and down the east half, in strips, so both ends stay at the south edge
proc chain_order {flops strip} {
    set places [lmap inst $flops { list $inst {*}[flop_centre $inst] }]
    set places [lsort -integer -index 1 $places]
    set half [expr {[llength $places] / 2}]
    set order {}
    foreach side [list [lrange $places 0 [expr {$half - 1}]] [lrange $places $half end]] direction {increasing decreasing} {
        set rows {}
        foreach place $side {
            dict lappend rows [expr {[lindex $place 2] / $strip}] $place
        }
        set flip 0
        foreach row [lsort -integer -$direction [dict keys $rows]] {
            set xs [expr {$flip ? "decreasing" : "increasing"}]
            foreach place [lsort -integer -$xs -index 1 [dict get $rows $row]] {
                lappend order [lindex $place 0]
            }
            set flip [expr {!$flip}]
        }
    }
    return $order
}

proc stitch_chain {block index members} {
    set previous [port_net $block "scan_in\[$index\]"]
    foreach inst $members {
        set input [expr {[is_lockup $inst] ? "D" : "SI"}]
        [$inst findITerm $input] connect $previous
        set previous [output_net $block $inst]
    }

    # the RTL ties the scan output low: the tie and its buffers go, and the last flop drives the port
    set port [$block findBTerm "scan_out\[$index\]"]
    set tied [$port getNet]
    if {$tied ne "NULL"} {
        $port disconnect
        drop_unloaded $tied
    }
    $port connect $previous
}

set strip [dbu $chain_strip]
set core_flops [scan_flops core_clk]
set cfg_flops [scan_flops cfg_clk]
set scanned [llength [lsearch -all -glob [lmap inst [$block getInsts] { [$inst getMaster] getName }] SDFH*]]
if {[llength $core_flops] + [llength $cfg_flops] != $scanned} {
    error "[expr {$scanned - [llength $core_flops] - [llength $cfg_flops]}] scan flops belong to neither clock"
}

# regions of the core_clk flops from west to east, one a chain; the region under the cfg_clk flops is short by
# their number and goes to the cfg_clk chain, and the others take the remaining chains in order
set by_x [lsort -integer -index 1 [lmap inst $core_flops { list $inst {*}[flop_centre $inst] }]]
set count [llength $by_x]
set total [expr {$count + [llength $cfg_flops]}]
set cfg_x [expr {[tcl::mathop::+ {*}[lmap inst $cfg_flops { lindex [flop_centre $inst] 0 }]] / [llength $cfg_flops]}]
set west [llength [lsearch -all -exact [lmap place $by_x { expr {[lindex $place 1] < $cfg_x} }] 1]]
set shared [expr {min($scan_chains - 1, $west * $scan_chains / $count)}]
set others {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {$chain != $cfg_chain} {
        lappend others $chain
    }
}
set start 0
set chains {}
for {set region 0} {$region < $scan_chains} {incr region} {
    set length [expr {($region + 1) * $total / $scan_chains - $region * $total / $scan_chains}]
    if {$region == $shared} {
        set length [expr {$length - [llength $cfg_flops]}]
        if {$length < 1} {
            error "[llength $cfg_flops] cfg_clk flops fill more than a chain of [expr {$total / $scan_chains}]"
        }
        set chain $cfg_chain
    } else {
        set chain [lindex $others [expr {$region - ($region > $shared)}]]
    }
    set flops [lmap place [lrange $by_x $start [expr {$start + $length - 1}]] { lindex $place 0 }]
    dict set chains $chain [chain_order $flops $strip]
    incr start $length
}

# the cfg_clk flops lead their chain, and a latch clocked by cfg_clk hands their last bit to the core_clk flops.
# It is open while cfg_clk is low, so it holds the old bit for half a period after each cfg_clk edge and
# the crossing keeps half the shift period against skew between the two trees in either direction
set cfg_order [chain_order $cfg_flops $strip]
set last_cfg [lindex $cfg_order end]
set cfg_port [get_full_name [get_property [get_clocks cfg_clk] sources]]
set lockup [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_master] scan_lockup_$cfg_chain]
[$lockup findITerm CLK] connect [[$block findBTerm $cfg_port] getNet]
$lockup setLocation [[$last_cfg getBBox] xMin] [[$last_cfg getBBox] yMin]
$lockup setPlacementStatus PLACED
dict set chains $cfg_chain [concat $cfg_order [list $lockup] [dict get $chains $cfg_chain]]

set listing [open $report_dir/scan_chains.txt w]
foreach chain [lsort -integer [dict keys $chains]] {
    set members [dict get $chains $chain]
    stitch_chain $block $chain $members
    set lockups [lmap inst $members { expr {[is_lockup $inst] ? [$inst getName] : [continue]} }]
    set flops [expr {[llength $members] - [llength $lockups]}]
    puts "scan chain $chain: $flops flops[expr {[llength $lockups] ? ", lockup latch [join $lockups {, }]" : {}}]"
    puts $listing "chain $chain $flops scan_in\[$chain\] [lmap inst $members { $inst getName }] scan_out\[$chain\]"
}
close $listing
global_connect
