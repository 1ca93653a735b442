# Slice scan shift mode

create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Shift holds the scan enable and the test mode high for the whole load
# and unload, so only the chain paths are timed through the scan flops.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
