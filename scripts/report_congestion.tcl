# Usage: REPORT_ODB=3_place.odb REPORT_OUT=build/reports openroad -exit scripts/report_congestion.tcl
# Global routing of a placed design on the flow's layers, for its overflow and congestion map.
# The database is not written back.
read_db $::env(REPORT_ODB)
file mkdir $::env(REPORT_OUT)
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1-met4 0.2
global_route -allow_congestion -verbose \
    -congestion_report_file $::env(REPORT_OUT)/congestion.rpt
