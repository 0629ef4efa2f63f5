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
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]
set tap [at_mean_arrival tck]

# quad ports
set_input_delay {*}$core -max 380 [get_ports {quad_valid* quad_data*}]
set_input_delay {*}$core -min 0 [get_ports {quad_valid* quad_data*}]
set_output_delay {*}$core -max 380 [get_ports quad_ready*]
set_output_delay {*}$core -min 0 [get_ports quad_ready*]

# fabric channels
set_output_delay {*}$core -max 470 [get_ports {fab_req_valid* fab_req_data*}]
set_output_delay {*}$core -min 0 [get_ports {fab_req_valid* fab_req_data*}]
set_input_delay {*}$core -max 470 [get_ports {fab_req_credit* fab_fill_*}]
set_input_delay {*}$core -min 0 [get_ports {fab_req_credit* fab_fill_*}]

# configuration ring, 40% of the ring period
set_input_delay {*}$ring -max 2000 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 2000 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# TAP, 40% of the TCK period; tdo leaves on the falling edge
set_input_delay {*}$tap -max 8000 [get_ports {tms tdi}]
set_input_delay {*}$tap -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap -max 8000 [get_ports tdo]
set_output_delay {*}$tap -min 0 [get_ports tdo]

# scan chain ends, idle outside shift
set_input_delay {*}$core -max 380 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 380 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
# Scan outputs carry chain data only in shift, where they are timed on the
# scan clock. Outside shift the tester does not strobe them. A slice's chain
# leaves through a lockup latch half a scan period before the strobe, which
# leaves about 830 ps for the wire from an upper slice to its pin, and repair
# had strung that wire with small buffers. This bound keeps it under 570 ps:
# it counts the 380 ps output delay and the slice's own 350 ps from its clock
# pin to scan_out.
set_max_delay -ignore_clock_latency 1300 -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]
# A chain whose first flop sits in the ring or TAP domain takes its scan input
# only in shift, and outside shift the tester holds it. The core-referenced
# input is still a crossing into ring_clk or tck, so it keeps a bound and no
# hold check. The bound counts the core's mean clock arrival (770 ps at SS),
# the 380 ps input delay and the hold padding that the shift repair puts in
# front of those chains, about 1,500 ps in all on top-18. The netlist before
# the layout has no scan flops and no such path yet.
if {[llength [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"]] > 0} {
  set_max_delay -ignore_clock_latency 2000 -from [get_ports scan_in*] -to [get_clocks {ring_clk tck}]
  set_false_path -hold -from [get_ports scan_in*] -to [get_clocks {ring_clk tck}]
}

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

# CROSSINGS
# The commit request from the ring enters a two-flop synchronizer, and the
# descriptor registers stay still from the request to the acknowledge. A bound
# of one core period keeps the set settled before the synchronized request.
set_max_delay -ignore_clock_latency 943 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Flags from the core and the Gray-coded stale-fill count enter synchronizers
# in the ring. One core period keeps the count's bits within one code step.
set_max_delay -ignore_clock_latency 943 -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# The BIST start request from the TAP enters a synchronizer and is held until
# the acknowledge is seen
set_max_delay -ignore_clock_latency 943 -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# BIST status flags enter synchronizers in the TAP, and the fail bits and
# addresses are read only while the synchronized done flag is high
set_max_delay -ignore_clock_latency 943 -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
