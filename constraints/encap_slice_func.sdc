# Slice functional mode

create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan is off and the test inputs are held low in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# The memory test is idle in functional operation, so its start and run
# inputs are held low. The mbist mode times them.
set_case_analysis 0 [get_ports mbist_start]
set_case_analysis 0 [get_ports mbist_run]
