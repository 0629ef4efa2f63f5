source $::env(FLOW_DIR)/load.tcl

# SLACK AT EACH CORNER
# No parasitics are read, so these figures serve only to compare the written
# constraints with the committed ones on the same design.
set figures [list "clocks [llength [all_clocks]]"]
foreach corner $corners {
  foreach {check path} {setup max hold min} {
    lappend figures [format "%s %s %.3f %.3f" $corner $check \
      [sta::worst_slack -scene $corner -$path] [sta::total_negative_slack -scene $corner -$path]]
  }
}

# WRITE
# The routed database with the mode's committed constraints, read behind the
# clock tree, gives every port budget its resolved reference pin.
if {$::env(HANDOFF_STEP) eq "write"} {
  write_sdc $::env(HANDOFF_SDC)
  set handle [open $::env(SLACK_FILE) w]
  puts $handle [join $figures "\n"]
  close $handle
  puts [join $figures "\n"]
} else {
  # READ BACK
  # The hand-off netlist with the written file must time exactly as the
  # routed database did with the committed one.
  set handle [open $::env(SLACK_FILE)]
  set expected [split [string trim [read $handle]] "\n"]
  close $handle
  puts [join $figures "\n"]
  if {$figures ne $expected} {
    error "handoff: $::env(SDC_FILE) times differently from the committed constraints: expected {$expected}, read {$figures}"
  }
  puts "handoff: $::env(SDC_FILE) reads back with the same slack"
}
