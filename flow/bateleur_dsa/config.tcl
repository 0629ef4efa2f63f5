# DESIGN
set ::env(DESIGN_NAME) bateleur_dsa
set ::env(SLICE_MASTER) dsa_slice
set ::env(ADDITIONAL_LEFS) [list $::env(SLICE_VIEWS)/dsa_slice.lef]
# The SRAM's view is read here too, as sign-off reads it at this level, so
# the constraints' derate on the SRAM finds its cell.
set ::env(ADDITIONAL_LIBS) [list $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib]
foreach corner {slow typical fast} {
  set ::env(CORNER_LIBS_$corner) [list $::env(SLICE_VIEWS)/dsa_slice_$corner.lib]
}
set ::env(DONT_USE_CELLS) {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}

# FLOORPLAN
set ::env(CORE_ASPECT_RATIO) 0.5
set ::env(CORE_MARGIN) 2.16
set ::env(ARM_HEIGHT) 69.12
set ::env(CHANNEL_WIDTH) 8.64
set ::env(PLACE_SITE) asap7sc7p5t
set ::env(MAKE_TRACKS) $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# MACROS AND PINS
set ::env(MACRO_PLACE_HALO) {1.08 1.08}
set ::env(PIN_LAYER) M5
set ::env(PIN_CORNER_MARGIN) 10.0
set ::env(TAP_CELL_NAME) TAPCELL_ASAP7_75t_R
set ::env(TAP_DISTANCE) 25
set ::env(TAP_ROW_MIN_WIDTH) 14

# NORTH REGION
set ::env(NORTH_UNITS) {^(u_desc_table|u_cfg_ring|u_tap|u_mbist_ctrl)\.}
set ::env(REGION_GROW_PASSES) 3

# POWER GRID
set ::env(PDN_M5_PITCH) 2.16
set ::env(PDN_M6_PITCH) 4.32
set ::env(PDN_M7_PITCH) 10.8
set ::env(PDN_M8_PITCH) 10.8
set ::env(BUMP_PITCH) 50.0
set ::env(BUMP_SIZE) 16
set ::env(SUPPLY_VOLTAGE) 0.63

# SCAN
set ::env(SCAN_CHAINS) 40
set ::env(SLICE_CHAINS) 5
set ::env(SLICE_CLOCK_PIN) clk
set ::env(SCAN_ENABLE_PORT) scan_en
set ::env(CLOCK_PORT) clk
set ::env(SCAN_CLOCK_PORT) scan_clk
set ::env(SCAN_IN_PORT) scan_in
set ::env(SCAN_OUT_PORT) scan_out
set ::env(SCAN_EXCLUDE) {^u_(core|ring|tap)_occ\.}
set ::env(LOCKUP_CELL) DLLx1_ASAP7_75t_R

# PLACEMENT
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MAX_ROUTING_LAYER) M7
set ::env(PLACE_DENSITY) 0.45
set ::env(BUFFER_PORTS) 1
set ::env(PORT_BUFFER) BUFx2_ASAP7_75t_R
set ::env(CLOCK_PORTS) {clk ring_clk tck}

# CLOCK TREE
# The slices' clock pins are sinks whose latency their timing views give, so
# the top's own registers are balanced against the slices' registers.
set ::env(CLOCK_WIRE_LAYER) M5
set ::env(CTS_ROOT_BUF) BUFx12_ASAP7_75t_L
set ::env(CTS_BUF_LIST) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
# Longer spans between tree buffers take levels out of a tree that crosses
# the whole die, and every picosecond of insertion delay costs hold margin
# at the ports through the 5% derates.
set ::env(CTS_BUF_DISTANCE) 100
set ::env(CLOCK_CONTROLLERS) {^u_(core|ring|tap)_occ\.}

# TIMING REPAIR
set ::env(SETUP_SLACK_MARGIN) 0
# As in the slice, repair leaves a fifth of the slew and load limits spare,
# since extracted wires read slower than the estimate.
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20
set ::env(HOLD_SLACK_MARGIN) 5
set ::env(HOLD_DELAY_CELLS) {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}
set ::env(SHIFT_HOLD_REPAIR) 0

# Setup slack that the sizing on the routed wires aims for
set ::env(ECO_SETUP_MARGIN) 8

# SHIFT CLOCK
# In shift the scan clock reaches the ring and TAP trees through buffers on
# their scan gates' branch, so that they fire with the core's tree. Shift
# hold is then repaired under the shift constraints in a stage of its own.
set ::env(SHIFT_REFERENCE_DOMAIN) u_core_occ.
set ::env(SHIFT_GATE) u_scan_gate.u_icg
set ::env(SHIFT_DELAY_BUF) BUFx4_ASAP7_75t_L
# The global route read a scan input into a TAP chain 10 ps better than the
# extracted wires did (top-18), so shift hold is repaired to 15 ps.
set ::env(SHIFT_HOLD_MARGIN) 15

# INPUT HOLD
# Flat timing measures the budgets from the mean over every register, the
# slices' included, which the tree clocks 51 ps (FF) to 113 ps (SS in shift)
# ahead of the top's own (top-flat-8). Input paths are repaired against a
# minimum delay lowered by these margins, so that they hold against either
# reference. Scan inputs into ring and TAP chains take the larger one in shift.
set ::env(PORT_HOLD_MARGIN) 25
set ::env(SCAN_IN_HOLD_MARGIN) 50

# OUTPUT SETUP
# The same reference makes the fabric request outputs' budget end earlier in
# flat timing. Repaired without a margin, fab_req_data[105] and [106] read
# -8.1 ps flat at SS (top-flat-12). Setup repair sees their maximum delay of
# ports.sdc raised by this margin.
set ::env(FABRIC_OUTPUT_DELAY) 470
set ::env(FABRIC_OUTPUT_MARGIN) 20

# ROUTING
# Detailed routing starts only within 5% of the period of setup.
set ::env(CLOCK_ROUTING_LAYERS) M4-M7
set ::env(ROUTING_LAYER_ADJUSTMENT) 0.25
set ::env(ROUTE_MIN_SETUP_SLACK) -47

# FILL
# Each threshold voltage needs decaps and fillers of its own, which continue
# its neighbours' implant layers.
set ::env(DECAP_CELLS) {DECAPx*_ASAP7_75t_R DECAPx*_ASAP7_75t_L DECAPx*_ASAP7_75t_SL}
set ::env(FILL_CELLS) {FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}
