source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/region_join.tcl

set reports $::env(REPORTS_DIR)
set report $reports/port_hold.rpt

begin_route_edit
tee -file $report -quiet {report_worst_slack -min -digits 1}

# INPUT HOLD UNDER THE FUNCTIONAL CONSTRAINTS
# The minimum input delays are lowered in this session only, so that the
# inputs hold against the flat reference too.
set margin $::env(PORT_HOLD_MARGIN)
widen_input_hold clk [get_ports {quad_valid* quad_data* fab_req_credit* fab_fill_*}] $margin
widen_input_hold ring_clk [get_ports ring_in_*] $margin
widen_input_hold tck [get_ports {tms tdi}] $margin
tee -file $report -quiet -append {report_worst_slack -min -digits 1}
set hold_margin $::env(HOLD_SLACK_MARGIN)
source $::env(FLOW_DIR)/hold_on_route.tcl
