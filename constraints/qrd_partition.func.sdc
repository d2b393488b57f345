# clock
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the sram has only a typical view, so its own delays take twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# test pins
# scan_en is held low in functional operation
set_case_analysis 0 [get_ports scan_en]
# scan_in reaches only scan-in pins, which the flops ignore while scan_en is low
set_case_analysis 0 [get_ports {scan_in[*]}]

# drivers and loads
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# distribution bus from a station or feedthrough register one cycle away
set_input_delay {*}$core -max 583 [get_ports {in_valid in_data[*] in_tag[*]}]
set_input_delay {*}$core -min 0 [get_ports {in_valid in_data[*] in_tag[*]}]

# feedthrough
set_input_delay {*}$core -max 417 [get_ports {ft_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {ft_in[*]}]
set_output_delay {*}$core -max 417 [get_ports {ft_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {ft_out[*]}]

# result bus to a station one cycle away
set_output_delay {*}$core -max 583 [get_ports {out_valid out_data[*] out_tag[*]}]
set_output_delay {*}$core -min 0 [get_ports {out_valid out_data[*] out_tag[*]}]
set_input_delay {*}$core -max 583 [get_ports out_advance]
set_input_delay {*}$core -min 0 [get_ports out_advance]

# credits to the scheduler
set_output_delay {*}$core -max 417 [get_ports credit_return]
set_output_delay {*}$core -min 0 [get_ports credit_return]

# reset from the top's reset pipeline
set_input_delay {*}$core -max 417 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# scan_out carries no functional data. Each chain ends on a lockup latch that
# opens on the falling edge, so only a short budget outside is left to time it by.
set_output_delay {*}$core -max 100 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
