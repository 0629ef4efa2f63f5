source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/region_join.tcl
source $::env(FLOW_DIR)/route_count.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set report $reports/eco.rpt
set block [ord::get_db_block]

# The last near misses after detailed routing are sized on the routed
# wires. Only cell sizes and threshold voltages change, no buffer comes or
# goes, so the nets keep their pins and only those of changed or moved cells
# are routed again.

# ROUTED PARASITICS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_ROUTING_LAYERS)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
global_route -start_incremental
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/eco_routed.spef
foreach corner $corners {
  read_spef -corner $corner $results/eco_routed.spef
}
tee -file $report -quiet {report_worst_slack -max -digits 1}
tee -file $report -quiet -append {report_worst_slack -min -digits 1}

# CELLS BEFORE
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# SIZING
remove_fillers
tighten_fabric_outputs on
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning \
  -skip_buffering -skip_buffer_removal
tighten_fabric_outputs off
detailed_placement
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
filler_placement [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
check_placement -verbose

# NETS TO ROUTE AGAIN
set changed 0
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    continue
  }
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed cells changed, [dict size $nets] nets routed again"

# ROUTE AGAIN
lassign [route_and_count $reports/eco_drc.rpt $reports/eco_antenna.rpt] markers antennas
set handle [open $report a]
puts $handle "eco_cells_changed $changed"
puts $handle "router_markers $markers"
puts $handle "antenna_nets $antennas"
close $handle

# TIMING ON THE NEW WIRES
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/eco_routed.spef
foreach corner $corners {
  read_spef -corner $corner $results/eco_routed.spef
}
tee -file $report -quiet -append {report_worst_slack -max -digits 1}
tee -file $report -quiet -append {report_worst_slack -min -digits 1}

global_connect
source $::env(FLOW_DIR)/supply_check.tcl
write_db $::env(RESULT_DB)
