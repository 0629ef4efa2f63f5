source $::env(FLOW_DIR)/load.tcl

# PLACEMENT AGAIN
# The stitch moved no cell but added nets and lockup latches, so placement
# resumes from where the cells stand.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_placement -incremental -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# REPAIR AND LEGALIZE
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
source $::env(FLOW_DIR)/supply_check.tcl
write_db $::env(RESULT_DB)
