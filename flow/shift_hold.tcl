# HOLD IN SHIFT
# The functional constraints hold scan_en low, so hold repair never sees its
# tree to the scan enables, and in shift mode that missed. For one more hold
# repair scan_en is set free with the shift constraints' least input delay,
# zero at the registers' mean clock arrival. The functional clock is kept,
# because at the shift clock of 10 ns the repair also padded functional paths
# and spent their setup slack.
proc repair_shift_hold {} {
  if {!$::env(SHIFT_HOLD_REPAIR)} {
    return
  }
  set scan_enable [get_ports $::env(SCAN_ENABLE_PORT)]
  unset_case_analysis $scan_enable
  set_input_delay {*}[at_mean_arrival [get_clocks $::env(CLOCK_PORT)]] 0 $scan_enable
  puts "shift hold before repair: [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"

  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  set_dont_use $::env(DONT_USE_CELLS)
  puts "shift hold after repair: [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"

  set_case_analysis 0 $scan_enable
}

# SCAN ENABLE TREE
# Case analysis holds scan_en low in the functional constraints, and a constant
# net carries no slew, so repair never buffered its tree and sign-off found
# the far scan enables at 333 ps against 320. Each design repair runs once
# more on that net with scan_en set free at the registers' mean clock arrival.
proc repair_scan_enable {} {
  set scan_enable [get_ports $::env(SCAN_ENABLE_PORT)]
  unset_case_analysis $scan_enable
  set_input_delay {*}[at_mean_arrival [get_clocks $::env(CLOCK_PORT)]] 0 $scan_enable
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  set_case_analysis 0 $scan_enable
}
