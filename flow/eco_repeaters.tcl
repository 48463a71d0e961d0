# repeaters on routed nets whose wire sets the slew
# Run 12 ended with 12 pins over the slew limit at ss on four nets (1.04 to 1.09 ns as extracted),
# which both design repairs of the routed-database repair left as they were. Each route runs about
# 2,000 um on met1 and met2 round a macro row, three times the straight distance from driver to
# loads, so 2.5 to 3.4 kOhm of wire sets the slew while the driver is already a buf_12 or a
# clkbuf_16. Design repair buffers by the straight distance and sees no need for a repeater there.
# These procedures find, on the routed wire itself, the point where half of its resistance towards
# the farthest load lies, so that a repeater can be put there.

# resistance per micron of each routing layer, from the technology
proc layer_ohm_per_um {tech} {
    set table [dict create]
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING" || [$layer getWidth] == 0} continue
        dict set table [$layer getName] \
            [expr {[$layer getResistance] * [$tech getDbUnitsPerMicron] / double([$layer getWidth])}]
    }
    return $table
}

# the routed wire of a net as a graph: node "x y layer" -> list of {neighbour ohm}
# The router writes most segments as paths of their own, with branches that join a segment part way
# along, so nodes are joined by geometry: each segment through every node of its layer that lies on
# it, and nodes at one place on different layers through the vias between them.
proc wire_graph {net ohm_per_um dbu} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set segments {}
    set nodes [dict create]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set previous ""
    # opcodes of dbWireDecoder: 0 path, 1 junction, 2 short, 4 point, 5 extended point, 6 via,
    # 7 technology via, 12 end
    for {set guard 0} {$guard < 1000000} {incr guard} {
        set op [$decoder next]
        if {$op == 12} break
        switch -- $op {
            0 - 1 - 2 {
                set layer [[$decoder getLayer] getName]
                set previous ""
            }
            4 - 5 {
                lassign [$decoder getPoint] x y
                dict set nodes [list $x $y $layer] {}
                if {$previous ne ""} { lappend segments [list $layer {*}$previous $x $y] }
                set previous [list $x $y]
            }
            6 - 7 {
                set via [expr {$op == 7 ? [$decoder getTechVia] : [$decoder getVia]}]
                set top [[$via getTopLayer] getName]
                set bottom [[$via getBottomLayer] getName]
                set layer [expr {$layer eq $top ? $bottom : $top}]
                if {$previous ne ""} {
                    dict set nodes [list {*}$previous $top] {}
                    dict set nodes [list {*}$previous $bottom] {}
                }
            }
        }
    }
    if {$guard >= 1000000} { error "FLW-0994 [$net getName]: the wire did not end" }
    set graph [dict create]
    foreach node [dict keys $nodes] { dict set graph $node {} }
    foreach segment $segments {
        lassign $segment layer x1 y1 x2 y2
        set along {}
        foreach node [dict keys $nodes] {
            lassign $node x y node_layer
            if {$node_layer ne $layer} continue
            if {$x1 == $x2 && $x == $x1 && $y >= min($y1, $y2) && $y <= max($y1, $y2)} {
                lappend along [list $y $node]
            } elseif {$y1 == $y2 && $y == $y1 && $x >= min($x1, $x2) && $x <= max($x1, $x2)} {
                lappend along [list $x $node]
            }
        }
        set along [lsort -real -index 0 $along]
        for {set i 1} {$i < [llength $along]} {incr i} {
            lassign [lindex $along [expr {$i - 1}]] p1 a
            lassign [lindex $along $i] p2 b
            set ohm [expr {($p2 - $p1) / double($dbu) * [dict get $ohm_per_um $layer]}]
            dict lappend graph $a [list $b $ohm]
            dict lappend graph $b [list $a $ohm]
        }
    }
    set places [dict create]
    foreach node [dict keys $nodes] {
        dict lappend places [lrange $node 0 1] $node
    }
    dict for {place stack} $places {
        foreach a $stack {
            foreach b $stack {
                if {$a ne $b} { dict lappend graph $a [list $b 0.0] }
            }
        }
    }
    return $graph
}

proc nearest_node {graph x y} {
    set best ""
    set best_distance inf
    foreach node [dict keys $graph] {
        lassign $node nx ny
        set distance [expr {abs($nx - $x) + abs($ny - $y)}]
        if {$distance < $best_distance} {
            set best $node
            set best_distance $distance
        }
    }
    return $best
}

# Dijkstra from one node, or from several at once (more): returns a dict node -> {ohm parent}
proc wire_distances {graph source {more {}}} {
    set done [dict create]
    set open [dict create $source [list 0.0 ""]]
    foreach node $more {
        dict set open $node [list 0.0 ""]
    }
    while {[dict size $open] > 0} {
        set best ""
        set best_ohm inf
        dict for {node entry} $open {
            if {[lindex $entry 0] < $best_ohm} {
                set best $node
                set best_ohm [lindex $entry 0]
            }
        }
        dict set done $best [dict get $open $best]
        dict unset open $best
        foreach edge [dict get $graph $best] {
            lassign $edge next ohm
            if {[dict exists $done $next]} continue
            set total [expr {$best_ohm + $ohm}]
            if {![dict exists $open $next] || $total < [lindex [dict get $open $next] 0]} {
                dict set open $next [list $total $best]
            }
        }
    }
    return $done
}

# For a net with a routed wire: the point {x y} in database units where half of the wire's
# resistance from the driver towards the farthest load lies, the wire resistance to that load, and
# the load pins whose own resistance from the driver is over half of it. Empty if the net has no
# wire, or if its wire does not reach the driver or a load. With branch 1, the loads are only those
# whose route from the driver passes the point, so that a net whose loads lie on both sides of
# its driver keeps the near side on the driver.
proc wire_half_point {net driver loads ohm_per_um dbu {branch 0}} {
    set graph [wire_graph $net $ohm_per_um $dbu]
    if {[dict size $graph] == 0} { return {} }
    lassign [$driver getAvgXY] found x y
    if {!$found} { return {} }
    # The router can reach a driver pin at two places and let the pin's own metal join them: run
    # 20's capture-gate leaf net came as two parts, one for each side of its driver. Every node
    # within the driver's cell is a start of the wire.
    set box [[$driver getInst] getBBox]
    set starts {}
    foreach node [dict keys $graph] {
        lassign $node node_x node_y
        if {$node_x >= [$box xMin] && $node_x <= [$box xMax] && $node_y >= [$box yMin] && $node_y <= [$box yMax]} {
            lappend starts $node
        }
    }
    set distances [wire_distances $graph [nearest_node $graph $x $y] $starts]
    set load_ohms [dict create]
    set far ""
    set far_ohm -1.0
    foreach load $loads {
        lassign [$load getAvgXY] found x y
        if {!$found} { return {} }
        set node [nearest_node $graph $x $y]
        if {![dict exists $distances $node]} { return {} }
        set ohm [lindex [dict get $distances $node] 0]
        dict set load_ohms $load $ohm
        if {$ohm > $far_ohm} {
            set far $node
            set far_ohm $ohm
        }
    }
    set half [expr {$far_ohm / 2.0}]
    # walk back from the farthest load to the first node at or below half the resistance
    set node $far
    while {1} {
        lassign [dict get $distances $node] ohm parent
        if {$parent eq "" || [lindex [dict get $distances $parent] 0] <= $half} break
        set node $parent
    }
    set split $node
    lassign [dict get $distances $node] ohm parent
    lassign $node x y
    if {$parent ne ""} {
        set parent_ohm [lindex [dict get $distances $parent] 0]
        lassign $parent px py
        if {$ohm > $parent_ohm} {
            set share [expr {($half - $parent_ohm) / ($ohm - $parent_ohm)}]
            set x [expr {round($px + ($x - $px) * $share)}]
            set y [expr {round($py + ($y - $py) * $share)}]
        }
    }
    set beyond {}
    dict for {load ohm} $load_ohms {
        if {$ohm <= $half} continue
        if {$branch} {
            lassign [$load getAvgXY] found load_x load_y
            set step [nearest_node $graph $load_x $load_y]
            while {$step ne "" && $step ne $split} {
                set step [lindex [dict get $distances $step] 1]
            }
            if {$step eq ""} continue
        }
        lappend beyond $load
    }
    return [list $x $y $far_ohm $beyond]
}
