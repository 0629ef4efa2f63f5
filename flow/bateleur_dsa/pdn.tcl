source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 to M6 feed the cells of the trunk and the arm and stop at the slices.
# M7 runs over everything and takes the slices' M6 pins; M8 and M9 carry the
# supply from the bumps. M9 straps alternate VDD and VSS at half the bump
# pitch, so each rail's bumps sit on its own straps 50 um apart.
set bump_pitch $::env(BUMP_PITCH)
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_M5_PITCH) -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(PDN_M6_PITCH) -offset 1.08
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $::env(PDN_M7_PITCH) -offset 2.16
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $::env(PDN_M8_PITCH) -offset 2.16
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing [expr {$bump_pitch / 2.0 - 1.6}] \
  -pitch $bump_pitch -offset [expr {$bump_pitch / 4.0}] -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias between M6 and M7 and between M8 and M9 get wider cut pitches than the
# defaults, which break the kit's via spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SLICE GRID
define_pdn_grid -name slices -macro -cells $::env(SLICE_MASTER) -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen

# CONNECTED SUPPLY
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
source $::env(FLOW_DIR)/supply_check.tcl

# BUMPS
# Each rail has a bump every 50 um along its own M9 straps, VSS half a pitch
# later than VDD, so both arrays are 50 um square and interleaved.
set die [$block getDieArea]
set height [expr {double([$die dy]) / $dbu}]
set bumps [open $::env(RESULTS_DIR)/bumps.csv w]
puts $bumps "net,layer,x_um,y_um"
foreach {name first} [list VDD 0.25 VSS 0.75] {
  set straps {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend straps [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
      }
    }
  }
  foreach x [lsort -real -unique $straps] {
    for {set y [expr {$first * $bump_pitch}]} {$y < $height} {set y [expr {$y + $bump_pitch}]} {
      puts $bumps [format "%s,M9,%.3f,%.3f" $name $x $y]
    }
  }
}
close $bumps

write_db $::env(RESULT_DB)
