source $::env(FLOW_DIR)/load.tcl

set reports $::env(REPORTS_DIR)

# DETAILED ROUTE
# The router follows the guides that the global route left in the database.
detailed_route \
  -output_drc $reports/route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1

# RESULT
set markers 0
if {[file exists $reports/route_drc.rpt]} {
  set handle [open $reports/route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
set antennas [check_antennas -report_file $reports/antenna_detail.rpt]
set summary [open $reports/route_detail.rpt w]
puts $summary "router_markers $markers"
puts $summary "antenna_nets $antennas"
close $summary
puts "detailed route: $markers markers, $antennas antenna nets"

write_db $::env(RESULT_DB)
