source $::env(FLOW_DIR)/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

proc snap {value} {
  # Slice origins stay on a 0.432 um step, so the slice's M5 pins land on the
  # top's M5 tracks whether the slice is placed N or FS.
  return [expr {0.432 * floor($value / 0.432 + 1e-6)}]
}

# SLICES
# Found by master and ordered by the index in their instance names: slices
# 0 to 3 go west to east in the upper row, placed N so their pins face the
# arm below; slices 4 to 7 go in the lower row, placed FS.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SLICE_MASTER)} {
    regexp {([0-9]+)} [$inst getName] -> index
    lappend slices [list $index [$inst getName]]
  }
}
set slices [lsort -integer -index 0 $slices]
if {[llength $slices] != 8} {
  error "macro placement: expected 8 slices, found [llength $slices]"
}
set master [$db findMaster $::env(SLICE_MASTER)]
set slice_width [expr {double([$master getWidth]) / $dbu}]
set slice_height [expr {double([$master getHeight]) / $dbu}]
set channel $::env(CHANNEL_WIDTH)
set columns [list \
  $core_left \
  [snap [expr {$core_left + $slice_width + $channel}]] \
  [snap [expr {$core_right - 2.0 * $slice_width - $channel}]] \
  [snap [expr {$core_right - $slice_width}]]]
set upper_y [snap [expr {$core_top - $slice_height}]]
set lower_y [snap $core_bottom]

foreach entry $slices position {0 1 2 3 4 5 6 7} {
  set x [lindex $columns [expr {$position % 4}]]
  if {$position < 4} {
    place_macro -macro_name [lindex $entry 1] -location [list $x $upper_y] -orientation R0 -exact
  } else {
    place_macro -macro_name [lindex $entry 1] -location [list $x $lower_y] -orientation MX -exact
  }
}

# TRUNK AND ARM
set trunk_left [expr {[lindex $columns 1] + $slice_width}]
set trunk_right [lindex $columns 2]
set arm_top $upper_y

# NORTH REGION
# Quad ingress, distributor and crossbar need no fence, because their pins
# at the foot of the trunk pull them south. Descriptors, ring, TAP and BIST
# control get a fence north of the arm. Its registers are found by name, and
# a logic cell joins them when most of its neighbours already belong.
# The placer keeps all other cells out of a fence, so it is left no larger
# than the trunk above the arm.
set north [odb::dbRegion_create $block north]
odb::dbBox_create $north [expr {round($trunk_left * $dbu)}] [expr {round($arm_top * $dbu)}] \
  [expr {round($trunk_right * $dbu)}] [expr {round($core_top * $dbu)}]
set north_group [odb::dbGroup_create $north north]
set members [dict create]
foreach inst [$block getInsts] {
  if {[regexp $::env(NORTH_UNITS) [$inst getName]]} {
    dict set members [$inst getName] 1
  }
}
for {set pass 0} {$pass < $::env(REGION_GROW_PASSES)} {incr pass} {
  foreach inst [$block getInsts] {
    if {[dict exists $members [$inst getName]] || [[$inst getMaster] isBlock]} {
      continue
    }
    set neighbours 0
    set outside 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} {
        continue
      }
      foreach other [$net getITerms] {
        set name [[$other getInst] getName]
        if {$name eq [$inst getName]} {
          continue
        }
        incr neighbours
        if {![dict exists $members $name]} {
          incr outside
        }
      }
      if {[llength [$net getBTerms]] > 0} {
        incr outside
      }
    }
    if {2 * $outside < $neighbours} {
      dict set members [$inst getName] 1
    }
  }
}
dict for {name unused} $members {
  $north_group addInst [$block findInst $name]
}
puts "north region: [dict size $members] cells"

# TAPS
# Channels between slices are narrower than the least row piece kept, so
# they get no rows and hold no cells.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y \
  -row_min_width $::env(TAP_ROW_MIN_WIDTH)

# PINS
# Every port sits at the foot of the trunk, in the order of pin_plan.py.
set port_file $::env(RESULTS_DIR)/ports.txt
set ports [open $port_file w]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    puts $ports [$bterm getName]
  }
}
close $ports
set corner_margin $::env(PIN_CORNER_MARGIN)
exec python3 $::env(FLOW_DIR)/pin_plan.py --level top --ports $port_file \
  --start [expr {$trunk_left + $corner_margin}] --end [expr {$trunk_right - $corner_margin}] \
  --layer $::env(PIN_LAYER) --out $::env(RESULTS_DIR)/pins.tcl >@ stdout
source $::env(RESULTS_DIR)/pins.tcl

write_db $::env(RESULT_DB)
