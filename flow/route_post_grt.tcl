# antennas
# The SRAM views carry gate area on their inputs, so nets into them are judged as well. Diodes are
# placed with a 30% margin on the ratio to leave room for the detailed router's detours.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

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
