read_db $::env(VIEWS_ODB)
foreach library $::env(VIEWS_LIBS) {
    read_liberty $library
}
read_sdc $::env(VIEWS_PORT_SDC)
set_propagated_clock [all_clocks]

# no endpoint left unconstrained
# Endpoints that a timed path from a port bounded by set_max_delay alone reaches (scripts/bounded_ports.tcl)
# pass, as in scripts/check_flow.tcl.
source [file join [file dirname [info script]] .. bounded_ports.tcl]
set bounded_ends [bounded_endpoints [bounded_ports $::env(VIEWS_PORT_SDC)]]
set gaps 0
foreach finding [sta::check_timing_cmd 1 1 1 1 1 1 1] {
    set message [lindex $finding 0]
    if {![string match *unconstrained*endpoint* $message]} continue
    set objects [lmap object [lrange $finding 1 end] {
        expr {[dict exists $bounded_ends $object] ? [continue] : $object}
    }]
    if {[llength $objects] > 0} {
        puts "$message [llength $objects] not bounded: [lrange $objects 0 9]"
        incr gaps
    }
}
if {$gaps > 0} {
    puts "views: $::env(VIEWS_PORT_SDC) leaves endpoints unconstrained"
    exit 1
}
puts "views: $::env(VIEWS_PORT_SDC) constrains every endpoint"
