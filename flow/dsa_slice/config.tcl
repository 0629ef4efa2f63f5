# DESIGN
set ::env(DESIGN_NAME) dsa_slice
set ::env(ADDITIONAL_LEFS) [list $::env(PLATFORM_DIR)/lef/fakeram7_128x64.lef]
set ::env(ADDITIONAL_LIBS) [list $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib]
set ::env(DONT_USE_CELLS) {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}

# FLOORPLAN
set ::env(CORE_UTILIZATION) 54
set ::env(CORE_ASPECT_RATIO) 1.6
set ::env(CORE_MARGIN) 2.16
set ::env(PLACE_SITE) asap7sc7p5t
set ::env(MAKE_TRACKS) $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Core of the outline frozen with the RTL (slice-10), 440 rows of 1,322 sites
set ::env(CORE_SIZE) {71.388 118.800}

# MACROS AND PINS
set ::env(SRAM_MASTER) fakeram7_128x64
set ::env(MACRO_PLACE_HALO) {0.54 0.54}
set ::env(MACRO_HOLD_BAND) 4.32
set ::env(PIN_LAYER) M5
set ::env(PIN_CORNER_MARGIN) 3.0
set ::env(TAP_CELL_NAME) TAPCELL_ASAP7_75t_R
set ::env(TAP_DISTANCE) 25

# POWER GRID
set ::env(PDN_M5_PITCH) 2.16
set ::env(PDN_M6_PITCH) 4.32
set ::env(SRAM_POWER) 0.003

# SCAN
set ::env(SCAN_CHAINS) 5
set ::env(SCAN_ENABLE_PORT) scan_en
set ::env(SCAN_CLOCK_PORT) scan_clk
set ::env(SCAN_IN_PORT) scan_in
set ::env(SCAN_OUT_PORT) scan_out
set ::env(SCAN_EXCLUDE) {}
set ::env(LOCKUP_CELL) DLLx1_ASAP7_75t_R

# PLACEMENT
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MAX_ROUTING_LAYER) M6
set ::env(PLACE_DENSITY) 0.62
set ::env(BUFFER_PORTS) 1
set ::env(PORT_BUFFER) BUFx2_ASAP7_75t_R

# CLOCK TREE
set ::env(CLOCK_PORT) clk
set ::env(SRAM_CLOCK_PIN) clk
set ::env(SRAM_CLOCK_BUF) BUFx8_ASAP7_75t_L
set ::env(CLOCK_WIRE_LAYER) M5
set ::env(CTS_ROOT_BUF) BUFx12_ASAP7_75t_L
set ::env(CTS_BUF_LIST) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# TIMING REPAIR
# Flat timing reads hold inside a block a few picoseconds worse than the
# block alone, so the slice keeps 10 ps of hold in hand at every corner.
set ::env(SETUP_SLACK_MARGIN) 0
# Extracted wires gave the scan enable's far pins 333 ps of slew at SS against
# the 320 ps limit that the estimate had kept, so repair leaves a fifth spare.
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20
set ::env(HOLD_SLACK_MARGIN) 10
set ::env(HOLD_DELAY_CELLS) {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}
set ::env(SHIFT_HOLD_REPAIR) 1

# ROUTING
# Detailed routing starts only within 5% of the period of setup at global
# route, the slice's timing target at placement.
set ::env(CLOCK_ROUTING_LAYERS) M4-M6
set ::env(ROUTING_LAYER_ADJUSTMENT) 0.25
set ::env(ROUTE_MIN_SETUP_SLACK) -47

# FILL
# Each threshold voltage needs decaps and fillers of its own, which continue
# its neighbours' implant layers.
set ::env(DECAP_CELLS) {DECAPx*_ASAP7_75t_R DECAPx*_ASAP7_75t_L DECAPx*_ASAP7_75t_SL}
set ::env(FILL_CELLS) {FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}
