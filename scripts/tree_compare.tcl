proc required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
    return $::env($name)
}

proc microns {dbu} {
    expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc centre {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# late and early rising arrival at a pin, or - where the timer has none
proc arrivals {iterm} {
    set pin [get_pins -quiet [pin_name $iterm]]
    if {$pin eq ""} { return {- -} }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    list [expr {$late eq "" ? "-" : $late}] [expr {$early eq "" ? "-" : $early}]
}

# routed length where the net has wires, half the perimeter of its pins otherwise
proc net_length {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        return [list routed [microns [$wire getLength]]]
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    if {![llength $xs]} { return {none 0} }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    list hpwl [microns $span]
}

proc pin_box {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        lassign [centre [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} { return {- - - -} }
    list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

# design
set platform [required TREE_PLATFORM]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
foreach tag {LVT SLVT} {
    foreach library {SEQ_*_220123.lib INVBUF_*_220122.lib.gz SIMPLE_*_211120.lib.gz AO_*_211120.lib.gz OA_*_211120.lib.gz} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_[string map [list * ${tag}_SS_nldm] $library]]
    }
}
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
read_db [required TREE_LAYOUT]
read_sdc [required TREE_SDC]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# parasitics from tree_spef.tcl where the layout is routed, estimated where it is placed
source $platform/setRC.tcl
set out [open [required TREE_OUT] w]
if {[info exists ::env(TREE_SPEF)] && $::env(TREE_SPEF) ne ""} {
    read_spef $::env(TREE_SPEF)
    puts $out "PARASITICS extracted $::env(TREE_SPEF)"
} else {
    estimate_parasitics -placement
    puts $out "PARASITICS placement"
}

# the core tree, walked from its port through buffers, inverters and clock gates
set clock_port [required TREE_CLOCK]
set queue [list [list [[$block findBTerm $clock_port] getNet] 0 -]]
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net level driver
    lassign [net_length $net] kind length
    set sinks 0
    set cells 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        lassign [centre $inst] x y
        lassign [arrivals $iterm] late early
        if {[regexp {^(BUF|INV|CKINV)} $master] || [string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            set output [$inst getFirstOutput]
            lassign [arrivals $output] out_late out_early
            puts $out "CELL [$inst getName] $master $x $y [expr {$level + 1}] [$net getName] [[$output getNet] getName] $late $early $out_late $out_early"
            lappend queue [list [$output getNet] [expr {$level + 1}] [$inst getName]]
            incr cells
        } else {
            set kind_of [expr {[[$inst getMaster] isBlock] ? "macro" : ([regexp {^(DFF|SDF)} $master] ? "flop" : "other")}]
            puts $out "SINK [pin_name $iterm] $kind_of $master $x $y $level [$net getName] $late $early"
            incr sinks
        }
    }
    puts $out "NET [$net getName] $driver $level $kind $length $cells $sinks [pin_box $net]"
}

# placement of every instance, for the comparison of the two layouts
foreach inst [$block getInsts] {
    lassign [centre $inst] x y
    puts $out "PLACE [$inst getName] [[$inst getMaster] getName] $x $y"
}
puts $out END
close $out
