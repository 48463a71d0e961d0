read_db $::env(VIEWS_ODB)
foreach library $::env(VIEWS_LIBS) {
    read_liberty $library
}
read_sdc $::env(VIEWS_PORT_SDC)
set_propagated_clock [all_clocks]

# no endpoint left unconstrained
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [sta::redirect_string_end]
if {[string trim $report] ne ""} {
    puts $report
    puts "views: $::env(VIEWS_PORT_SDC) leaves endpoints unconstrained"
    exit 1
}
puts "views: $::env(VIEWS_PORT_SDC) constrains every endpoint"
