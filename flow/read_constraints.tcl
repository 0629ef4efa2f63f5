# CHECKED CONSTRAINTS
# A constraint that matches nothing is only a warning to the timer, so any
# warning while the file loads stops the run. Remarks that the timer makes
# about the libraries while it links (SDC_REMARKS, by message code) pass.
proc read_checked_sdc {file label} {
  if {[catch {with_output_to_variable sdc_log {read_sdc $file}} message]} {
    error "$label: $file does not load: $message"
  }
  puts -nonewline $sdc_log
  set warnings [lsearch -all -inline -regexp [split $sdc_log "\n"] {(?i)warning}]
  if {[info exists ::env(SDC_REMARKS)]} {
    foreach remark $::env(SDC_REMARKS) {
      set warnings [lsearch -all -inline -not $warnings "*$remark*"]
    }
  }
  if {[llength $warnings] > 0} {
    error "$label: $file: [lindex $warnings 0]"
  }
}
