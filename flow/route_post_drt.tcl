# antennas and open pins after detailed routing
# No antenna repair runs here. Diodes added to a routed net were left unrouted by the next detailed
# route (64 open nets on route-8), so what remains goes to the repair on the routed database, which
# routes every net whose pins changed.
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
source $::env(PROJECT_DIR)/scripts/open_pins.tcl
set open [open_pins [ord::get_db_block]]
utl::info FLW 964 "[llength [lsort -unique [lmap pin $open {lindex $pin 0}]]] nets with [llength $open] pins that their routing does not reach"
foreach pin [lrange $open 0 19] {
    puts "open $pin"
}
