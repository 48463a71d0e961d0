# repair on global-route parasitics
# The flow's own repair at this stage is skipped, because its legalization cannot move a repeater
# that it placed over an SRAM (DPL-0036). The same steps run here with room for those moves.
proc legalize_routed {} {
    global_route -start_incremental
    detailed_placement -max_displacement {2000 400}
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
    estimate_parasitics -global_routing
}
estimate_parasitics -global_routing
repair_design_helper
legalize_routed

# Setup repair works on the worst fifth of the failing endpoints. With all of them it took 11
# minutes on port paths that it could not mend.
set ::env(TNS_END_PERCENT) 20
set ::env(SETUP_SLACK_MARGIN) $::env(SETUP_MARGIN_GRT)
repair_timing_helper -setup
unset_dont_use $::env(HOLD_BUFFER_CELLS)
repair_timing_helper -hold
set_dont_use $::env(HOLD_BUFFER_CELLS)
legalize_routed

# antennas
# The SRAM views carry gate area on their inputs, so nets into them are judged as well. Diodes are
# placed with a 30% margin on the ratio to leave room for the detailed router's detours.
# Diodes for the SRAM pins can land where no site is near enough for the repair's own legalizer
# (DPL-0036), so they are legalized here with more room when that happens.
# The nets into the SRAM pins are kept from repair (flow/sram_inputs.tcl), and a diode on one of them
# stopped the whole repair (ODB-0373), so they are freed for it and kept again afterwards.
set kept_nets [lmap net [[ord::get_db_block] getNets] {expr {[$net isDoNotTouch] ? $net : [continue]}}]
foreach net $kept_nets { $net setDoNotTouch 0 }
if {[catch {repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion} message]} {
    utl::warn FLW 960 "antenna repair stopped: $message"
    legalize_routed
}
foreach net $kept_nets { $net setDoNotTouch 1 }
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
global_connect

# timing at global route, in the sign-off mode
# The flow times scan_en and test_mode free. The functional case analysis is applied for these
# figures only and taken off again before the database and its SDC are written.
estimate_parasitics -global_routing
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
set test_ports [get_ports {scan_en test_mode}]
set scan_free $::env(FLOW_SCAN_FREE)
unset ::env(FLOW_SCAN_FREE)
read_sdc $::env(LENS_SDC)
set ::env(FLOW_SCAN_FREE) $scan_free
set figures [open $::env(REPORTS_DIR)/5_1_grt_figures.txt w]
puts $figures "setup_wns_ns [sta::format_time [sta::worst_slack_cmd max] 3]"
puts $figures "hold_wns_ns [sta::format_time [sta::worst_slack_cmd min] 3]"
puts $figures "setup_tns_ns [sta::format_time [sta::total_negative_slack_cmd max] 3]"
close $figures
source $::env(PROJECT_DIR)/scripts/net_delays.tcl
write_net_delays $::env(REPORTS_DIR)/5_1_grt_net_delays.txt
unset_case_analysis $test_ports
report_worst_slack -max
report_worst_slack -min
