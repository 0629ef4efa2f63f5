# NEW CELLS IN THE REGIONS
# The placer keeps every cell out of a region that does not belong to its
# group, and the tree builder and the repairs put their new cells in no
# group. Left so, a leaf buffer of registers inside a region stands at the
# region's edge and drives a long wire in. A cell of no group joins a group
# when most of the cells on its nets belong to it, and moves to the middle
# of the cells that it drives, ahead of legalizing. A few passes let chains
# of new cells follow one another in.
proc join_regions {} {
  set block [ord::get_db_block]
  set member [dict create]
  foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
      dict set member [$inst getName] $group
    }
  }
  if {[dict size $member] == 0} {
    return
  }
  set joined 0
  set moved {}
  for {set pass 0} {$pass < 4} {incr pass} {
    set before $joined
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $member $name] || [[$inst getMaster] isBlock] || [$inst isFixed]} {
        continue
      }
      set votes [dict create]
      set neighbours 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 80} {
          continue
        }
        foreach other [$net getITerms] {
          set other_name [[$other getInst] getName]
          if {$other_name eq $name} {
            continue
          }
          incr neighbours
          if {[dict exists $member $other_name]} {
            dict incr votes [dict get $member $other_name]
          }
        }
      }
      dict for {group count} $votes {
        if {2 * $count > $neighbours} {
          $group addInst $inst
          dict set member $name $group
          lappend moved $inst
          incr joined
        }
      }
    }
    if {$joined == $before} {
      break
    }
  }

  foreach inst $moved {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          lassign [[$load getInst] getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] > 0} {
      $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    }
  }
  puts "regions: $joined new cells joined their neighbours' regions"
}

# EDITS ON THE GLOBAL ROUTE
# New cells are placed legally and their nets routed again in one
# incremental pass.
proc begin_route_edit {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_ROUTING_LAYERS)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
  estimate_parasitics -global_routing
  global_route -start_incremental
}

proc end_route_edit {congestion_report} {
  join_regions
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion_report
}

# Minimum input delay lowered by a margin, for the hold repair that follows
# in the same session
proc widen_input_hold {clock ports margin} {
  set_input_delay {*}[at_mean_arrival $clock] -min [expr {-$margin}] $ports
}

# Maximum delay of the fabric request outputs raised by the level's margin for
# the setup repair that follows in the same session (on), and set back to the
# budget of ports.sdc (off). Only a level whose configuration names the budget
# is touched.
proc tighten_fabric_outputs {state} {
  if {![info exists ::env(FABRIC_OUTPUT_DELAY)]} {
    return
  }
  set margin [expr {$state eq "on" ? $::env(FABRIC_OUTPUT_MARGIN) : 0}]
  set_output_delay {*}[at_mean_arrival clk] -max [expr {$::env(FABRIC_OUTPUT_DELAY) + $margin}] \
    [get_ports {fab_req_valid* fab_req_data*}]
}
