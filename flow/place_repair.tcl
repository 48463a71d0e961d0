# timing repair after placement
# Setup is repaired on the placed design at both corners, the slow one binding, and the cells
# are legalized again. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
optimize_mirroring
global_connect
utl::info FLW 920 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement

report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 \
    > $::env(REPORTS_DIR)/3_place_paths.rpt
