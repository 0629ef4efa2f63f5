source $::env(FLOW_DIR)/load.tcl

# FIRST GLOBAL ROUTE
# Routes the placed design once to measure congestion; the arm's height and
# the channels are judged from it. Overflow is accepted and reported.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt
tee -file $::env(REPORTS_DIR)/wire_length.rpt -quiet {report_wire_length -summary -global_route}

estimate_parasitics -global_routing
tee -file $::env(REPORTS_DIR)/global_route_timing.rpt -quiet {report_wns -digits 1}
tee -file $::env(REPORTS_DIR)/global_route_timing.rpt -quiet -append {report_tns -digits 1}
write_db $::env(RESULT_DB)
