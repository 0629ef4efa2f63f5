# UNCERTAINTY
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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
set outside [at_mean_arrival clk]

# quad, fill, settings and test data from the top's registers across the spine
set spine_inputs [get_ports {quad_valid quad_data* quad_desc* fill_valid fill_data* fill_tag* req_ready flush_req bist_run cfg_hash_en cfg_bank_window* scan_in*}]
set_input_delay {*}$outside -max 380 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs

# synchronized core reset
set_input_delay {*}$outside -max 450 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# requests, status and test data into the top's registers across the spine
set spine_outputs [get_ports {req_valid req_data* flush_done clean stale_fill bist_done bist_fail* scan_out*}]
set_output_delay {*}$outside -max 380 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# quad handshake into the distributor's arbiter
set_output_delay {*}$outside -max 600 [get_ports quad_ready]
set_output_delay {*}$outside -min 0 [get_ports quad_ready]
