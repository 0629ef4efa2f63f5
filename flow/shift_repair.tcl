source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/region_join.tcl

set reports $::env(REPORTS_DIR)

# INCREMENTAL ROUTE
# The stage runs on the global route, whose wires time the trees far closer
# to the routed design than the placement's estimate, which put the core's
# tree 40% late.
begin_route_edit
tee -file $reports/shift_repair.rpt -quiet {report_worst_slack -min -digits 1}
tee -file $reports/shift_repair.rpt -quiet -append {report_tns -min -digits 1}

# HOLD IN SHIFT
# With the domains balanced, what is left of shift hold is repaired under
# the shift constraints themselves. Their port budgets count from the scan
# clock's mean arrival as it now stands.
widen_input_hold scan_clk [get_ports scan_in*] $::env(SCAN_IN_HOLD_MARGIN)
set report $reports/shift_repair.rpt
set hold_margin $::env(SHIFT_HOLD_MARGIN)
source $::env(FLOW_DIR)/hold_on_route.tcl
