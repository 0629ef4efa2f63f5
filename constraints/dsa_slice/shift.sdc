# CLOCKS
# In shift the clock controller passes the scan clock to the slice's clk port
create_clock -name clk -period 10000 [get_ports clk]

# MODE
# Test mode is high through shift
set_case_analysis 1 [get_ports test_mode]

# INTERFACE
source [file join [file dirname [info script]] ports.sdc]

# scan enable, left free here so that its tree to every scan flop is timed
set_input_delay {*}$outside -max 5000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
