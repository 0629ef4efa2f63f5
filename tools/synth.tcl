lassign $argv top out_dir sdc
set sources [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7

set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]

# LIBRARIES
# The first file sets the units, so standard cells go first and macros last.
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_128x64.lib

set slice_lib [expr {[info exists ::env(SYNTH_SLICE_LIB)] ? $::env(SYNTH_SLICE_LIB) : ""}]
if {$top eq "bateleur_dsa" && $slice_lib ne ""} {
  read_liberty $slice_lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_128x64.lef
flow_source $platform/setRC.tcl

# CELL CHOICE
# Flops with a Q output have no scan twin, and scan flops come only from the
# scan step. The weak xp cells are barred as in the layout flow.
set_dont_use {DFFHQx4_* DFFLQx4_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_gates -where_needed

# SOURCES
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  foreach setting $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $setting
  }
}
if {$top eq "bateleur_dsa"} {
  read_rtl -top $top -blackbox dsa_slice {*}$parameters {*}$sources
} else {
  read_rtl -top $top {*}$parameters {*}$sources
}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc

# SYNTHESIS
file mkdir $out_dir
file delete $out_dir/synth.v
synthesize -effort medium -stages $out_dir/stages

# THRESHOLD MIX
array set count {LVT 0 RVT 0 SLVT 0 other 0}
set buffers 0
set area 0.0
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  switch -glob -- $name {
    *_ASAP7_75t_SL { incr count(SLVT) }
    *_ASAP7_75t_L  { incr count(LVT) }
    *_ASAP7_75t_R  { incr count(RVT) }
    default        { incr count(other); continue }
  }
  set area [expr {$area + [get_property $cell area]}]
  if {[string match {BUF*} $name] || [string match {TIE*} $name]} {
    incr buffers
  }
}
set cells [expr {$count(LVT) + $count(RVT) + $count(SLVT)}]
set slvt_share [expr {100.0 * $count(SLVT) / max($cells, 1)}]

set summary [open $out_dir/summary.txt w]
puts $summary "top $top"
puts $summary "cells $cells"
puts $summary "logic_cells [expr {$cells - $buffers}]"
puts $summary "macros $count(other)"
foreach vt {LVT RVT SLVT} {
  puts $summary [format "%s %d %.1f%%" $vt $count($vt) [expr {100.0 * $count($vt) / max($cells, 1)}]]
}
puts $summary [format "cell_area %.1f" $area]
puts $summary [format "worst_slack %.1f" [worst_slack]]
close $summary

# The netlist is written only if SLVT stays within its share.
if {$slvt_share > 28.0} {
  error [format "SLVT is %.1f%% of the cells, over 28%%" $slvt_share]
}

# NETLIST AND REPORTS
write_netlist $out_dir/synth.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 10 > $out_dir/paths.txt

# ten worst endpoints, one line each
set paths [open $out_dir/paths.txt]
set worst [open $out_dir/worst.txt w]
set endpoint ""
foreach line [split [read $paths] "\n"] {
  if {[regexp {^Endpoint (\S+), slack (\S+)} $line -> endpoint slack]} continue
  if {$endpoint ne "" && [regexp {^Startpoint ([^,[:space:]]+)} $line -> start]} {
    puts $worst "$slack $start -> $endpoint"
    set endpoint ""
  }
}
close $paths
close $worst
report_check_types > $out_dir/electrical.txt
