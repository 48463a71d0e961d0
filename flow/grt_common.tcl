# Procedures of the global-route hook (flow/route_post_grt.tcl) and of the repair on its estimate
# (flow/grt_repair.tcl).

# Legalization inside an incremental global route, so that the router routes the nets of the moved
# cells again. The flow's own repair at global route is skipped, because its legalization cannot
# move a repeater that it placed over an SRAM (DPL-0036); this one has room for those moves.
proc legalize_routed {} {
    global_route -start_incremental
    detailed_placement -max_displacement {2000 400}
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
    estimate_parasitics -global_routing
}

# One antenna repair of up to ITERATIONS rounds.
# The SRAM views carry gate area on their inputs, so nets into them are judged as well. Diodes are
# placed with a 30% margin on the ratio to leave room for the detailed router's detours.
# Diodes for the SRAM pins can land where no site is near enough for the repair's own legalizer
# (DPL-0036), so they are legalized here with more room when that happens.
# The nets into the SRAM pins are kept from repair (flow/sram_inputs.tcl), and a diode on one of them
# stopped the whole repair (ODB-0373), so they are freed for it and kept again afterwards.
proc antenna_round {iterations warning_id what} {
    set kept_nets [lmap net [[ord::get_db_block] getNets] {expr {[$net isDoNotTouch] ? $net : [continue]}}]
    foreach net $kept_nets { $net setDoNotTouch 0 }
    if {[catch {repair_antennas -iterations $iterations -ratio_margin 30 -allow_congestion} message]} {
        utl::warn FLW $warning_id "$what stopped: $message"
        legalize_routed
    }
    foreach net $kept_nets { $net setDoNotTouch 1 }
}

# The sign-off SDC with its functional case analysis, which the flow otherwise leaves off (scan_en and
# test_mode free); returns the two ports, for unset_case_analysis.
proc read_signoff_sdc {} {
    set scan_free $::env(FLOW_SCAN_FREE)
    unset ::env(FLOW_SCAN_FREE)
    read_sdc $::env(LENS_SDC)
    set ::env(FLOW_SCAN_FREE) $scan_free
    return [get_ports {scan_en test_mode}]
}
