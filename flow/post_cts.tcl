# constraints on the built tree
# Port budgets count from the mean clock arrival, which exists only now, so the SDC is read again
# before timing repair.
set ::clock_tree_built 1
read_sdc $::env(LENS_SDC)
estimate_parasitics -placement
repair_timing_helper -setup

# hold repair frees the delay cells, which the rest of the flow leaves alone
unset_dont_use $::env(HOLD_BUFFER_CELLS)
repair_timing_helper -hold
set_dont_use $::env(HOLD_BUFFER_CELLS)

detailed_placement
global_connect
utl::info FLW 950 "Placement violations [check_placement -verbose]."
