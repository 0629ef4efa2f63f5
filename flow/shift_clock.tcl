source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/region_join.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)

# INCREMENTAL ROUTE
# The stage runs on the global route, whose wires time the trees far closer
# to the routed design than the placement's estimate, which put the core's
# tree 40% late.
begin_route_edit
set scan_clock [get_clocks $::env(SCAN_CLOCK_PORT)]
set scene [lindex $corners 0]

# DOMAINS
# In shift every domain's controller passes the scan clock to its own tree,
# and the trees were balanced for their functional clocks alone. Each rising
# flop is followed back along its clock path to the controller that drives it.
proc clock_input {inst} {
  set pin [$inst findITerm CLK]
  if {$pin ne "NULL"} {
    return $pin
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc controller_of {net} {
  global net_domain
  set path {}
  set found ""
  for {set depth 0} {$depth < 48 && $net ne "NULL"} {incr depth} {
    set name [$net getName]
    if {[info exists net_domain($name)]} {
      set found $net_domain($name)
      break
    }
    lappend path $name
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    if {[regexp $::env(CLOCK_CONTROLLERS) [$driver getName] found]} {
      break
    }
    set input [clock_input $driver]
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  }
  foreach name $path {
    set net_domain($name) $found
  }
  return $found
}

set sinks [dict create]
foreach pin [all_registers -rise_clock $scan_clock -edge_triggered -clock_pins] {
  set name [string map {\\ {}} [get_full_name $pin]]
  set inst [$block findInst [string range $name 0 [string last / $name]-1]]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  set domain [controller_of [[$inst findITerm CLK] getNet]]
  if {$domain eq ""} {
    error "shift clock: no clock controller drives $name"
  }
  dict lappend sinks $domain $pin
}

# MEAN ARRIVAL
# The mean of the scan clock's rise, halfway between early and late, at an
# even sample of a domain's flops.
proc mean_arrival {pins} {
  global scene
  set step [expr {max(1, [llength $pins] / 300)}]
  set total 0.0
  set count 0
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    with_output_to_variable report [list report_arrival -scene $scene -digits 4 [lindex $pins $index]]
    if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
      set total [expr {$total + ($early + $late) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    error "shift clock: no arrival read at [lindex $pins 0]"
  }
  return [expr {$total / $count}]
}

proc domain_report {label} {
  global sinks
  dict for {domain pins} $sinks {
    puts [format "shift clock %s: %-12s %5d flops, mean arrival %.1f ps" $label $domain [llength $pins] [mean_arrival $pins]]
  }
}

domain_report before
set worst_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "shift hold before balancing: %.1f ps" $worst_before]

# BALANCE
# The core domain holds the slices and most flops, and the port budgets
# count from its arrival. The other domains' scan gates get buffers on the
# scan clock's branch to them, which only shift passes, as long as their mean
# stays ahead of the core's. A domain left up to one buffer early keeps the
# hold margin of the scan inputs that enter its chains, which the global
# route's wires estimate less closely than the buffers.
set reference [mean_arrival [dict get $sinks $::env(SHIFT_REFERENCE_DOMAIN)]]
set buffer $::env(SHIFT_DELAY_BUF)
set added 0
dict for {domain pins} $sinks {
  if {$domain eq $::env(SHIFT_REFERENCE_DOMAIN)} {
    continue
  }
  set gate [$block findInst ${domain}$::env(SHIFT_GATE)]
  if {$gate eq "NULL"} {
    error "shift clock: ${domain}$::env(SHIFT_GATE) is missing"
  }
  set gate_pin [get_pins ${domain}$::env(SHIFT_GATE)/CLK]
  lassign [$gate getLocation] x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set gap [expr {$reference - [mean_arrival $pins]}]
  set stage 0.0
  set count 0
  while {$count < 64} {
    if {$count > 0 && $gap < $stage} {
      break
    }
    if {$count == 0 && $gap <= 0} {
      break
    }
    set name [format "shift_delay_%s%d" [string map {. _} $domain] $count]
    insert_buffer -buffer_cell $buffer -load_pins $gate_pin -location $location \
      -buffer_name $name -net_name ${name}_net
    [[$gate findITerm CLK] getNet] setSigType CLOCK
    estimate_parasitics -global_routing
    set now [expr {$reference - [mean_arrival $pins]}]
    set stage [expr {$gap - $now}]
    set gap $now
    incr count
    incr added
  }
  puts [format "shift clock: %s gets %d buffers, %.1f ps left against the core" $domain $count $gap]
}

# LEGAL PLACES
end_route_edit $reports/route_congestion.rpt
check_placement -verbose
global_connect
source $::env(FLOW_DIR)/supply_check.tcl

estimate_parasitics -global_routing
domain_report after
tee -file $reports/shift_clock.rpt -quiet {report_clock_latency -include_internal_latency -digits 1}
tee -file $reports/shift_clock.rpt -quiet -append {report_worst_slack -min -digits 1}
puts [format "shift clock: %d delay buffers; shift hold %.1f ps before, %.1f ps after" $added $worst_before \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
write_db $::env(RESULT_DB)
