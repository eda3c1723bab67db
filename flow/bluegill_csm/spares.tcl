# spare islands on a grid over the core, kept off the SRAMs, their halos and the tap cells
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set blocked {}
foreach macro [macro_insts] {
    set box [$macro getBBox]
    set margin [dbu [expr {$macro_halo + $spare_clearance}]]
    lappend blocked [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

proc overlaps {box other} {
    lassign $box x0 y0 x1 y1
    lassign $other ox0 oy0 ox1 oy1
    expr {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1}
}

# the island's cells side by side in one row, its tie cell first, centred on x with y as their bottom edge
set masters [list [[ord::get_db] findMaster $spare_tie]]
foreach {kind master} $spare_cells {
    lappend masters [[ord::get_db] findMaster $master]
}
set span 0
foreach master $masters {
    incr span [$master getWidth]
}
set site [dbu $site_width]
set step [dbu $row_height]
set half_span [expr {$span / 2 / $site * $site}]

set taps {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] && [[$inst getMaster] getName] eq $tap_master} {
        set box [$inst getBBox]
        lappend taps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc allowed {x y} {
    global blocked taps core_box half_span span step
    lassign $core_box x0 y0 x1 y1
    set box [list [expr {$x - $half_span}] $y [expr {$x - $half_span + $span}] [expr {$y + $step}]]
    if {[lindex $box 0] < $x0 || [lindex $box 1] < $y0 || [lindex $box 2] > $x1 || [lindex $box 3] > $y1} {
        return 0
    }
    foreach other $blocked {
        if {[overlaps $box $other]} {
            return 0
        }
    }
    foreach tap $taps {
        if {[overlaps $box $tap]} {
            return 0
        }
    }
    return 1
}

# islands stand on a lattice of half the grid pitch, whole sites and rows, that holds the grid points; two
# islands on different points are thus at least half a pitch apart in one direction. Grid points off the SRAMs
# take their own points first, and each on an SRAM then takes the nearest free point.
set width [expr {[$core xMax] - [$core xMin]}]
set height [expr {[$core yMax] - [$core yMin]}]
set lattice_x [expr {$width / (2 * $spare_columns)}]
set lattice_y [expr {$height / (2 * $spare_rows)}]
set origin_x [$core xMin]
set origin_y [$core yMin]
# a core that is no whole number of lattice steps may take steps rounded up to whole sites and rows, so that no
# two islands come closer than half the pitch, with the lattice centred on the core and its outer points unused
if {[info exists spare_lattice_round_up]} {
    set lattice_x [expr {($width + 2 * $spare_columns * $site - 1) / (2 * $spare_columns * $site) * $site}]
    set lattice_y [expr {($height + 2 * $spare_rows * $step - 1) / (2 * $spare_rows * $step) * $step}]
    set origin_x [expr {$origin_x - (2 * $spare_columns * $lattice_x - $width) / (2 * $site) * $site}]
    set origin_y [expr {$origin_y - (2 * $spare_rows * $lattice_y - $height) / (2 * $step) * $step}]
} elseif {$lattice_x % $site != 0 || $lattice_y % $step != 0 || 2 * $spare_columns * $lattice_x != $width
    || 2 * $spare_rows * $lattice_y != $height} {
    error "half the spare grid pitch ([microns $lattice_x] by [microns $lattice_y] um) is not a whole number of sites and rows"
}
set free {}
for {set j 0} {$j <= 2 * $spare_rows} {incr j} {
    for {set i 0} {$i <= 2 * $spare_columns} {incr i} {
        set x [expr {$origin_x + $i * $lattice_x}]
        set y [expr {$origin_y + $j * $lattice_y}]
        if {[allowed $x $y]} {
            dict set free "$i $j" [list $x $y]
        }
    }
}

set order {}
foreach pass {open blocked} {
    for {set row 0} {$row < $spare_rows} {incr row} {
        for {set column 0} {$column < $spare_columns} {incr column} {
            set point [list [expr {2 * $column + 1}] [expr {2 * $row + 1}]]
            if {[dict exists $free $point] == ($pass eq "open")} {
                lappend order [list [expr {$row * $spare_columns + $column}] {*}$point]
            }
        }
    }
}
set places {}
foreach entry $order {
    lassign $entry number i j
    set best {}
    dict for {point place} $free {
        lassign $point fi fj
        set distance [expr {abs($fi - $i) * $lattice_x + abs($fj - $j) * $lattice_y}]
        if {$best eq {} || $distance < [lindex $best 1]} {
            set best [list $point $distance]
        }
    }
    if {$best eq {}} {
        error "no free lattice point left for spare island $number"
    }
    dict set places $number [dict get $free [lindex $best 0]]
    dict unset free [lindex $best 0]
}

set tie_master [[ord::get_db] findMaster $spare_tie]
set island 0
foreach number [lsort -integer [dict keys $places]] {
    lassign [dict get $places $number] x y
    set prefix [format spare_i%02d $number]

    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    set low [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm L] connect $low
    set cells [list $tie]
    foreach {kind master} $spare_cells {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_$kind]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $low
            }
        }
        lappend cells $inst
    }
    set orient R0
    foreach row [$block getRows] {
        if {[[$row getBBox] yMin] == $y} {
            set orient [$row getOrient]
        }
    }
    set left [expr {$x - $half_span}]
    foreach inst $cells {
        $inst setOrient $orient
        $inst setLocation $left $y
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
        incr left [[$inst getMaster] getWidth]
    }
    $low setDoNotTouch 1
    incr island
}
global_connect
puts "spare islands: $island, each of [expr {[llength $spare_cells] / 2}] spare cells and a tie cell"
