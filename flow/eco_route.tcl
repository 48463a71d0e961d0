# A diode that the antenna repair cannot legalize stops it midway (DPL-0036) and leaves its diodes
# unplaced, so on failure every diode that it added is taken out again. Returns empty on success,
# else the repair's message and the number of diodes taken out.
proc antenna_round {block} {
    set diodes_before [lmap inst [$block getInsts] {expr {[string match ANTENNA* [$inst getName]] ? [$inst getName] : [continue]}}]
    set kept_nets [lmap net [$block getNets] {expr {[$net isDoNotTouch] ? $net : [continue]}}]
    foreach net $kept_nets { $net setDoNotTouch 0 }
    set failed [catch {repair_antennas -iterations 1 -ratio_margin 10} message]
    foreach net $kept_nets { $net setDoNotTouch 1 }
    if {!$failed} { return {} }
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match ANTENNA* [$inst getName]] || [$inst getName] in $diodes_before} continue
        foreach iterm [$inst getITerms] { $iterm disconnect }
        odb::dbInst_destroy $inst
        incr removed
    }
    return [list $message $removed]
}

# antenna rounds, fill and the written database, after the repair's detailed route
proc finish_repaired_route {block} {
    # Nets routed again can break the antenna rule anew (4 nets of eco-10, on nets that it had routed
    # again), so antenna repair and detailed route follow in up to five rounds, as the flow does after
    # routing (on wB three rounds went from 23 nets to 5, 1 and 1). A round whose repair stops midway
    # has its new diodes taken out and ends the loop.
    for {set round 1} {$round <= 5} {incr round} {
        set count [check_antennas]
        utl::info FLW 988 "antenna round $round: $count nets over the ratio"
        if {$count == 0} break
        set failure [antenna_round $block]
        if {[llength $failure] > 0} {
            utl::warn FLW 989 "antenna repair after routing stopped ([lindex $failure 0]), its [lindex $failure 1] diodes taken out"
            break
        }
        detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
    }
    filler_placement $::env(FILL_CELLS)
    global_connect

    # Databases placed up to run 10 named each SRAM pin buffer and its output net alike
    # (sram_in_N), which the written netlist cannot hold, so those nets are renamed.
    foreach net [$block getNets] {
        if {[regexp {^sram_in_(\d+)$} [$net getName] -> index]} {
            $net rename sram_pin_$index
        }
    }
    orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
}
