# repair on global-route parasitics
source $::env(FLOW_DIR)/grt_common.tcl

# long nets by layer, before any repair (the met1 share is one of the plan's figures)
source $::env(PROJECT_DIR)/scripts/net_layers.tcl
report_long_net_layers [ord::get_db_block] 300 $::env(REPORTS_DIR)/5_1_grt_long_net_layers.txt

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

# antennas (flow/grt_common.tcl)
antenna_round 5 960 "antenna repair"

# design repair once more, with the diodes in
# On run 14 the diodes of the antenna repair left 210 slew, 15 fanout and 5 SRAM output capacitance
# misses at this stage, and the routed repair changed 883 cells for what reached it. The SRAM outputs
# are taken on the global-route estimate. The repair itself works on placement estimates inside an
# incremental route, as the routed repair does: on global-route parasitics it stopped on EST-0104
# (trial g15d), and with the route opened only for legalization the router met the repair's new nets
# unknown and crashed (run 15). The nets that this changes get a second antenna round.
source $::env(FLOW_DIR)/eco_classes.tcl
set block [ord::get_db_block]
estimate_parasitics -global_routing
set near_limit [macro_outputs_near_cap_limit $block 0.9]
global_route -start_incremental
estimate_parasitics -placement
repair_design_helper
set macro_buffers [buffer_macro_outputs $block $near_limit grt_macro_out 972]
utl::info FLW 973 "$macro_buffers SRAM outputs above nine tenths of their capacitance limit got a buffer at the pin"
detailed_placement -max_displacement {2000 400}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
estimate_parasitics -global_routing
antenna_round 3 961 "second antenna repair"
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
global_connect

# The SDC that the stage writes is the sign-off SDC read on the global-route estimate, with scan_en
# and test_mode left free as in the rest of the flow. The database and this SDC go on to
# flow/grt_repair.tcl, which repairs them on their own estimate in a session of its own and writes
# the stage's timing figures.
estimate_parasitics -global_routing
unset_case_analysis [read_signoff_sdc]
