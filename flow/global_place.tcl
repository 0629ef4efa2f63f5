source $::env(FLOW_DIR)/load.tcl

# CONSTRAINT COVERAGE
# An unconstrained endpoint, an unclocked register or a loop stops the run
# here. Inputs without a delay are only reported, because the reset inputs
# are bounded by set_max_delay instead.
tee -file $::env(REPORTS_DIR)/check_setup.rpt -quiet {check_setup -verbose}
with_output_to_variable setup_log {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
}
if {[string trim $setup_log] ne ""} {
  puts $setup_log
  error "constraints: check_setup found gaps"
}

# GLOBAL PLACEMENT
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# LEGAL PLACES
# Cells are legalized here so that macros, taps and cells can be checked
# together, and the DEF for the early sign-off run is a legal one.
detailed_placement
check_placement -verbose

# NEW CELLS ON THE GRID
global_connect
source $::env(FLOW_DIR)/supply_check.tcl

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $::env(RESULT_DB)
write_def $::env(RESULTS_DIR)/global_place.def
write_verilog $::env(RESULTS_DIR)/global_place.v
