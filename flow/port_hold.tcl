source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/region_join.tcl

set reports $::env(REPORTS_DIR)

begin_route_edit
tee -file $reports/port_hold.rpt -quiet {report_worst_slack -min -digits 1}

# INPUT HOLD UNDER THE FUNCTIONAL CONSTRAINTS
set margin $::env(PORT_HOLD_MARGIN)
widen_input_hold clk [get_ports {quad_valid* quad_data* fab_req_credit* fab_fill_*}] $margin
widen_input_hold ring_clk [get_ports ring_in_*] $margin
widen_input_hold tck [get_ports {tms tdi}] $margin
tee -file $reports/port_hold.rpt -quiet -append {report_worst_slack -min -digits 1}
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set_dont_use $::env(DONT_USE_CELLS)

# LEGAL PLACES
end_route_edit $reports/route_congestion.rpt
check_placement -verbose
global_connect
source $::env(FLOW_DIR)/supply_check.tcl

estimate_parasitics -global_routing
tee -file $reports/port_hold.rpt -quiet -append {report_worst_slack -min -digits 1}
tee -file $reports/port_hold.rpt -quiet -append {report_worst_slack -max -digits 1}
tee -file $reports/port_hold.rpt -quiet -append {report_design_area}
write_db $::env(RESULT_DB)
