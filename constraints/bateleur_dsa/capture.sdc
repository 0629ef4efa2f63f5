# CLOCKS
# Each domain's controller passes two pulses of its own clock, as capture_domain selects
create_clock -name clk -period 943 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
create_clock -name tck -period 20000 [get_ports tck]

# MODE
# Launch-off-capture holds test mode high through both pulses
set_case_analysis 1 [get_ports test_mode]
# Scan enable falls at least six clk cycles before the first pulse
set_case_analysis 0 [get_ports scan_en]
# The test protocol stops the scan clock low before scan enable falls
set_case_analysis 0 [get_ports scan_clk]

# INTERFACE
source [file join [file dirname [info script]] ports.sdc]

# capture_domain is set before shift and stays put through capture, so it needs
# only a bound and no hold check
set_max_delay -ignore_clock_latency 943 -from [get_ports capture_domain*]
set_false_path -hold -from [get_ports capture_domain*]
