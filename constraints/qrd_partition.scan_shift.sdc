# clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the sram has only a typical view, so its own delays take twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# test pins
# scan_en is held high for the whole shift, so this mode times the chains alone
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# scan chains
set_input_delay {*}$core -max 3000 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# functional ports keep their functional budgets
set_input_delay {*}$core -max 583 [get_ports {in_valid in_data[*] in_tag[*] out_advance}]
set_input_delay {*}$core -min 0 [get_ports {in_valid in_data[*] in_tag[*] out_advance}]
set_input_delay {*}$core -max 417 [get_ports {ft_in[*] rst_n}]
set_input_delay {*}$core -min 0 [get_ports {ft_in[*] rst_n}]
set_output_delay {*}$core -max 417 [get_ports {ft_out[*] credit_return}]
set_output_delay {*}$core -min 0 [get_ports {ft_out[*] credit_return}]
set_output_delay {*}$core -max 583 [get_ports {out_valid out_data[*] out_tag[*]}]
set_output_delay {*}$core -min 0 [get_ports {out_valid out_data[*] out_tag[*]}]
