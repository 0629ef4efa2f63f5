source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# SRAMS
# Both SRAMs sit in the north corners, away from the port edge, mirrored so
# that their pins (west edge of the LEF, M4) face the middle of the slice.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
    lappend srams [$inst getName]
  }
}
set srams [lsort $srams]
if {[llength $srams] != 2} {
  error "macro placement: expected 2 instances of $::env(SRAM_MASTER), found [llength $srams]"
}
set master [[ord::get_db] findMaster $::env(SRAM_MASTER)]
set sram_width [expr {double([$master getWidth]) / $dbu}]
set sram_height [expr {double([$master getHeight]) / $dbu}]
set sram_y [expr {$core_top - $sram_height}]

place_macro -macro_name [lindex $srams 0] -location [list $core_left $sram_y] -orientation MY -exact
place_macro -macro_name [lindex $srams 1] -location [list [expr {$core_right - $sram_width}] $sram_y] -orientation R0 -exact

# KEEP-OUTS
# Rows stop a hard halo short of each SRAM. In front of the pins a soft band
# keeps logic away in global placement, so the hold buffers that the SRAM
# inputs need can later be placed next to the pins.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set band $::env(MACRO_HOLD_BAND)
set west_band_left [expr {$core_left + $sram_width + $halo_x}]
set east_band_right [expr {$core_right - $sram_width - $halo_x}]
create_blockage -soft -region [list $west_band_left $sram_y [expr {$west_band_left + $band}] $core_top]
create_blockage -soft -region [list [expr {$east_band_right - $band}] $sram_y $east_band_right $core_top]

# TAPS
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y

# PINS
# The south edge faces the arm of the spine. Pins are spread over the edge
# between the corner margins in the order that pin_plan.py keeps.
set port_file $::env(RESULTS_DIR)/ports.txt
set ports [open $port_file w]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    puts $ports [$bterm getName]
  }
}
close $ports
set die [$block getDieArea]
set corner_margin $::env(PIN_CORNER_MARGIN)
exec python3 $::env(FLOW_DIR)/pin_plan.py --level slice --ports $port_file \
  --start [expr {double([$die xMin]) / $dbu + $corner_margin}] \
  --end [expr {double([$die xMax]) / $dbu - $corner_margin}] \
  --layer $::env(PIN_LAYER) --out $::env(RESULTS_DIR)/pins.tcl >@ stdout
source $::env(RESULTS_DIR)/pins.tcl

write_db $::env(RESULT_DB)
