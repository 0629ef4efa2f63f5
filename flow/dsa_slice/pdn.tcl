source $::env(FLOW_DIR)/load.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M6 straps are the slice's supply pins; the top joins them from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_M5_PITCH) -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(PDN_M6_PITCH) -offset 1.08
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The SRAM rails run on M4 across the whole macro; the core's M5 straps pass
# over it and take them.
define_pdn_grid -name sram -macro -cells $::env(SRAM_MASTER) -voltage_domains CORE \
  -halo $::env(MACRO_PLACE_HALO)
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# CONNECTED SUPPLY
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
source $::env(FLOW_DIR)/supply_check.tcl

write_db $::env(RESULT_DB)
