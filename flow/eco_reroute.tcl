# detailed route of the repaired database again, in a session of its own, after flow/eco.tcl stopped
# on a pin without an access point (DRT-1231)
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_placed.odb 5_route.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/eco_route.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# every signal wire out, each net routed again on its guides
set removed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr removed
}
utl::info FLW 978 "$removed wires taken out of the repaired database"
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
finish_repaired_route $block
