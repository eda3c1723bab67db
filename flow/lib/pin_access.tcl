# a macro's shapes on one layer, in the top's coordinates: a list of {iterm box}
proc macro_layer_shapes {inst layer} {
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set origin [$inst getBBox]
    set left [$origin xMin]
    set bottom [$origin yMin]
    set orient [$inst getOrient]
    set shapes {}
    foreach iterm [$inst getITerms] {
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne $layer} {
                    continue
                }
                set x0 [$box xMin]
                set y0 [$box yMin]
                set x1 [$box xMax]
                set y1 [$box yMax]
                if {$orient in {R180 MY}} {
                    lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
                }
                if {$orient in {R180 MX}} {
                    lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
                }
                lappend shapes [list $iterm [list [expr {$left + $x0}] [expr {$bottom + $y0}] \
                    [expr {$left + $x1}] [expr {$bottom + $y1}]]]
            }
        }
    }
    return $shapes
}

# the wire of a net as a list of operations, each with what the encoder needs to write it again
proc wire_operations {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set operations {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch -- $op \
            $odb::dbWireDecoder_PATH {
                lappend operations [list path [$decoder getLayer] [$decoder getWireType]]
            } $odb::dbWireDecoder_JUNCTION {
                lappend operations [list junction [$decoder getJunctionValue] [$decoder getWireType]]
            } $odb::dbWireDecoder_SHORT {
                lappend operations [list short [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]]
            } $odb::dbWireDecoder_VWIRE {
                lappend operations [list vwire [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]]
            } $odb::dbWireDecoder_POINT {
                lappend operations [list point [$decoder getLayer] {*}[$decoder getPoint]]
            } $odb::dbWireDecoder_POINT_EXT {
                lappend operations [list point_ext [$decoder getLayer] {*}[$decoder getPoint_ext]]
            } $odb::dbWireDecoder_VIA {
                lappend operations [list via [$decoder getVia]]
            } $odb::dbWireDecoder_TECH_VIA {
                lappend operations [list tech_via [$decoder getTechVia]]
            } $odb::dbWireDecoder_RECT {
                lappend operations [list rect {*}[$decoder getRect]]
            } $odb::dbWireDecoder_ITERM {
                lappend operations [list iterm [$decoder getITerm]]
            } $odb::dbWireDecoder_BTERM {
                lappend operations [list bterm [$decoder getBTerm]]
            } $odb::dbWireDecoder_RULE {
                lappend operations [list rule [$decoder getRule]]
            } default {
                error "wire operation $op is not handled"
            }
    }
    return $operations
}

# the same operations written back; each path keeps its rule, which follows it in the list
proc write_wire_operations {wire operations} {
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set count [llength $operations]
    for {set index 0} {$index < $count} {incr index} {
        set operation [lindex $operations $index]
        set rest [lassign $operation kind]
        set next [lindex $operations [expr {$index + 1}]]
        set rule [expr {[lindex $next 0] eq "rule" ? [lindex $next 1] : ""}]
        switch -- $kind {
            path {
                lassign $rest layer type
                if {$rule ne ""} {
                    $encoder newPath $layer $type $rule
                } else {
                    $encoder newPath $layer $type
                }
            }
            junction {
                lassign $rest junction type
                if {$rule ne ""} {
                    $encoder newPath $junction $type $rule
                } else {
                    $encoder newPath $junction $type
                }
            }
            short {
                lassign $rest junction layer type
                $encoder newPathShort $junction $layer $type
            }
            vwire {
                lassign $rest junction layer type
                $encoder newPathVirtualWire $junction $layer $type
            }
            point {
                lassign $rest layer x y
                $encoder addPoint $x $y
            }
            point_ext {
                lassign $rest layer x y extension
                $encoder addPoint $x $y $extension
            }
            via {
                $encoder addVia {*}$rest
            }
            tech_via {
                $encoder addTechVia {*}$rest
            }
            rect {
                $encoder addRect {*}$rest
            }
            iterm {
                $encoder addITerm {*}$rest
            }
            bterm {
                $encoder addBTerm {*}$rest
            }
            rule {
            }
        }
    }
    $encoder end
}

# A macro pin that lies closer than the clearance to other metal of the macro on its own layer is entered only at
# its outer edge: the end of the routed wire inside it is pulled back, so that the top's wire overlaps the pin by the
# remaining length and keeps the clearance from the macro's metal.
proc pull_back_macro_pin_ends {layer_name clearance_um} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set clearance [dbu $clearance_um]
    set pulled 0
    set pins 0
    foreach inst [macro_insts] {
        set outline [$inst getBBox]
        set shapes [macro_layer_shapes $inst $layer]
        foreach shape $shapes {
            lassign $shape iterm pin
            if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
                continue
            }
            lassign $pin x0 y0 x1 y1
            if {$x0 == [$outline xMin]} {
                set side -1
            } elseif {$x1 == [$outline xMax]} {
                set side 1
            } else {
                error "[$inst getName]/[[$iterm getMTerm] getName] is not at the macro's left or right edge"
            }

            # the nearest other metal of the macro in line with the pin, inwards
            set limit ""
            foreach other $shapes {
                lassign [lindex $other 1] u0 v0 u1 v1
                if {[lindex $other 0] eq $iterm || $v1 <= $y0 || $v0 >= $y1} {
                    continue
                }
                set edge [expr {$side < 0 ? $u0 : $u1}]
                if {$limit eq "" || ($side < 0 ? $edge < $limit : $edge > $limit)} {
                    set limit $edge
                }
            }
            set inner [expr {$side < 0 ? $x1 : $x0}]
            if {$limit eq "" || abs($limit - $inner) >= $clearance} {
                continue
            }
            incr pins

            # the wire's edge moves outwards until it keeps the clearance; its centre line still ends inside the pin,
            # with half the remaining overlap as its extension, so that the router sees the pin as reached
            set edge [expr {$limit + $side * $clearance}]
            set overlap [expr {$side < 0 ? $edge - $x0 : $x1 - $edge}]
            if {$overlap < 2} {
                error "[$inst getName]/[[$iterm getMTerm] getName]: no overlap is left with a clearance of $clearance_um um"
            }
            set end_extension [expr {$overlap / 2}]
            set end_x [expr {$edge + $side * $end_extension}]
            set net [$iterm getNet]
            set operations [wire_operations [$net getWire]]
            set moved 0
            set kept 0
            set count [llength $operations]
            for {set index 0} {$index < $count} {incr index} {
                lassign [lindex $operations $index] kind point_layer x y
                if {$point_layer ne $layer || $x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
                    continue
                }
                # an end pulled back before, on a wire that an ECO left alone
                if {$kind eq "point_ext"} {
                    incr kept
                    continue
                }
                if {$kind ne "point"} {
                    continue
                }
                # the point must end a straight segment that comes from outside, with no via on it
                set before [lindex $operations [expr {$index - 1}]]
                set after [lindex $operations [expr {$index + 1}]]
                if {[lindex $before 0] eq "point" && [lindex $after 0] ni {point tech_via via}} {
                    set neighbour $before
                } elseif {[lindex $before 0] eq "path" && [lindex $after 0] eq "point"} {
                    set neighbour $after
                } else {
                    set neighbour {}
                }
                if {$neighbour eq {} || [lindex $neighbour 3] != $y
                    || ($side < 0 ? [lindex $neighbour 2] >= $end_x : [lindex $neighbour 2] <= $end_x)} {
                    error "[$net getName]: the wire does not end in [$inst getName]/[[$iterm getMTerm] getName] from outside on $layer_name"
                }
                lset operations $index [list point_ext $layer $end_x $y $end_extension]
                incr moved
            }
            if {$moved == 0 && $kept == 1} {
                continue
            }
            if {$moved + $kept != 1} {
                error "[$net getName]: $moved wire ends and $kept pulled-back ends found in [$inst getName]/[[$iterm getMTerm] getName]"
            }
            write_wire_operations [$net getWire] $operations
            incr pulled
        }
    }
    puts "macro pins within $clearance_um um of other macro metal on $layer_name: $pins, wire ends pulled back: $pulled"
    return $pulled
}
