# Slice port drivers and loads

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# The top drives clk from a clock tap buffer of its trunk.
set_driving_cell -lib_cell BUFx8_ASAP7_75t_SL -pin Y [get_ports clk]
set_load 5 [all_outputs]
