# Slice memory test mode

create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan is off during the memory test, which runs at core speed.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
