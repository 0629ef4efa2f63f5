set_thread_count $::env(NUM_CORES)
set started [clock milliseconds]
set run "$::env(MODE) $::env(CORNER)"

# INPUTS
# Every input is looked for before anything is read, so that a missing file
# stops the run with its own name rather than with a timer message.
set netlists $::env(NETLISTS)
set spef $::env(SPEF_FILE)
set partition_spef {}
if {[info exists ::env(PARTITION_MASTER)]} {
  set partition_spef $::env(PARTITION_SPEF)
}
foreach file [concat $netlists $spef $partition_spef $::env(SDC_FILE) $::env(ADDITIONAL_LEFS) $::env(ADDITIONAL_LIBS)] {
  if {![file isfile $file] || ![file readable $file]} {
    error "$run: input $file is missing"
  }
}

# LIBRARIES
source [file join [file dirname [info script]] read_kit.tcl]
set platform $::env(PLATFORM_DIR)
read_kit_lefs $platform $::env(ADDITIONAL_LEFS)

# One corner a run, because with several corners in one session the port
# budgets take a single reference register for all of them.
set corner $::env(CORNER)
set process [dict get {slow SS fast FF} $corner]
read_kit_libs $platform $process $::env(ADDITIONAL_LIBS)

# NETLISTS
# The hierarchy is kept, because read_spef -path takes the nets that leave a
# partition by a port only from a hierarchical instance. Each instance then
# gets a module of its own name (dsa_slice_u_slice_1 and so on). Taps,
# fillers and decaps have no timing view, and any other cell without one
# fails the run.
foreach netlist $netlists {
  read_verilog $netlist
}
link_design -hier $::env(DESIGN_NAME)
set unlinked [dict create]
foreach cell [get_cells -hierarchical -filter "is_hierarchical == false && liberty_cell == NULL" *] {
  set master [get_property $cell ref_name]
  set physical 0
  foreach pattern $::env(PHYSICAL_CELLS) {
    if {[string match $pattern $master]} {
      set physical 1
    }
  }
  if {!$physical} {
    dict incr unlinked $master
  }
}
if {[dict size $unlinked] > 0} {
  error "$run: cells without a timing view: $unlinked"
}
set cell_count [llength [get_cells -hierarchical -filter "is_hierarchical == false && liberty_cell != NULL" *]]
set linked [clock milliseconds]

# PARASITICS
read_spef $spef
set partitions {}
if {[info exists ::env(PARTITION_MASTER)]} {
  set master $::env(PARTITION_MASTER)
  foreach cell [get_cells -filter "is_hierarchical == true" *] {
    if {[regexp "^${master}(_.+)?\$" [get_property $cell ref_name]] && ![string match */* [get_full_name $cell]]} {
      lappend partitions $cell
    }
  }
  if {[llength $partitions] != $::env(PARTITION_COUNT)} {
    error "$run: [llength $partitions] instances of $::env(PARTITION_MASTER), expected $::env(PARTITION_COUNT)"
  }
  foreach partition $partitions {
    read_spef -path [get_full_name $partition] $partition_spef
  }
}

# The timer warns of nets that the files leave open only when it first
# computes delays. That is done here, so that these warnings are not taken
# for the constraints' own.
with_output_to_variable parasitics_log {
  sta::find_delays
}
puts -nonewline $parasitics_log
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  error "$run: no parasitic annotation count"
}

# A driver whose net has no load is left out of the extraction, and is only
# counted.
set unannotated {}
set dangling 0
foreach {-> name} [regexp -all -inline -line {^\s+(\S+)$} $annotation] {
  set pin [sta::find_pin $name]
  if {$pin ne "NULL" && [llength [sta::net_load_pins [get_nets -of_objects $pin]]] == 0} {
    incr dangling
  } else {
    lappend unannotated $name
  }
}
if {[llength $unannotated] > $::env(MAX_UNANNOTATED)} {
  error "$run: [llength $unannotated] drivers without parasitics, more than $::env(MAX_UNANNOTATED), first [lrange $unannotated 0 4]"
}
set annotated [clock milliseconds]

# CONSTRAINTS
# The port budgets count from the registers' mean clock arrival once this
# flag is set, as behind the clock tree in the flow.
set ::clock_tree_built 1
source [file join [file dirname [info script]] read_constraints.tcl]
read_checked_sdc $::env(SDC_FILE) $run
set_propagated_clock [all_clocks]

# The specification's 5% OCV is set once more behind the constraints, so a
# mode whose file lacks the derates is timed with them all the same. Cell
# derates of single library cells, such as the SRAM's, stay as set.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set constrained [clock milliseconds]

# TIMING
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set setup_failing [sta::endpoint_violation_count max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
set hold_failing [sta::endpoint_violation_count min]
with_output_to_variable setup_check {
  check_setup -verbose -no_clock -unconstrained_endpoints -loops
}
set timed [clock milliseconds]

# REPORT
set report $::env(REPORT_FILE)
set handle [open $report w]
puts $handle "flat timing $run: $::env(DESIGN_NAME) at the $corner corner, $::env(SDC_FILE)"
puts $handle "netlists: $netlists"
puts $handle "parasitics: $spef"
foreach partition $partitions {
  puts $handle "parasitics: $partition_spef for [get_full_name $partition]"
}
puts $handle [format "cells %d, drivers without parasitics %d, and %d more without loads" \
  $cell_count [llength $unannotated] $dangling]
foreach name $unannotated {
  puts $handle "  $name"
}
puts $handle ""
puts $handle [format "%-6s %10s %12s %8s" check "WNS (ps)" "TNS (ps)" failing]
puts $handle [format "%-6s %10.1f %12.1f %8d" setup $setup_wns $setup_tns $setup_failing]
puts $handle [format "%-6s %10.1f %12.1f %8d" hold $hold_wns $hold_tns $hold_failing]
puts $handle ""
puts $handle [format "seconds: link %.1f, parasitics %.1f, constraints %.1f, timing %.1f" \
  [expr {($linked - $started) / 1000.0}] [expr {($annotated - $linked) / 1000.0}] \
  [expr {($constrained - $annotated) / 1000.0}] [expr {($timed - $constrained) / 1000.0}]]
puts $handle ""
puts $handle "Constraint checks"
if {[string trim $setup_check] eq ""} {
  set setup_check none
}
puts $handle [string trim $setup_check]
puts $handle ""
close $handle

proc report_paths {file heading args} {
  set handle [open $file a]
  puts $handle "$heading\n"
  close $handle
  report_checks {*}$args -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 >> $file
}
report_paths $report "Worst setup paths of each group" -path_delay max -group_path_count 5
report_paths $report "Worst hold paths of each group" -path_delay min -group_path_count 5
if {[llength $partitions] > 0} {
  set boundary [get_pins -of_objects $partitions]
  report_paths $report "Worst setup paths through the partition pins" -path_delay max -through $boundary \
    -group_path_count 3
  report_paths $report "Worst hold paths through the partition pins" -path_delay min -through $boundary \
    -group_path_count 3
}

# RESULT
# Written last, so that a run that stops early leaves none.
set handle [open $::env(RESULT_FILE) w]
puts $handle "mode $::env(MODE)"
puts $handle "corner $corner"
puts $handle [format "setup_wns_ps %.1f" $setup_wns]
puts $handle [format "setup_tns_ps %.1f" $setup_tns]
puts $handle "setup_failing $setup_failing"
puts $handle [format "hold_wns_ps %.1f" $hold_wns]
puts $handle [format "hold_tns_ps %.1f" $hold_tns]
puts $handle "hold_failing $hold_failing"
puts $handle "unannotated [llength $unannotated]"
puts $handle "cells $cell_count"
puts $handle [format "seconds %.0f" [expr {([clock milliseconds] - $started) / 1000.0}]]
close $handle
puts [exec cat $report]
