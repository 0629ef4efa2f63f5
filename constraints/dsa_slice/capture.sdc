# CLOCKS
create_clock -name clk -period 943 [get_ports clk]

# MODE
# Launch-off-capture holds test mode high and scan enable low through both pulses
set_case_analysis 1 [get_ports test_mode]
# Scan enable falls six clk cycles before the first pulse, so it is static here
set_case_analysis 0 [get_ports scan_en]

# INTERFACE
source [file join [file dirname [info script]] ports.sdc]

# Scan outputs carry chain data only in shift, where they are timed on the
# scan clock. In this mode the tester does not strobe them, and the lockup
# latch at each chain's end launches on the falling edge.
set_false_path -to [get_ports scan_out*]
