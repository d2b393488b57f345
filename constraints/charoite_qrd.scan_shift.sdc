# clocks
# both clocks shift on one waveform, so the chains cross between the domains as timed paths
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the sram has only a typical view, so its own delays take twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# test pins
# scan_en is held high for the whole shift, so this mode times the chains alone
set_case_analysis 1 [get_ports scan_en]
# scan_mode is high throughout test, which takes the reset synchronizers out of the reset path
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [get_ports ingress_ready]
set_load 12 [get_ports {egress_valid egress_data[*] egress_lane_valid[*] egress_first egress_last}]
set_load 8 [get_ports {reg_ack reg_rdata[*]}]
set_load 4 [get_ports {scan_out[*]}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# scan chains
set_input_delay {*}$core -max 3000 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# functional ports keep their functional budgets
set ingress_inputs [get_ports {ingress_valid ingress_data[*] ingress_exponent[*] ingress_first ingress_start ingress_last}]
set_input_delay {*}$core -max 300 $ingress_inputs
set_input_delay {*}$core -min 0 $ingress_inputs
set_output_delay {*}$core -max 300 [get_ports ingress_ready]
set_output_delay {*}$core -min 0 [get_ports ingress_ready]
set egress_outputs [get_ports {egress_valid egress_data[*] egress_lane_valid[*] egress_first egress_last}]
set_output_delay {*}$core -max 420 $egress_outputs
set_output_delay {*}$core -min 0 $egress_outputs
set_input_delay {*}$core -max 420 [get_ports egress_ready]
set_input_delay {*}$core -min 0 [get_ports egress_ready]
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register -max 1600 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 1600 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register -min 0 [get_ports {reg_ack reg_rdata[*]}]

# asynchronous resets
# the tester holds both resets inactive during shift, and with scan_mode high each pin drives its
# reset pipeline straight, so one shift period bounds it and it has no hold check
set_max_delay -ignore_clock_latency 10000 -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
