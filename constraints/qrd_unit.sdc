# clock
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# a unit alone takes its operands from registers beside it and registers its results
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_L -pin Y [all_inputs]
set_load 2 [all_outputs]
set_input_delay -clock clk -max 100 [get_ports -filter "direction == input && name != clk" *]
set_input_delay -clock clk -min 0 [get_ports -filter "direction == input && name != clk" *]
set_output_delay -clock clk -max 0 [all_outputs]
set_output_delay -clock clk -min 0 [all_outputs]
