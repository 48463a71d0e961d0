# transition inside the clock trees
# The tree builder sizes its nets for the library's 1.5 ns transition limit. On run 13 it drove the
# window gate's whole tree, 16 buffers 530 by 320 um apart with 0.31 pF of wire, from one clkbuf_16,
# and the second level of the pix_clk tree, about 1,000 um a net, from clkbuf_8 cells. Those nets
# reached 0.59 to 0.67 ns at the slow corner on the routed layout, against the 0.5 ns that the
# specification sets for every pin of a tree (runs/clock_tree.rst).
#
# repair_tree_transition LIMIT ROUNDS: each clock net whose slowest load is over LIMIT ns at the
# slow corner gets a clkbuf_16 (or clkinv_16) driver if it has a smaller buffer or inverter; a net
# whose driver is already the largest has its loads split into quadrants about their median, each
# quadrant behind a clkbuf_16 at its loads' centre, so every load of the net gains the same stage.
# The caller has the parasitics estimated. Returns the number of nets changed in the last round.

proc tree_nets_over {limit} {
    set over {}
    foreach net [get_nets -hierarchical *] {
        set db_net [sta::sta_to_db_net $net]
        if {$db_net eq "NULL" || [$db_net getSigType] ne "CLOCK"} continue
        set worst 0.0
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        if {$worst > $limit} { lappend over [list $net $worst] }
    }
    return $over
}

proc tree_net_driver {net} {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} { return "" }
    return [$drivers instance]
}

proc split_in_quadrants {net round index_name} {
    upvar $index_name index
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        lappend loads [list $x $y $pin]
    }
    set xs [lsort -integer [lmap load $loads {lindex $load 0}]]
    set ys [lsort -integer [lmap load $loads {lindex $load 1}]]
    set middle_x [lindex $xs [expr {[llength $xs] / 2}]]
    set middle_y [lindex $ys [expr {[llength $ys] / 2}]]
    set quadrants {}
    foreach load $loads {
        lassign $load x y pin
        dict lappend quadrants [expr {$x >= $middle_x}],[expr {$y >= $middle_y}] $pin
    }
    foreach pins [dict values $quadrants] {
        insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net $net -load_pins $pins -location [pin_centre $pins] \
            -buffer_name tree_transition_buffer_${round}_$index -net_name tree_transition_net_${round}_$index
        incr index
    }
    return [dict size $quadrants]
}

proc repair_tree_transition {limit rounds} {
    set changed 0
    set index 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set over [tree_nets_over $limit]
        set changed 0
        foreach item [lsort -real -decreasing -index 1 $over] {
            lassign $item net worst
            set driver [tree_net_driver $net]
            if {$driver eq ""} continue
            set cell [get_property $driver ref_name]
            if {[regexp {^sky130_fd_sc_hd__(clkbuf|clkinv)_(\d+)$} $cell -> kind size] && $size < 16} {
                replace_cell $driver sky130_fd_sc_hd__${kind}_16
                utl::info FLW 952 [format "%s: %.3f ns at the slow corner, %s made %s_16" \
                    [get_full_name $net] $worst $cell $kind]
            } elseif {[llength [get_pins -of_objects $net -filter "direction == input"]] >= 2} {
                set parts [split_in_quadrants $net $round index]
                utl::info FLW 953 [format "%s: %.3f ns at the slow corner, loads split in %d quadrants" \
                    [get_full_name $net] $worst $parts]
            } else {
                utl::warn FLW 954 [format "%s: %.3f ns at the slow corner with one load behind %s" \
                    [get_full_name $net] $worst $cell]
                continue
            }
            incr changed
            # the estimator refuses a query after a change until it has estimated again (EST-0104)
            estimate_parasitics -placement
        }
        utl::info FLW 955 [format "tree transition round %d: %d nets over %.2f ns, %d changed" \
            $round [llength $over] $limit $changed]
        if {!$changed} break
    }
    return $changed
}
