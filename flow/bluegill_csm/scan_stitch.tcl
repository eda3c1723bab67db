# eight chains stitched by location, none across clocks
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

proc stitch_chain {block index flops} {
    set previous [port_net $block "scan_in\[$index\]"]
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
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

# core_clk chains of equal length, one region each from west to east
set by_x [lsort -integer -index 1 [lmap inst $core_flops { list $inst {*}[flop_centre $inst] }]]
set chains {}
set count [llength $by_x]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last [expr {($chain + 1) * $count / $core_chains - 1}]
    dict set chains $chain [chain_order [lmap place [lrange $by_x $first $last] { lindex $place 0 }] $strip]
}
dict set chains $cfg_chain [chain_order $cfg_flops $strip]

set listing [open $report_dir/scan_chains.txt w]
dict for {chain flops} $chains {
    stitch_chain $block $chain $flops
    puts "scan chain $chain: [llength $flops] flops"
    puts $listing "chain $chain [llength $flops] scan_in\[$chain\] [lmap inst $flops { $inst getName }] scan_out\[$chain\]"
}
close $listing
