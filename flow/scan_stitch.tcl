source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set scan_clock $::env(SCAN_CLOCK_PORT)

# CLOCK DOMAIN OF A FLOP
# Walks back from the clock pin through buffers, gates and the clock
# controller's OR to the clock ports; the functional port names the domain,
# and an odd count of inverters on the way marks a falling-edge flop.
proc clock_domain {iterm} {
  global scan_clock
  set ports {}
  set seen {}
  set pending [list [$iterm getNet] 0]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net inversions]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ne $scan_clock} {
        lappend ports [expr {$inversions % 2 ? "[$bterm getName]_fall" : [$bterm getName]}]
      }
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      set step [regexp {^INV} [[$inst getMaster] getName]]
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin ne "NULL"} {
        lappend pending [$clock_pin getNet] [expr {$inversions + $step}]
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend pending [$input getNet] [expr {$inversions + $step}]
        }
      }
    }
  }
  set ports [lsort -unique $ports]
  if {[llength $ports] != 1} {
    error "scan stitch: [[$iterm getInst] getName] is clocked from {$ports}"
  }
  return [lindex $ports 0]
}

# SCAN ELEMENTS
set flop_file $::env(RESULTS_DIR)/scan_flops.txt
set flops [open $flop_file w]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^SDFH} $master_name] && [$block findInst [$inst getName]_scan_mux] eq "NULL"} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  lassign [$inst getLocation] x y
  puts $flops [format "%s %.3f %.3f %s %s" [$inst getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [clock_domain $clock_pin] [[$clock_pin getNet] getName]]
}
close $flops

# ORDER BY PLACE
# At the top, each chain ends in a slice chain; slices are found by master
# and ordered by the index in their names.
set slice_options {}
if {[info exists ::env(SLICE_MASTER)]} {
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SLICE_MASTER)} {
      regexp {([0-9]+)} [$inst getName] -> index
      lappend slices [list $index [$inst getName]]
    }
  }
  set slice_options [list --slices {*}[lmap entry [lsort -integer -index 0 $slices] {lindex $entry 1}] \
    --slice-chains $::env(SLICE_CHAINS) --slice-map $::env(SLICE_CHAIN_MAP)]
  set clock_pins [lmap entry $slices {[$block findInst [lindex $entry 1]] findITerm $::env(SLICE_CLOCK_PIN)}]
  set clock_nets [lsort -unique [lmap pin $clock_pins {[$pin getNet] getName}]]
  if {[llength $clock_nets] != 1} {
    error "scan stitch: the slices' clock pins are on nets {$clock_nets}"
  }
  lappend slice_options --slice-clock [clock_domain [lindex $clock_pins 0]] [lindex $clock_nets 0]
}
set order_file $::env(RESULTS_DIR)/scan_order.txt
exec python3 $::env(FLOW_DIR)/scan_order.py --flops $flop_file --chains $::env(SCAN_CHAINS) \
  {*}$slice_options --order $order_file --map $::env(RESULTS_DIR)/chain_map.csv >@ stdout

# STITCH
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [regsub -all {[][]} "[$inst getName]_scan_$pin" _]]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Synthesis ties the chain outputs low; the tie cell goes once its port is
# taken over by the chain.
proc drive_port {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
}

set lockup_master [$db findMaster $::env(LOCKUP_CELL)]
set map [open $order_file]
set previous {}
set current_chain -1
set last_inst NULL
while {[gets $map line] >= 0} {
  lassign [split $line] chain order name kind clock_net
  if {$chain != $current_chain} {
    if {$current_chain >= 0} {
      drive_port "$::env(SCAN_OUT_PORT)\[$current_chain\]" $previous
    }
    set current_chain $chain
    set previous [port_net "$::env(SCAN_IN_PORT)\[$chain\]"]
  }
  if {$kind eq "slice"} {
    lassign [split $name :] slice_name slice_chain
    set slice [$block findInst $slice_name]
    set scan_input [$slice findITerm "$::env(SCAN_IN_PORT)\[$slice_chain\]"]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net $slice "$::env(SCAN_OUT_PORT)\[$slice_chain\]"]
    continue
  }
  if {$kind eq "lockup"} {
    set latch [odb::dbInst_create $block $lockup_master $name]
    [$latch findITerm D] connect $previous
    [$latch findITerm CLK] connect [$block findNet $clock_net]
    $latch setLocation {*}[$last_inst getLocation]
    $latch setPlacementStatus PLACED
    set previous [output_net $latch Q]
    set last_inst $latch
    continue
  }
  set inst [$block findInst $name]
  set mux [$block findInst ${name}_scan_mux]
  if {$mux ne "NULL"} {
    set scan_input [$mux findITerm A2]
  } else {
    set scan_input [$inst findITerm SI]
  }
  $scan_input disconnect
  $scan_input connect $previous
  set previous [output_net $inst QN]
  set last_inst $inst
}
drive_port "$::env(SCAN_OUT_PORT)\[$current_chain\]" $previous
close $map

global_connect
source $::env(FLOW_DIR)/supply_check.tcl
write_db $::env(RESULT_DB)
