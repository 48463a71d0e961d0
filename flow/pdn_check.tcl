# every supply shape on the grid
# Cells are not placed yet (tie cells sit where the floorplan put them), so only the grid itself
# is judged here. The placed design gets the full check.
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/grid_$net.rpt
}
