source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/route_count.tcl

set reports $::env(REPORTS_DIR)

# DETAILED ROUTE
lassign [route_and_count $reports/route_drc.rpt $reports/antenna_detail.rpt] markers antennas

# RESULT
set summary [open $reports/route_detail.rpt w]
puts $summary "router_markers $markers"
puts $summary "antenna_nets $antennas"
close $summary
puts "detailed route: $markers markers, $antennas antenna nets"

write_db $::env(RESULT_DB)
