# HOLD REPAIR ON THE GLOBAL ROUTE
# Sourced by a stage that has begun a route edit (begin_route_edit) and set
# its constraints. The stage sets reports, report (its own report file) and
# hold_margin. The kit's delay cells are free for this repair only.
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
repair_timing -hold -hold_margin $hold_margin
set_dont_use $::env(DONT_USE_CELLS)

# LEGAL PLACES
end_route_edit $reports/route_congestion.rpt
check_placement -verbose
global_connect
source $::env(FLOW_DIR)/supply_check.tcl

estimate_parasitics -global_routing
tee -file $report -quiet -append {report_worst_slack -min -digits 1}
tee -file $report -quiet -append {report_worst_slack -max -digits 1}
tee -file $report -quiet -append {report_design_area}
write_db $::env(RESULT_DB)
