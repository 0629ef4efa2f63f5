source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/region_join.tcl
source $::env(FLOW_DIR)/shift_hold.tcl

set reports $::env(REPORTS_DIR)

# GLOBAL ROUTE
# Unlike the first global route after placement, this one is not allowed
# congestion, so an edge left over its tracks stops the stage.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_ROUTING_LAYERS)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
global_route -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing
tee -file $reports/route_global.rpt -quiet {report_worst_slack -max -digits 1}
tee -file $reports/route_global.rpt -quiet -append {report_tns -digits 1}
tee -file $reports/route_global.rpt -quiet -append {report_worst_slack -min -digits 1}

# REPAIR ON ROUTED WIRES
# Cells that the repairs add or move are placed legally and their nets
# routed again in one incremental pass.
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_scan_enable
tighten_fabric_outputs on
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
tighten_fabric_outputs off
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set_dont_use $::env(DONT_USE_CELLS)
repair_shift_hold
join_regions
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing

# ANTENNAS
set violations [check_antennas -report_file $reports/antenna_global.rpt]
if {$violations > 0} {
  repair_antennas
  set violations [check_antennas -report_file $reports/antenna_global.rpt]
}
puts "antennas after global route: $violations nets"

global_connect
source $::env(FLOW_DIR)/supply_check.tcl
check_placement -verbose

# JUDGE THE ROUTE
tee -file $reports/route_global.rpt -quiet -append {report_worst_slack -max -digits 1}
tee -file $reports/route_global.rpt -quiet -append {report_tns -digits 1}
tee -file $reports/route_global.rpt -quiet -append {report_worst_slack -min -digits 1}
tee -file $reports/route_global.rpt -quiet -append {report_design_area}
tee -file $reports/route_global.rpt -quiet -append {report_wire_length -summary -global_route}
write_db $::env(RESULT_DB)

# Detailed routing starts only from a route that is near its timing. The
# limit is a setting of the level, so a netlist that misses for reasons of
# its own logic can still be taken to the end and measured.
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$worst < $::env(ROUTE_MIN_SETUP_SLACK)} {
  file delete $::env(RESULT_DB)
  error [format "global route: worst setup slack %.1f is under the limit of %.1f for detailed routing" \
    $worst $::env(ROUTE_MIN_SETUP_SLACK)]
}
