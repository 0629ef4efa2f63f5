source $::env(FLOW_DIR)/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SLICE ABSTRACT
set slice [$db findMaster $::env(SLICE_MASTER)]
set slice_width [expr {double([$slice getWidth]) / $dbu}]
set slice_height [expr {double([$slice getHeight]) / $dbu}]

# OUTLINE
# Two rows of slices with the arm between them set the height; the 2:1
# outline then leaves the trunk whatever width four slices and two channels
# do not take. Sizes are kept on a 2.16 um step, which the rows, sites and
# M4 and M5 tracks all divide.
set step 2.16
set margin $::env(CORE_MARGIN)
set arm $::env(ARM_HEIGHT)
set channel $::env(CHANNEL_WIDTH)
set die_height [expr {$step * ceil((2.0 * $slice_height + $arm + 2.0 * $margin) / $step)}]
set die_width [expr {$die_height / $::env(CORE_ASPECT_RATIO)}]
set trunk [expr {$die_width - 2.0 * $margin - 4.0 * $slice_width - 2.0 * $channel}]
if {$trunk < $channel} {
  error "floorplan: no room for the trunk ($trunk um)"
}

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(MAKE_TRACKS)

set report [open $::env(REPORTS_DIR)/floorplan.txt w]
puts $report [format "slice_um %.3f %.3f" $slice_width $slice_height]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "arm_um %.3f" [expr {$die_height - 2.0 * $margin - 2.0 * $slice_height}]]
puts $report [format "trunk_um %.3f" $trunk]
puts $report [format "channel_um %.3f" $channel]
close $report

write_db $::env(RESULT_DB)
