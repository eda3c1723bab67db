# spare islands on a grid over the core; a grid point on an SRAM or its halo moves to the nearest point off it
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

proc inside {x y box} {
    lassign $box x0 y0 x1 y1
    expr {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1}
}

# the nearest point off every blocked box, found among the four ways out of the box that holds it
proc free_point {x y} {
    global blocked core_box
    foreach box $blocked {
        if {![inside $x $y $box]} {
            continue
        }
        lassign $box x0 y0 x1 y1
        set best {}
        foreach {nx ny} [list $x0 $y $x1 $y $x $y0 $x $y1] {
            set taken [expr {![inside $nx $ny $core_box]}]
            foreach other $blocked {
                if {[inside $nx $ny $other]} {
                    set taken 1
                }
            }
            if {$taken} {
                continue
            }
            set distance [expr {abs($nx - $x) + abs($ny - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $nx $ny]
            }
        }
        if {$best eq ""} {
            error "no free place for a spare island near ([microns $x], [microns $y])"
        }
        return [lrange $best 1 2]
    }
    return [list $x $y]
}

set width [expr {[$core xMax] - [$core xMin]}]
set height [expr {[$core yMax] - [$core yMin]}]
set tie_master [[ord::get_db] findMaster $spare_tie]
set island 0
for {set row 0} {$row < $spare_rows} {incr row} {
    for {set column 0} {$column < $spare_columns} {incr column} {
        set x [expr {[$core xMin] + round(($column + 0.5) * $width / $spare_columns)}]
        set y [expr {[$core yMin] + round(($row + 0.5) * $height / $spare_rows)}]
        lassign [free_point $x $y] x y
        set prefix [format spare_i%02d $island]

        # the island's cells side by side in one row, its tie cell first; legalization finds their sites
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
        set span 0
        foreach inst $cells {
            incr span [[$inst getMaster] getWidth]
        }
        set left [expr {max([$core xMin], min($x - $span / 2, [$core xMax] - $span))}]
        foreach inst $cells {
            $inst setLocation $left $y
            $inst setPlacementStatus PLACED
            $inst setDoNotTouch 1
            incr left [[$inst getMaster] getWidth]
        }
        $low setDoNotTouch 1
        incr island
    }
}
global_connect
puts "spare islands: $island, each of [expr {[llength $spare_cells] / 2}] spare cells and a tie cell"
