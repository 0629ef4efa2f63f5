source $::env(FLOW_DIR)/load.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set design $::env(DESIGN_NAME)
set block [ord::get_db_block]

# HAND-OFF LAYOUT
# Written ahead of extraction, which drops the router's patches.
write_def $results/final.def
write_verilog $results/final.v
write_abstract_lef -bloat_occupied_layers $results/$design.lef

# PARASITICS
# The kit has one set of extraction rules, so every corner reads the same
# file, each under its own name so that the timer keeps them apart.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/final.spef
foreach corner $corners {
  read_spef -corner $corner $results/final.spef
}

# TIMING AT EACH CORNER
set summary [open $reports/final.rpt w]
file delete -force $reports/final_clock.rpt
foreach corner $corners {
  report_checks -path_delay max -corner $corner -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/final_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/final_hold_$corner.rpt
  puts $summary [format "%s setup_wns_ps %.1f" $corner [sta::worst_slack -scene $corner -max]]
  puts $summary [format "%s setup_tns_ps %.1f" $corner [sta::total_negative_slack -scene $corner -max]]
  puts $summary [format "%s hold_wns_ps %.1f" $corner [sta::worst_slack -scene $corner -min]]
  puts $summary [format "%s hold_tns_ps %.1f" $corner [sta::total_negative_slack -scene $corner -min]]
  report_clock_skew -setup -corner $corner -include_internal_latency -digits 1 >> $reports/final_clock.rpt
  report_clock_skew -hold -corner $corner -include_internal_latency -digits 1 >> $reports/final_clock.rpt
}
report_clock_latency -include_internal_latency -digits 1 >> $reports/final_clock.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.rpt

# CLOCK SLEW AT THE SINKS
# Taken at the slow corner, which bounds the typical one that the clock
# limit names.
set clock_slew 0.0
foreach pin [concat [all_registers -clock_pins] [get_pins -quiet -hierarchical */clk]] {
  set clock_slew [expr {max($clock_slew, [get_property $pin slew_max])}]
}
puts $summary [format "clock_pin_slew_ps %.1f" $clock_slew]

# AREA AND CELL SHARES
# Fillers, decaps and taps are left out. Hold buffers are found by the names
# that the repair gives them.
set counts [dict create L 0 R 0 SL 0]
set cells 0
set cell_area 0.0
set hold_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    dict incr counts $vt
    incr cells
  }
}
puts $summary [format "cells %d" $cells]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "hold_buffer_area_pct %.2f" [expr {100.0 * $hold_area / $cell_area}]]
dict for {vt count} $counts {
  puts $summary [format "vt_%s_pct %.1f" $vt [expr {100.0 * $count / $cells}]]
}

# ROUTING
set antennas [check_antennas -report_file $reports/final_antenna.rpt]
puts $summary "antenna_nets $antennas"
close $summary
report_wire_length -summary -detailed_route > $reports/final_wire_length.rpt

# STATIC DROP ESTIMATE
# Activity is the timer's default. The slice is fed at its M6 pins, with 3 mW
# for each SRAM, as at placement.
file delete -force $reports/final_ir.rpt
if {[info exists ::env(SRAM_MASTER)]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
      set_pdnsim_inst_power -inst [$inst getName] -power $::env(SRAM_POWER)
    }
  }
  report_power -corner slow > $reports/final_power.rpt
  foreach net {VDD VSS} {
    tee -file $reports/final_ir.rpt -quiet -append [list analyze_power_grid -net $net -corner slow -source_type STRAPS]
  }
}

# The top is fed at its bumps, and each slice draws what its own final
# report gives. The platform gives M8 and M9 no resistance, without which
# the analysis stops, so they take the extraction rules' values. M7's
# capacitance stands in, since no signal is routed there.
if {[info exists ::env(SLICE_MASTER)]} {
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01
  set handle [open $::env(SLICE_VIEWS)/reports/final_power.rpt]
  regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} [read $handle] -> slice_power
  close $handle
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SLICE_MASTER)} {
      set_pdnsim_inst_power -inst [$inst getName] -power $slice_power
    }
  }
  report_power -corner slow > $reports/final_power.rpt
  set bumps [open $results/bumps.csv]
  gets $bumps
  set sources [dict create VDD {} VSS {}]
  while {[gets $bumps line] >= 0} {
    lassign [split $line ,] net layer x y
    dict lappend sources $net "$x,$y,$::env(BUMP_SIZE)"
  }
  close $bumps
  foreach {net volts} [list VDD $::env(SUPPLY_VOLTAGE) VSS 0] {
    set file $results/bumps_$net.vsrc
    set handle [open $file w]
    foreach source [dict get $sources $net] {
      puts $handle "$source,$volts"
    }
    close $handle
    tee -file $reports/final_ir.rpt -quiet -append [list analyze_power_grid -net $net -corner slow -vsrc $file]
  }
}

puts [exec cat $reports/final.rpt]
