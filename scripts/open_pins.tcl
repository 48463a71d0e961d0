# open_pins: signal pins that the routing of their net does not reach
# A pin counts as reached when a wire segment or via of its net on one of the pin's layers touches
# the pin's bounding box. Nets without any wire count with all their pins.
proc pin_boxes {iterm} {
    # the pin's bounding box on each of its layers
    set box [$iterm getBBox]
    set layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[$shape getTechLayer] ne "NULL"} { dict set layers [[$shape getTechLayer] getName] 1 }
        }
    }
    return [lmap layer [dict keys $layers] {list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
}

proc wire_shapes {wire} {
    # {layer xMin yMin xMax yMax} for each segment and via
    set shapes {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set last ""
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION || $op == $::odb::dbWireDecoder_SHORT} {
            set layer [[$decoder getLayer] getName]
            set last ""
        } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint] x y
            if {$last ne ""} {
                lassign $last lx ly
                lappend shapes [list $layer [expr {min($x, $lx)}] [expr {min($y, $ly)}] [expr {max($x, $lx)}] [expr {max($y, $ly)}]]
            } else {
                lappend shapes [list $layer $x $y $x $y]
            }
            set last [list $x $y]
        } elseif {$op == $::odb::dbWireDecoder_TECH_VIA || $op == $::odb::dbWireDecoder_VIA} {
            set via [expr {$op == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
            if {$last ne ""} {
                lassign $last x y
                foreach box [$via getBoxes] {
                    set via_layer [$box getTechLayer]
                    if {$via_layer eq "NULL"} continue
                    lappend shapes [list [$via_layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                }
            }
            set layer [[$via getTopLayer] getName]
        }
    }
    return $shapes
}

proc open_pins {block} {
    set open {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set iterms [$net getITerms]
        if {[llength $iterms] + [llength [$net getBTerms]] < 2} continue
        set wire [$net getWire]
        set shapes [expr {$wire eq "NULL" ? {} : [wire_shapes $wire]}]
        foreach iterm $iterms {
            set reached 0
            foreach pin [pin_boxes $iterm] {
                lassign $pin layer px0 py0 px1 py1
                foreach shape $shapes {
                    lassign $shape shape_layer x0 y0 x1 y1
                    if {$shape_layer eq $layer && $x0 <= $px1 && $x1 >= $px0 && $y0 <= $py1 && $y1 >= $py0} {
                        set reached 1
                        break
                    }
                }
                if {$reached} break
            }
            if {!$reached} {
                lappend open "[$net getName] [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $open
}
