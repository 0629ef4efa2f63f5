source $::env(FLOW_DIR)/load.tcl

set reports $::env(REPORTS_DIR)
set design $::env(DESIGN_NAME)
estimate_parasitics -placement

# TIMING AT SS, IDEAL CLOCKS
tee -file $reports/setup.rpt -quiet {report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 1}
tee -file $reports/hold.rpt -quiet {report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1}
tee -file $reports/summary.rpt -quiet {report_wns -digits 1}
tee -file $reports/summary.rpt -quiet -append {report_tns -digits 1}
tee -file $reports/summary.rpt -quiet -append {report_worst_slack -min -digits 1}
tee -file $reports/summary.rpt -quiet -append {report_check_types -max_slew -max_capacitance -max_fanout}
tee -file $reports/limits.rpt -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $reports/summary.rpt -quiet -append {report_design_area}
puts [exec cat $reports/summary.rpt]

# THRESHOLD VOLTAGE SHARE
set counts [dict create L 0 R 0 SL 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt] && ![regexp {^TAPCELL} $master]} {
    dict incr counts $vt
    incr cells
  }
}
set vt_report [open $reports/vt_share.rpt w]
dict for {vt count} $counts {
  puts $vt_report [format "%-3s %7d %5.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}
close $vt_report

# STATIC DROP ESTIMATE
# The slice is fed at its M6 pins. Activity is the timer's default, not the
# workload's, and each SRAM counts as 3 mW.
if {[info exists ::env(SRAM_MASTER)]} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
      set_pdnsim_inst_power -inst [$inst getName] -power $::env(SRAM_POWER)
    }
  }
  tee -file $reports/power.rpt -quiet {report_power}
  file delete -force $reports/ir.rpt
  foreach net {VDD VSS} {
    tee -file $reports/ir.rpt -quiet -append [list analyze_power_grid -net $net -source_type STRAPS]
  }
}

# PLACED LAYOUT
# The views for the level above come from the routed layout (final.tcl and
# views.tcl).
write_def $::env(RESULTS_DIR)/placed.def
write_verilog $::env(RESULTS_DIR)/placed.v
