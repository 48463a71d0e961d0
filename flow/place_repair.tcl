# timing repair after placement
# Slew, capacitance and then setup are repaired on the placed design at both corners, the slow one
# binding, and the cells are legalized again. Hold waits for the clock tree. The design repair runs
# again here because legalization stretches some long nets past the slew limit, such as the write
# data that runs round the north macros to their write ports. Nets over 1 mm get repeaters: the
# hclk chain ends in the south-east and its scan output pin is on the north edge.
estimate_parasitics -placement
repair_design_helper
repair_design -max_wire_length 1000 -match_cell_footprint
set ::env(SETUP_SLACK_MARGIN) $::env(SETUP_MARGIN_PLACE)
repair_timing_helper -setup
detailed_placement
optimize_mirroring
global_connect
utl::info FLW 920 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement

report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 3 \
    > $::env(REPORTS_DIR)/3_place_paths.rpt
