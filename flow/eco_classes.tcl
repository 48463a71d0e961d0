# violation classes of a routed database, on its extracted parasitics
# Written to a file as name-value pairs, so that the repair can be judged against the database it
# started from.
source $::env(PROJECT_DIR)/scripts/clock_pins.tcl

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
    # The timer's count passes a pin that is over its limit by less than its rounding: run 12's
    # dout1[8] at 27.67 fF against 27.56 fF went uncounted, while sign-off failed it. SRAM outputs
    # are therefore counted against their limit on the net's capacitance.
    dict set classes macro_capacitance [dict size [macro_outputs_near_cap_limit $block 1.0]]
    # the tool's own fanout count crashes on this database, so loads are counted against the SDC's limit,
    # as sign-off counts them: an antenna diode counts as capacitance and not as fanout
    dict set classes fanout [fanout_violations $block 20]
    dict set classes antenna [check_antennas]
    # clock network pins over the specification's clock transition limit, on the same extraction:
    # on run 18 the repair took a database whose three pins on one clock gate's net read 1.03 ns,
    # counted only among the slew class's 3 (runs/signoff_run18.rst)
    dict set classes clock_slew [llength [clock_pins_over $block $::env(CLOCK_TRANSITION_LIMIT)]]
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

# Nets whose input pins, antenna diodes left out, exceed the limit. Run 16's repair was refused
# for four nets that this count took over the limit with diodes (1 to 21 each) while none had more
# than 20 other loads, and sign-off, which leaves diodes out, passed the same nets.
proc fanout_violations {block limit} {
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK}} continue
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
            incr loads
        }
        incr count [expr {$loads > $limit}]
    }
    return $count
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# the SRAM views' output capacitance limit in farads, from the slow corner's Liberty
proc sram_output_cap_limit {} {
    set limit inf
    foreach file $::env(SLOW_LIB_FILES) {
        if {![string match *sram* [file tail $file]]} continue
        set channel [open $file]
        set text [read $channel]
        close $channel
        if {![regexp {capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*"?([munpf]?)[fF]"?\s*\)} $text -> scale prefix]} {
            error "FLW-0992 no capacitive_load_unit in $file"
        }
        set unit [expr {$scale * [dict get {m 1e-3 u 1e-6 n 1e-9 p 1e-12 f 1e-15 {} 1.0} $prefix]}]
        foreach {match value} [regexp -all -inline {max_capacitance\s*:\s*([0-9.eE+-]+)} $text] {
            set limit [expr {min($limit, $value * $unit)}]
        }
    }
    if {$limit == inf} { error "FLW-0992 no max_capacitance in the SRAM views of SLOW_LIB_FILES" }
    return $limit
}
proc macro_outputs_near_cap_limit {block share} {
    set threshold [expr {$share * [sram_output_cap_limit]}]
    set pins [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set name [pin_name $iterm]
            set pin [get_pins -quiet $name]
            if {[llength $pin] != 1} { error "FLW-0993 no timing pin for $name" }
            set net [sta::Pin_net $pin]
            set cap 0.0
            foreach scene [sta::scenes] {
                set cap [expr {max($cap, [sta::Net_capacitance $net $scene max])}]
            }
            if {$cap > $threshold} { dict set pins $name [list $pin $cap] }
        }
    }
    return $pins
}

# a buf_4 at each SRAM output of near_limit, which then drives every former load of the pin
proc buffer_macro_outputs {block near_limit prefix message_id} {
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    dict for {name entry} $near_limit {
        lassign $entry pin cap
        set net [get_nets -of_objects $pin]
        set loads [get_pins -of_objects $net -filter "direction == input"]
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net $net -load_pins $loads \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name ${prefix}_buffer_$count -net_name ${prefix}_net_$count
        utl::info FLW $message_id "$name: [format %.2f [expr {$cap * 1e15}]] fF, [llength $loads] loads behind\
            ${prefix}_buffer_$count"
        incr count
    }
    return $count
}
