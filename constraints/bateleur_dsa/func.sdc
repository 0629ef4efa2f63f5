# CLOCKS
create_clock -name clk -period 943 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
create_clock -name tck -period 20000 [get_ports tck]

# MODE
# Functional mode holds both test controls low
set_case_analysis 0 [get_ports {test_mode scan_en}]
# The scan clock is stopped low outside shift
set_case_analysis 0 [get_ports scan_clk]

# INTERFACE
source [file join [file dirname [info script]] ports.sdc]
