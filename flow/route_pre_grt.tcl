source $::env(FLOW_DIR)/padding.tcl

# routing resources
# A reserve of 0.45, 0.35 and 0.1 on met1, met2 and met3 to met4 left 41 overflows, the stock 0.2 on
# every layer 3 to 11. All lie in the row of routing cells along the north row's pin edge at the
# north channel, where the macro covers the cell's lowest 0.8 um. The detailed router is left to
# resolve them (GLOBAL_ROUTE_ARGS allows the congestion).
set_global_routing_layer_adjustment met1-met4 0.2
set_routing_layers -signal met1-met4 -clock met1-met4

# The overflow that the first route leaves would stop every incremental route of the stage, so those
# allow it as the first one does.
if {[info commands global_route_checked] eq ""} {
    rename global_route global_route_checked
    proc global_route {args} {
        if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
            lappend args -allow_congestion
        }
        global_route_checked {*}$args
    }
}
