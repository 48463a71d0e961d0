# Repair on the global-route estimate, in a session of its own after the global-route stage
# (make route runs it between 5_1_grt and detailed route, and it writes 5_1_grt.odb and its SDC again).
#
# Why: on run 16 the stage's setup repair reached +0.009 ns, but the antenna diodes, the second design
# repair (on placement estimates, see flow/route_post_grt.tcl) and the SRAM output buffers that follow
# it took the database that the stage wrote back to -0.101 ns, below the stage's guard band of 0.00 ns
# (runs/margins.rst). The stage also left 138 pins over the slew limit on its own estimate: nets that
# detour round the macros (2.6 to 2.8 mm of route over a span of 0.7 mm, up to 2.16 ns) and the 2 mm
# pixel input nets (1.12 and 1.18 ns). Design repair on global-route parasitics in the stage's own
# session stopped on EST-0104 once the diodes were in (trial g15d); in a session that reads the
# stage's database it runs. Trial r17b, this script on run 16's 5_1_grt.odb: the design repair took
# setup from -0.101 to -0.055 ns and slew pins from 138 to 0, and the setup repair at the band took
# setup to +0.018 ns (runs/long_wires.rst).
#
# Order: design repair, setup repair at the stage's band, then one antenna round for the nets that
# these made. The antenna round comes last, because a repair on global-route parasitics after the
# diodes is what stopped on EST-0104.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(FLOW_DIR)/route_pre_grt.tcl
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}
if {![grt::have_routes]} {
    utl::error FLW 962 "5_1_grt.odb holds no global route"
}

source $::env(FLOW_DIR)/grt_common.tcl

# setup and the slew and capacitance pins over their limits, in the flow's session (both corners,
# flow SDC); the timer's fanout count stopped this session with signal 11, so fanout is left to the
# report at the end
proc report_stage_misses {when} {
    set setup [sta::format_time [sta::worst_slack_cmd max] 3]
    set slew [sta::max_slew_violation_count]
    set cap [sta::max_capacitance_violation_count]
    utl::info FLW 963 "$when: setup_wns $setup slew $slew capacitance $cap"
}

estimate_parasitics -global_routing
report_stage_misses "before repair"
repair_design_helper
legalize_routed
report_stage_misses "after design repair"

set ::env(TNS_END_PERCENT) 20
set ::env(SETUP_SLACK_MARGIN) $::env(SETUP_MARGIN_GRT)
repair_timing_helper -setup
legalize_routed
report_stage_misses "after setup repair"

antenna_round 3 964 "antenna repair after the repair on the estimate"
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_repair_antennas.log
global_connect
source $::env(PROJECT_DIR)/scripts/net_layers.tcl
report_long_net_layers [ord::get_db_block] 300 $::env(REPORTS_DIR)/5_1_grt_long_net_layers_repaired.txt

# timing at global route, in the sign-off mode
# The flow times scan_en and test_mode free. The functional case analysis is applied for these
# figures only and taken off again before the database and its SDC are written.
estimate_parasitics -global_routing
report_stage_misses "after antenna repair"
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
set test_ports [read_signoff_sdc]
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

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
