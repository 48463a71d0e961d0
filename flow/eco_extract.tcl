# parasitics of a routed database for its repair, one corner a session
# Extraction drops the router's patches from the database in memory, so it runs in a session of
# its own. The rules and cut resistances are the kit's, as sign-off takes them: max at the slow
# corner, min at the fast one.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_ODB) 5_route.sdc
set rules [dict get {slow max fast min} $::env(ECO_CORNER)]
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
write_spef $::env(RESULTS_DIR)/$::env(ECO_SPEF)
