# violation classes of a routed database, on its extracted parasitics
# Written to a file as name-value pairs, so that the repair can be judged against the database it
# started from.
proc eco_classes {block spef_stem drc_count} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(RESULTS_DIR)/${spef_stem}_$corner.spef
    }
    set classes [dict create]
    dict set classes setup_wns [sta::format_time [sta::worst_slack_cmd max] 3]
    dict set classes setup_tns [sta::format_time [sta::total_negative_slack_cmd max] 3]
    dict set classes hold_wns [sta::format_time [sta::worst_slack_cmd min] 3]
    dict set classes slew [sta::max_slew_violation_count]
    dict set classes capacitance [sta::max_capacitance_violation_count]
    # the tool's own fanout count crashes on this database, so loads are counted against the SDC's limit
    dict set classes fanout [fanout_violations $block 20]
    dict set classes antenna [check_antennas]
    set open [open_pins $block]
    dict set classes open_nets [llength [lsort -unique [lmap pin $open {lindex $pin 0}]]]
    dict set classes drc $drc_count
    return $classes
}

proc drc_count {report} {
    if {![file exists $report]} { error "no router report $report" }
    set channel [open $report]
    set count [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    return $count
}

proc fanout_violations {block limit} {
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK}} continue
        set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
        incr count [expr {$loads > $limit}]
    }
    return $count
}
