source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/shift_hold.tcl

# PLACEMENT AGAIN
# The stitch moved no cell but added nets and lockup latches, so placement
# resumes from where the cells stand.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_placement -incremental -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# PORT BUFFERS
# Every signal port gets a buffer of its own beside its pin. The buffering
# command leaves out the inputs that the constraints hold constant (scan_en,
# and at the top scan_clk), so each input that still meets logic directly is
# buffered on its own. The functional clock ports stay the roots of their
# trees.
set clock_ports $::env(CLOCK_PORT)
if {[info exists ::env(CLOCK_PORTS)]} {
  set clock_ports $::env(CLOCK_PORTS)
}
if {$::env(BUFFER_PORTS)} {
  buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)
  set block [ord::get_db_block]
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$port getIoType] ne "INPUT" || [$port getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$port getName] in $clock_ports} {
      continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 0} {
      continue
    }
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      continue
    }
    insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER) \
      -buffer_name [$port getName]_port_buffer -net_name [$port getName]_buffered
  }
}

# REPAIR AND LEGALIZE
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_scan_enable
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
source $::env(FLOW_DIR)/supply_check.tcl
write_db $::env(RESULT_DB)
