# Slice scan shift mode

create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# The test mode is high for the whole test. The scan enable is left free,
# so that its paths to the scan flops, clock gates and SRAM inputs are timed
# with the scan ports' budget, together with the chain and capture paths.
set_case_analysis 1 [get_ports test_mode]
