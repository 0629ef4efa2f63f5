source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/region_join.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on the upper layers (M5 has 19 ohm/um), so they are estimated on M5.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# SRAM CLOCK PINS OFF THE TREE
# The tree builder would give the SRAMs a tree of their own, clocked well ahead
# of the registers, and hold repair would pay for the gap. Their clock pins
# leave the net while the tree is built and join a register leaf afterwards.
set sram_pins {}
if {[info exists ::env(SRAM_MASTER)]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
      set pin [$inst findITerm $::env(SRAM_CLOCK_PIN)]
      lappend sram_pins $pin
      $pin disconnect
    }
  }
}

# CLOCK CONTROLLER REGISTERS OFF THE TREE
# A clock controller's own registers drive the enable of its clock gate, which
# sits at the root. Balanced with the leaves, they were clocked 560 ps after
# the gate, and the enable missed setup at SS in capture mode. They talk only
# to each other and to that gate, so they leave the net while the tree is
# built and hang on the clock port behind a buffer of their own afterwards.
set controller_pins {}
if {[info exists ::env(CLOCK_CONTROLLERS)]} {
  foreach inst [$block getInsts] {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || ![regexp $::env(CLOCK_CONTROLLERS) [$inst getName]]
        || [regexp {^ICG} [[$inst getMaster] getName]]} {
      continue
    }
    set net [$pin getNet]
    if {[llength [$net getBTerms]] != 1} {
      error "clock tree: [$inst getName] is not clocked from a clock port"
    }
    dict lappend controller_pins [$net getName] $pin
    $pin disconnect
  }
}

# TREE
set tree_options $::env(CTS_ARGS)
if {[info exists ::env(CTS_BUF_DISTANCE)]} {
  lappend tree_options -distance_between_buffers $::env(CTS_BUF_DISTANCE)
}
clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUF) \
  -buf_list $::env(CTS_BUF_LIST) \
  {*}$tree_options

# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM joins the leaf whose buffer lies nearest its clock pin, through a
# buffer of its own in front of the pin, which drives the pin's large load
# over a short wire. The SRAM is then clocked one buffer after the leaf's
# registers. A leaf qualifies only when buffers alone lie between it and the
# clock port, so the SRAM never sits behind a register bank's clock gate.
proc ungated {net port} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

if {[llength $sram_pins] > 0} {
  set leaves {}
  foreach inst [$block getInsts] {
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set registers 0
    foreach iterm [$net getITerms] {
      if {[regexp {^SDFH} [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers > 0 && [ungated $net $::env(CLOCK_PORT)]} {
      lappend leaves $inst
    }
  }

  set index 0
  foreach pin $sram_pins {
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best NULL
    foreach leaf $leaves {
      lassign [$leaf getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq "NULL"} {
      error "clock tree: no register leaf for [[$pin getInst] getName]"
    }
    set leaf_net [[$best findITerm Y] getNet]
    $pin connect $leaf_net
    insert_buffer -buffer_cell $::env(SRAM_CLOCK_BUF) \
      -load_pins [get_pins [[$pin getInst] getName]/$::env(SRAM_CLOCK_PIN)] \
      -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
      -buffer_name sram_clock_buffer_$index -net_name sram_clock_$index
    [$pin getNet] setSigType CLOCK
    puts [format "clock tree: %s/%s on %s through sram_clock_buffer_%d, %.1f um from the leaf buffer" \
      [[$pin getInst] getName] $::env(SRAM_CLOCK_PIN) [$leaf_net getName] $index [expr {double($best_distance) / $dbu}]]
    incr index
  }
}

set index 0
dict for {net_name pins} $controller_pins {
  set net [$block findNet $net_name]
  set names {}
  foreach pin $pins {
    $pin connect $net
    lappend names [[$pin getInst] getName]/CLK
  }
  insert_buffer -buffer_cell $::env(CTS_ROOT_BUF) -load_pins [get_pins $names] \
    -buffer_name controller_clock_buffer_$index -net_name controller_clock_$index
  [[lindex $pins 0] getNet] setSigType CLOCK
  puts "clock tree: [llength $pins] clock controller registers on $net_name through controller_clock_buffer_$index"
  incr index
}

# LEGAL PLACES
set_propagated_clock [all_clocks]
estimate_parasitics -placement
join_regions
detailed_placement
check_placement -verbose

global_connect
source $::env(FLOW_DIR)/supply_check.tcl

# TREE REPORT
set reports $::env(REPORTS_DIR)
estimate_parasitics -placement
tee -file $reports/clock_tree.rpt -quiet {report_clock_latency -include_internal_latency -digits 1}
foreach corner $corners {
  tee -file $reports/clock_tree.rpt -quiet -append [list report_clock_skew -setup -corner $corner -include_internal_latency -digits 1]
  tee -file $reports/clock_tree.rpt -quiet -append [list report_clock_skew -hold -corner $corner -include_internal_latency -digits 1]
}
tee -file $reports/clock_tree.rpt -quiet -append {report_worst_slack -max -digits 1}
tee -file $reports/clock_tree.rpt -quiet -append {report_tns -digits 1}
tee -file $reports/clock_tree.rpt -quiet -append {report_worst_slack -min -digits 1}

write_db $::env(RESULT_DB)
