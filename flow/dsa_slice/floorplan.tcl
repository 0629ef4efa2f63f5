source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# AREA AFTER SCAN
# The outline is sized for the netlist as it will be once every flop is a
# scan flop and each chain has its lockup latch.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> drive vt]} {
    set area [master_area [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]]
  }
  set cell_area [expr {$cell_area + $area}]
}
set lockup_area [master_area [$db findMaster $::env(LOCKUP_CELL)]]
set cell_area [expr {$cell_area + $::env(SCAN_CHAINS) * $lockup_area}]

# OUTLINE
# Rows come in steps of eight (2.16 um), so the SRAMs flush with the north
# edge keep their M4 pins on the M4 tracks. Of the two row counts next to
# the ideal height, the one whose outline comes nearer 1:1.6 is taken; the
# site count then restores the area.
set site_width 0.054
set row_height 0.27
set row_step 8
set margin $::env(CORE_MARGIN)
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT_RATIO)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set linear [expr {($aspect - 1.0) * 2.0 * $margin}]
set core_width [expr {(-$linear + sqrt($linear * $linear + 4.0 * $aspect * $core_area)) / (2.0 * $aspect)}]
set core_height [expr {$aspect * ($core_width + 2.0 * $margin) - 2.0 * $margin}]
set best_error 1.0
foreach rows [list [expr {$row_step * int(floor($core_height / $row_height / $row_step))}] \
                   [expr {$row_step * int(ceil($core_height / $row_height / $row_step))}]] {
  set height [expr {$rows * $row_height}]
  set width [expr {$site_width * round($core_area / $height / $site_width)}]
  set error [expr {abs(($height + 2.0 * $margin) / ($width + 2.0 * $margin) / $aspect - 1.0)}]
  if {$error < $best_error} {
    set best_error $error
    set core_height $height
    set core_width $width
  }
}

# A frozen outline overrides the derived one, so that a netlist change after
# the freeze can not tip the choice of row count and move the top's floorplan.
if {[info exists ::env(CORE_SIZE)]} {
  lassign $::env(CORE_SIZE) core_width core_height
}
set die_width [expr {$core_width + 2.0 * $margin}]
set die_height [expr {$core_height + 2.0 * $margin}]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(MAKE_TRACKS)

set report [open $::env(REPORTS_DIR)/floorplan.txt w]
puts $report [format "cell_area_after_scan_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "core_um %.3f %.3f" $core_width $core_height]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "aspect %.4f" [expr {$die_height / $die_width}]]
close $report

write_db $::env(RESULT_DB)
