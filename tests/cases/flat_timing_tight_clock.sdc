# CLOCKS
# The core clock is tightened from 943 to 600 ps, so flat timing must fail setup
create_clock -name clk -period 600 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
create_clock -name tck -period 20000 [get_ports tck]

# MODE
set_case_analysis 0 [get_ports {test_mode scan_en}]
set_case_analysis 0 [get_ports scan_clk]

# INTERFACE
source [file join [file dirname [info script]] .. .. constraints bateleur_dsa ports.sdc]
