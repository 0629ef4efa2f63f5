# CLOCKS
# Every scan flop shifts on the scan clock, which each domain's controller
# passes to its root. The functional clocks keep running and reach only the
# controllers' own flops. TCK is timed at the scan period here, which is tighter
# than its own.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
create_clock -name clk -period 943 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
create_clock -name tck -period 10000 [get_ports tck]

# MODE
# Test mode and scan enable are high through shift. Scan enable changes only
# between shift and capture, at least six core cycles from the first pulse.
set_case_analysis 1 [get_ports {test_mode scan_en}]
# Scan enable high clears each controller's pulse count, so its functional
# clock gate passes no edge through shift. The gate's enable is a register,
# which case analysis cannot reach, so the gate's clock arc is disabled instead.
set_disable_timing -from CLK -to GCLK [get_cells {u_core_occ.u_func_gate.u_icg u_ring_occ.u_func_gate.u_icg u_tap_occ.u_func_gate.u_icg}]

# UNCERTAINTY
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so its own delays take 10% either way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# Every port is read or written by scan flops in shift, 40% of the scan period
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]
set test_inputs [get_ports {quad_valid* quad_data* fab_req_credit* fab_fill_* ring_in_* tms tdi scan_in*}]
set_input_delay {*}$scan -max 4000 $test_inputs
set_input_delay {*}$scan -min 0 $test_inputs
set_output_delay {*}$scan -max 4000 [all_outputs]
set_output_delay {*}$scan -min 0 [all_outputs]

# ASYNCHRONOUS RESETS
# Each reset is asserted asynchronously at the pin and released through its
# synchronizer, so it gets a bound of one period of its domain and no hold check.
set_max_delay -ignore_clock_latency 943 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# ring reset, bounded as above
set_max_delay -ignore_clock_latency 5000 -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]
# IEEE 1149.1 clears the TAP controller at once. TMS is held high while trst_n
# rises, so the release needs only a bound of one TCK period.
set_max_delay -ignore_clock_latency 20000 -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# With scan enable high every scan flop takes SI, and its Liberty function
# leaves D unread, so D is not timed. The cells' checks on D that carry no
# condition would otherwise time functional paths between domains whose trees
# differ by up to 300 ps in shift. The netlist before the layout has no scan
# flops yet.
set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"]
if {[llength $scan_flops] > 0} {
  set_false_path -to [get_pins -of_objects $scan_flops -filter "direction == input && name == D"]
}

# capture_domain is set before shift and stays put through capture, so it needs
# only a bound and no hold check
set_max_delay -ignore_clock_latency 943 -from [get_ports capture_domain*]
set_false_path -hold -from [get_ports capture_domain*]

# CROSSINGS
# The gated scan clock enters a two-flop synchronizer in each controller,
# which watches for the hand-over to capture
set_max_delay -ignore_clock_latency 943 -from [get_clocks scan_clk] -to [get_clocks {clk ring_clk tck}]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks {clk ring_clk tck}]
