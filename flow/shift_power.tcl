set_thread_count $::env(NUM_CORES)
set started [clock milliseconds]
set mode $::env(MODE)
set corner $::env(CORNER)
set run "$mode $corner"

# INPUTS
set netlists $::env(NETLISTS)
set spef $::env(SPEF_FILE)
set partition_spef $::env(PARTITION_SPEF)
set activity_file $::env(ACTIVITY_FILE)
foreach file [concat $netlists $spef $partition_spef $::env(SDC_FILE) $activity_file $::env(ADDITIONAL_LEFS) $::env(ADDITIONAL_LIBS)] {
  if {![file isfile $file] || ![file readable $file]} {
    error "$run: input $file is missing"
  }
}
if {[file size $activity_file] == 0} {
  error "$run: activity file $activity_file is empty"
}

# LIBRARIES
source [file join [file dirname [info script]] read_kit.tcl]
set platform $::env(PLATFORM_DIR)
read_kit_lefs $platform $::env(ADDITIONAL_LEFS)
set process [dict get {typical TT slow SS} $corner]
read_kit_libs $platform $process $::env(ADDITIONAL_LIBS)

# NETLISTS
# The slices are linked from their own routed netlist, so that each of their
# cells gets its own activity from the simulation.
foreach netlist $netlists {
  read_verilog $netlist
}
link_design -hier $::env(DESIGN_NAME)

# PARASITICS
read_spef $spef
set partitions {}
foreach cell [get_cells -filter "is_hierarchical == true" *] {
  if {[regexp "^$::env(PARTITION_MASTER)(_.+)?\$" [get_property $cell ref_name]]} {
    lappend partitions [get_full_name $cell]
  }
}
if {[llength $partitions] != $::env(PARTITION_COUNT)} {
  error "$run: [llength $partitions] instances of $::env(PARTITION_MASTER), expected $::env(PARTITION_COUNT)"
}
foreach partition $partitions {
  read_spef -path $partition $partition_spef
}

# CONSTRAINTS
set ::clock_tree_built 1
source [file join [file dirname [info script]] read_constraints.tcl]
read_checked_sdc $::env(SDC_FILE) $run
set_propagated_clock [all_clocks]

# ACTIVITY
# Each line gives a net's transitions per shift cycle and its share of time
# high. The shift run counts them per scan clock period. The capture run
# counts the same transitions per core clock period, and leaves the clock
# network to the clocks of its constraints.
set handle [open $activity_file]
while {[gets $handle line] >= 0} {
  if {[regexp {^# (\S+) (\S+)$} $line -> key value]} {
    set header($key) $value
  } elseif {[llength $line] == 3} {
    lassign $line name toggles duty
    set activity($name) [list $toggles $duty]
  } else {
    error "$run: unread activity line: $line"
  }
}
close $handle
if {![info exists header(period_ps)] || [array size activity] == 0} {
  error "$run: $activity_file holds no activity"
}
set cycle_clock [dict get {shift scan_clk capture clk} $mode]

set matched 0
set clock_pins 0
foreach net [get_nets -hierarchical *] {
  set name [get_full_name $net]
  if {![info exists activity($name)]} {
    continue
  }
  incr matched
  set pins [get_pins -quiet -of_objects $net -filter "is_hierarchical == false"]
  if {$mode eq "capture" && [llength $pins] > 0 && [llength [get_property [lindex $pins 0] clocks]] > 0} {
    incr clock_pins [llength $pins]
    continue
  }
  lassign $activity($name) toggles duty
  if {[llength $pins] > 0} {
    set_power_activity -pins $pins -activity $toggles -duty $duty -clock $cycle_clock
  }
  if {![string match */* $name]} {
    set inputs [get_ports -quiet -of_objects $net -filter "direction == input"]
    if {[llength $inputs] > 0} {
      set_power_activity -input_ports $inputs -activity $toggles -duty $duty -clock $cycle_clock
    }
  }
}

with_output_to_variable annotation {
  report_activity_annotation
}
if {![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
  error "$run: no annotation count"
}
set annotated 0
regexp {user\s+(\d+)} $annotation -> annotated
set annotated_share [expr {double($annotated + $clock_pins) / ($annotated + $unannotated)}]

# POWER
set scene [sta::cmd_scene]
set design [sta::design_power $scene]
set groups {total sequential combinational clock macro pad}

# Each leaf cell is counted in its slice or in the top's own logic.
foreach partition [concat $partitions top] {
  set partition_power($partition) 0.0
}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == false" *] {
  set name [get_full_name $cell]
  set owner [lindex [split $name /] 0]
  if {![info exists partition_power($owner)]} {
    set owner top
  }
  set partition_power($owner) [expr {$partition_power($owner) + [lindex [sta::instance_power $cell $scene] 3]}]
}

# Scan flops' output transitions per cycle of the mode's clock
set period_s [expr {[get_property [get_clocks $cycle_clock] period] * [sta::time_ui_sta 1.0]}]
set flop_count 0
set flop_toggles 0.0
foreach flop [get_cells -hierarchical -filter "ref_name =~ SDFH* || ref_name =~ DFFASRHQN*" *] {
  set output [get_pins -of_objects $flop -filter "direction == output"]
  incr flop_count
  set flop_toggles [expr {$flop_toggles + [lindex [get_property $output activity] 0] * $period_s}]
}

report_power > $::env(REPORT_FILE)

# RESULT
# Written last, so that a run that stops early leaves none.
set handle [open $::env(RESULT_FILE) w]
puts $handle "mode $mode"
puts $handle "corner $corner"
puts $handle "activity_nets [array size activity]"
puts $handle "matched_nets $matched"
puts $handle "annotated_pins $annotated"
puts $handle "clock_pins $clock_pins"
puts $handle "unannotated_pins $unannotated"
puts $handle [format "annotated_share %.5f" $annotated_share]
foreach group $groups index {0 4 8 12 16 20} {
  lassign [lrange $design $index [expr {$index + 3}]] internal switching leakage total
  puts $handle [format "%s_mw %.4f %.4f %.4f %.4f" $group [expr {$internal * 1e3}] [expr {$switching * 1e3}] \
    [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
}
foreach partition [concat $partitions top] {
  puts $handle [format "partition_mw %s %.4f" $partition [expr {$partition_power($partition) * 1e3}]]
}
puts $handle "flops $flop_count"
puts $handle [format "flop_toggles_per_cycle %.4f" [expr {$flop_count > 0 ? $flop_toggles / $flop_count : 0.0}]]
puts $handle [format "cycle_ps %.1f" [expr {$period_s * 1e12}]]
puts $handle [format "seconds %.0f" [expr {([clock milliseconds] - $started) / 1000.0}]]
close $handle
