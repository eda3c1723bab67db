source [file join [file dirname [info script]] config.tcl]

load_libraries
read_verilog $netlist
link_design $design
read_constraints $sdc_file
set block [ord::get_db_block]

# the ten SRAMs by role
set banks {}
foreach macro [macro_insts] {
    set name [$macro getName]
    if {[[$macro getMaster] getName] ne $macro_master} {
        error "macro $name is no $macro_master"
    }
    if {[regexp $point_x_pattern $name]} {
        set point_x $macro
    } elseif {[regexp $point_y_pattern $name]} {
        set point_y $macro
    } elseif {[regexp $bank_pattern $name -> index]} {
        dict set banks $index $macro
    } else {
        error "macro $name fits no place of the floorplan"
    }
}
if {![info exists point_x] || ![info exists point_y] || [lsort [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
    error "expected u_point_x, u_point_y and banks 0 to 7"
}

# areas from the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_area [expr {$macro_area + [inst_area $inst]}]
    } else {
        set cell_area [expr {$cell_area + [inst_area $inst]}]
    }
}
set master [[ord::get_db] findMaster $macro_master]
set macro_width [microns [$master getWidth]]
set macro_height [microns [$master getHeight]]

# each bank channel holds two banks' arbiters, extract muxes and output registers
set channel_min [expr {$min_row_span + 2 * $macro_halo}]
set bank_channel $channel_min
foreach {west east} {0 1 2 3 4 5 6 7} {
    set logic 0.0
    foreach index [list $west $east] {
        set registers [lsearch -all -inline -regexp [sequential_insts] [string map [list {(\d)} $index] $bank_pattern]]
        set logic [expr {$logic + [fan_in_area $registers]}]
    }
    set channel [expr {$logic / ($macro_height * $channel_density) + 2 * $macro_halo}]
    puts [format "banks %d and %d: %.0f um2 of logic, channel of %.1f um" $west $east $logic $channel]
    set bank_channel [expr {max($bank_channel, $channel)}]
}
# a grade that replaces another keeps that grade's channels, and with them its SRAM places
if {[info exists fixed_bank_channel]} {
    puts [format "bank channel fixed at %.1f um" $fixed_bank_channel]
    set bank_channel $fixed_bank_channel
}

# outline
# the north row is mirrored in y, so its M4 pins meet the tracks only where the core is 4 rows past a multiple of 8
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set height [expr {sqrt($core_area / $aspect_ratio)}]
set height [expr {max($height, 2 * $macro_height + $channel_min)}]
set rows [expr {int(ceil($height / $row_height))}]
if {[info exists fixed_core]} {
    set rows [lindex $fixed_core 1]
}
while {$rows % 8 != 4} {
    incr rows
}
set height [expr {$rows * $row_height}]
# the die, margins included, keeps the 1.4:1 outline after the rows are rounded up
set die_width [expr {$aspect_ratio * ($height + 2 * $core_margin)}]
set sites [expr {int(round(($die_width - 2 * $core_margin) / $site_width))}]
if {[info exists fixed_core]} {
    set sites [lindex $fixed_core 0]
}
set needed [expr {5 * $macro_width + 2 * $bank_channel + $channel_min}]
if {$sites * $site_width < $needed} {
    puts "widening the core to $needed um for the channels"
    set sites [expr {int(ceil($needed / $site_width))}]
}
set width [expr {$sites * $site_width}]
set spare [expr {($width - $needed) / 3}]
set point_channel [expr {$channel_min + $spare}]
set bank_channel [expr {$bank_channel + $spare}]
# a level may size the point channel from the units expected in it, which reach both point SRAMs, and give the
# rest of the width to all three channels alike
if {[info exists point_channel_units]} {
    set logic 0.0
    foreach inst [$block getInsts] {
        if {[regexp $point_channel_units [$inst getName]]} {
            set logic [expr {$logic + [inst_area $inst]}]
        }
    }
    set point_logic [expr {max($channel_min, $logic / (2 * $macro_height * $channel_density) + 2 * $macro_halo)}]
    set bank_channel [expr {$bank_channel - $spare}]
    set spare [expr {($width - 5 * $macro_width - 2 * $bank_channel - $point_logic) / 3}]
    if {$spare < 0} {
        error [format "core of %.3f um too narrow for a point channel of %.1f um" $width $point_logic]
    }
    puts [format "point channel units: %.0f um2 of logic, channel of %.1f um" $logic $point_logic]
    set point_channel [expr {$point_logic + $spare}]
    set bank_channel [expr {$bank_channel + $spare}]
}
# a level that must keep its SRAM places fixes the point channel, and the bank channels share the rest
if {[info exists fixed_point_channel]} {
    set bank_channel [expr {$bank_channel - $spare}]
    set bank_channel [expr {$bank_channel + ($width - 5 * $macro_width - 2 * $bank_channel - $fixed_point_channel) / 2}]
    set point_channel $fixed_point_channel
}
puts [format "core %.3f x %.3f um, band %.1f um, point channel %.1f um, bank channels %.1f um, utilization %.1f%%" \
    $width $height [expr {$height - 2 * $macro_height}] $point_channel $bank_channel \
    [expr {100 * ($cell_area + $macro_area) / ($width * $height)}]]

# the margin keeps the rails inside the die, and is a whole number of rows and of M4 and M5 pitches
set left $core_margin
set bottom $core_margin
set right [expr {$left + $width}]
set top [expr {$bottom + $height}]
initialize_floorplan -die_area [list 0 0 [expr {$right + $core_margin}] [expr {$top + $core_margin}]] \
    -core_area [list $left $bottom $right $top] -site $site
source $platform_dir/openRoad/make_tracks.tcl

# two macro rows
# pin edges face the channels, and the clock and address ends face the centre band
set column_x [list $left \
    [expr {$left + [snap [expr {$macro_width + $point_channel}] $site_width]}] \
    [expr {$left + [snap [expr {2 * $macro_width + $point_channel + $bank_channel}] $site_width]}]]
lappend column_x [expr {[lindex $column_x 2] + $macro_width}] [expr {$right - $macro_width}]
set north_y [expr {$top - $macro_height}]
set north [list $point_x [dict get $banks 0] [dict get $banks 1] [dict get $banks 2] [dict get $banks 3]]
set south [list $point_y [dict get $banks 4] [dict get $banks 5] [dict get $banks 6] [dict get $banks 7]]
foreach macro $north x $column_x orient {R180 R180 MX R180 MX} {
    place_macro -macro_name [$macro getName] -location [list $x $north_y] -orientation $orient -exact
}
foreach macro $south x $column_x orient {MY MY R0 MY R0} {
    place_macro -macro_name [$macro getName] -location [list $x $bottom] -orientation $orient -exact
}
foreach macro [macro_insts] {
    $macro setPlacementStatus FIRM
    set box [$macro getBBox]
    puts [format "%-40s %-5s %9.3f %9.3f" [$macro getName] [$macro getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}
check_macro_placement
check_macro_pins_on_tracks M4

# rows, taps and keep-outs
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

source [file join [file dirname [info script]] pdn.tcl]

# pins by edge
set band_low [expr {$bottom + $macro_height + $macro_halo}]
set band_high [expr {$top - $macro_height - $macro_halo}]
set bank_west [lindex $column_x 1]
set edges [list \
    left:$band_low-$band_high {point_* result_*} \
    top:0-$bank_west {axil_* irq} \
    top:$bank_west-[expr {$right + $core_margin}] {grid_*} \
    bottom:* {core_clk cfg_clk core_rst_n cfg_rst_n scan_* test_mode}]
# a level whose band is too short for the west pins also takes M6 slots over the point SRAMs' west ends, which
# block only M1 to M4; the west region then spans those slots
if {[info exists west_pin_span]} {
    set band_centre [expr {($band_low + $band_high) / 2}]
    set west_low [expr {$band_centre - $west_pin_span / 2}]
    set west_high [expr {$band_centre + $west_pin_span / 2}]
    lset edges 0 left:$west_low-$west_high
}

# slots on each edge, counted on the pin layers' tracks at the pin spacing, before any pin is placed
proc track_slots {layer_name low high} {
    global block pin_spacing
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set tracks [$grid getGridY]
    } else {
        set tracks [$grid getGridX]
    }
    set inside [lmap track $tracks { expr {$track >= [dbu $low] && $track <= [dbu $high] ? $track : [continue]} }]
    set pitch [expr {[lindex $inside 1] - [lindex $inside 0]}]
    set step [expr {int(ceil([dbu $pin_spacing] / double($pitch)))}]
    lmap {track} $inside { expr {[incr index] % $step == 1 || $step == 1 ? $track : [continue]} }
}
proc supply_spans {layer_name} {
    global block
    set spans {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
                    lappend spans [list [$box yMin] [$box yMax]]
                }
            }
        }
    }
    lsort -unique $spans
}
set die_right [expr {$right + $core_margin}]
set die_top [expr {$top + $core_margin}]
foreach {region patterns} $edges {
    regexp {^(\w+):(.*)$} $region -> side span
    if {$span eq "*"} {
        set span [expr {$side in {left right} ? "0-$die_top" : "0-$die_right"}]
    }
    lassign [split $span -] low high
    set layers [expr {$side in {left right} ? $pin_layers_h : $pin_layers_v}]
    set slots 0
    foreach layer_name $layers {
        if {[info exists west_pin_span] && $side eq "left" && $layer_name ne [lindex $layers end]} {
            set count [llength [track_slots $layer_name $band_low $band_high]]
        } else {
            set count [llength [track_slots $layer_name $low $high]]
        }
        incr slots $count
    }
    set pins [llength [get_ports $patterns]]
    puts [format "%-6s %-28s %4d pins, %4d slots on %s" $side $patterns $pins $slots $layers]
    if {$pins > $slots} {
        error "$side edge, $patterns: $pins pins for $slots slots"
    }
}

set placed {}
foreach {region patterns} $edges {
    set names [lmap port [get_ports $patterns] { get_full_name $port }]
    set_io_pin_constraint -pin_names $names -region $region
    lappend placed {*}$names
}
set loose {}
foreach port [$block getBTerms] {
    if {[$port getSigType] ni {POWER GROUND} && [$port getName] ni $placed} {
        lappend loose [$port getName]
    }
}
if {[llength $loose]} {
    error "ports without an edge: $loose"
}
# pins kept apart, so that the grid bus does not crowd the routes at the north edge
place_pins -hor_layers $pin_layers_h -ver_layers $pin_layers_v -min_distance $pin_spacing

# west pin plan: every M4 slot in the band and the M6 slots of the span, nearest the band first and clear of the
# supply straps; the pins keep the order that pin placement gave them
if {[info exists west_pin_span]} {
    set tech [[ord::get_db] getTech]
    set low_layer [lindex $pin_layers_h 0]
    set high_layer [lindex $pin_layers_h end]
    set west_ports [lmap name [lmap port [get_ports [lindex $edges 1]] { get_full_name $port }] { $block findBTerm $name }]
    foreach port $west_ports {
        set box [[lindex [$port getBPins] 0] getBBox]
        set layer_name [[[lindex [[lindex [$port getBPins] 0] getBoxes] 0] getTechLayer] getName]
        dict set pin_size $layer_name [list [expr {[$box xMax] - [$box xMin]}] [expr {[$box yMax] - [$box yMin]}]]
    }
    foreach layer_name [list $low_layer $high_layer] {
        if {![dict exists $pin_size $layer_name]} {
            error "west pins: pin placement put none on $layer_name, so its pin size is unknown"
        }
    }
    set straps [supply_spans $high_layer]
    set slots [lmap y [track_slots $low_layer $band_low $band_high] { list $y $low_layer }]
    set centre [dbu $band_centre]
    set extra {}
    foreach y [track_slots $high_layer $west_low $west_high] {
        set half [expr {[lindex [dict get $pin_size $high_layer] 1] / 2 + [dbu $pin_spacing] / 2}]
        set clear 1
        foreach strap $straps {
            if {$y + $half > [lindex $strap 0] && $y - $half < [lindex $strap 1]} {
                set clear 0
            }
        }
        if {$clear} {
            lappend extra [list [expr {abs($y - $centre)}] $y]
        }
    }
    foreach pair [lsort -integer -index 0 $extra] {
        lappend slots [list [lindex $pair 1] $high_layer]
    }
    if {[llength $slots] < [llength $west_ports]} {
        error "west edge: [llength $west_ports] pins for [llength $slots] slots clear of the straps"
    }
    set slots [lsort -integer -index 0 [lrange $slots 0 [llength $west_ports]-1]]
    set order [lsort -integer -index 1 [lmap port $west_ports { list $port [[[lindex [$port getBPins] 0] getBBox] yMin] }]]
    foreach entry $order slot $slots {
        set port [lindex $entry 0]
        lassign $slot y layer_name
        lassign [dict get $pin_size $layer_name] length height
        foreach pin [$port getBPins] {
            odb::dbBPin_destroy $pin
        }
        set pin [odb::dbBPin_create $port]
        odb::dbBox_create $pin [$tech findLayer $layer_name] 0 [expr {$y - $height / 2}] $length [expr {$y + $height / 2}]
        $pin setPlacementStatus PLACED
    }
    set used [lmap slot $slots { lindex $slot 1 }]
    puts [format "west pins: %d on %s in the band, %d on %s, from %.2f to %.2f um" \
        [llength [lsearch -all $used $low_layer]] $low_layer [llength [lsearch -all $used $high_layer]] $high_layer \
        [microns [lindex $slots 0 0]] [microns [lindex $slots end 0]]]
}

# grid pins east of a bank: the north slots nearest that bank's east edge, or grid_pin_gap um clear of it, and clear of
# the supply straps, so that no grid pin lies over the bank; the pins keep the order that pin placement gave them, and
# every other pin stays where it was
if {[info exists grid_pins_east_of_bank]} {
    set tech [[ord::get_db] getTech]
    set grid_low [[[dict get $banks $grid_pins_east_of_bank] getBBox] xMax]
    if {[info exists grid_pin_gap]} {
        set grid_low [expr {$grid_low + [dbu $grid_pin_gap]}]
    }
    set grid_low [microns $grid_low]
    set grid_ports [lmap name [lmap port [get_ports [lindex $edges 5]] { get_full_name $port }] { $block findBTerm $name }]
    set pin_box {}
    foreach port $grid_ports {
        set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
        dict set pin_box [[$box getTechLayer] getName] [list [expr {[$box xMax] - [$box xMin]}] [$box yMin] [$box yMax]]
    }
    set slots {}
    foreach layer_name $pin_layers_v {
        if {![dict exists $pin_box $layer_name]} {
            error "grid pins: pin placement put none on $layer_name, so its pin size is unknown"
        }
        lassign [dict get $pin_box $layer_name] width y_low y_high
        set straps {}
        foreach net [$block getNets] {
            if {[$net getSigType] ni {POWER GROUND}} {
                continue
            }
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name && [$box yMax] > $y_low} {
                        lappend straps [list [$box xMin] [$box xMax]]
                    }
                }
            }
        }
        set half [expr {$width / 2 + [dbu $pin_spacing] / 2}]
        foreach x [track_slots $layer_name $grid_low $die_right] {
            set clear 1
            foreach strap $straps {
                if {$x + $half > [lindex $strap 0] && $x - $half < [lindex $strap 1]} {
                    set clear 0
                }
            }
            if {$clear} {
                lappend slots [list $x $layer_name]
            }
        }
    }
    set count [llength $grid_ports]
    if {[llength $slots] < $count} {
        error "grid pins: $count pins for [llength $slots] slots east of bank $grid_pins_east_of_bank"
    }
    set slots [lsort -integer -index 0 $slots]
    set slots [lrange $slots 0 $count-1]
    set order [lsort -integer -index 1 [lmap port $grid_ports { list $port [[[lindex [$port getBPins] 0] getBBox] xMin] }]]
    foreach entry $order slot $slots {
        set port [lindex $entry 0]
        lassign $slot x layer_name
        lassign [dict get $pin_box $layer_name] width y_low y_high
        foreach pin [$port getBPins] {
            odb::dbBPin_destroy $pin
        }
        set pin [odb::dbBPin_create $port]
        odb::dbBox_create $pin [$tech findLayer $layer_name] [expr {$x - $width / 2}] $y_low [expr {$x + $width / 2}] $y_high
        $pin setPlacementStatus PLACED
    }
    puts [format "grid pins: %d east of bank %d, from %.3f to %.3f um" $count $grid_pins_east_of_bank \
        [microns [lindex $slots 0 0]] [microns [lindex $slots end 0]]]
}

# a grade that replaces another takes that grade's pins from a table: name, layer and box in database units
if {[info exists pin_table]} {
    set tech [[ord::get_db] getTech]
    set channel [open $pin_table]
    set moved 0
    while {[gets $channel line] >= 0} {
        if {[string match #* $line]} {
            continue
        }
        lassign $line name layer_name x1 y1 x2 y2
        set port [$block findBTerm $name]
        if {$port eq "NULL"} {
            error "$pin_table: no port $name"
        }
        foreach pin [$port getBPins] {
            odb::dbBPin_destroy $pin
        }
        set pin [odb::dbBPin_create $port]
        odb::dbBox_create $pin [$tech findLayer $layer_name] $x1 $y1 $x2 $y2
        $pin setPlacementStatus PLACED
        incr moved
    }
    close $channel
    set signal_ports [llength [lsearch -all -inline -not -regexp [lmap port [$block getBTerms] { $port getSigType }] {POWER|GROUND}]]
    if {$moved != $signal_ports} {
        error "$pin_table gives $moved pins for $signal_ports signal ports"
    }
    puts "$moved pins placed from $pin_table"
}

source [file join [file dirname [info script]] scan_swap.tcl]

check_supplies floorplan
save_stage 2_floorplan
