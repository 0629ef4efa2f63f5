source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/region_join.tcl
source $::env(FLOW_DIR)/shift_hold.tcl

set reports $::env(REPORTS_DIR)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement
tee -file $reports/repair_timing.rpt -quiet {report_worst_slack -max -digits 1}
tee -file $reports/repair_timing.rpt -quiet -append {report_tns -digits 1}
tee -file $reports/repair_timing.rpt -quiet -append {report_worst_slack -min -digits 1}

# LIMITS AFTER THE TREE
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_scan_enable

# SETUP AT SS
tighten_fabric_outputs on
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
tighten_fabric_outputs off

# HOLD AT FF
# Both corners are loaded, so hold buffers are sized against the fast one
# while setup at the slow one is kept. The kit's delay cells, barred from
# synthesis and setup repair, are freed for this step alone. They give a
# hold path its delay in about half the area of plain buffers.
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set_dont_use $::env(DONT_USE_CELLS)
repair_shift_hold

# LEGAL PLACES
join_regions
detailed_placement
check_placement -verbose
global_connect
source $::env(FLOW_DIR)/supply_check.tcl

estimate_parasitics -placement
tee -file $reports/repair_timing.rpt -quiet -append {report_worst_slack -max -digits 1}
tee -file $reports/repair_timing.rpt -quiet -append {report_tns -digits 1}
tee -file $reports/repair_timing.rpt -quiet -append {report_worst_slack -min -digits 1}
tee -file $reports/repair_timing.rpt -quiet -append {report_design_area}
write_db $::env(RESULT_DB)
