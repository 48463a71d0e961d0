source $::env(FLOW_DIR)/padding.tcl

# routing resources
# The north row's write pins face the 32 um channel along the north edge, and the edge's last row of
# routing cells is where global routing overflows. A reserve of 0.45, 0.35 and 0.1 on met1, met2 and
# met3 to met4 left 41 overflows there, the stock 0.2 on every layer left 3.
set_global_routing_layer_adjustment met1-met4 0.2
set_routing_layers -signal met1-met4 -clock met1-met4
