# Detailed route on the guides that the global route left in the database.
# The router's markers go to drc_report and the antenna check to
# antenna_report; returns the two counts.
proc route_and_count {drc_report antenna_report} {
  detailed_route \
    -output_drc $drc_report \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1
  set markers 0
  if {[file exists $drc_report]} {
    set handle [open $drc_report]
    set markers [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
  }
  set antennas [check_antennas -report_file $antenna_report]
  return [list $markers $antennas]
}
