# Top scan shift mode

create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name clk_reg -period 5000 [get_ports clk_reg]
set_clock_uncertainty -setup 25 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks clk_reg]

# The test mode is high for the whole test and bypasses the reset
# synchronizers. The scan enable is left free, so that its paths to the scan
# flops, clock gates, SRAM inputs and scan port gates are timed with the
# scan ports' budget, together with the chain and capture paths.
set_case_analysis 1 [get_ports test_mode]
