# clocks
create_clock -name clk -period 833 [get_ports clk]
create_clock -name reg_clk -period 3333 [get_ports reg_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the sram has only a typical view, so its own delays take twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# test pins
# scan_en and scan_mode are held low in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
# scan_in reaches only scan-in pins, which the flops ignore while scan_en is low
set_case_analysis 0 [get_ports {scan_in[*]}]

# drivers and loads
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [get_ports ingress_ready]
set_load 12 [get_ports {egress_valid egress_data[*] egress_lane_valid[*] egress_first egress_last}]
set_load 8 [get_ports {reg_ack reg_rdata[*]}]
set_load 4 [get_ports {scan_out[*]}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# ingress, from the abutting channel estimator
set ingress_inputs [get_ports {ingress_valid ingress_data[*] ingress_exponent[*] ingress_first ingress_start ingress_last}]
set_input_delay {*}$core -max 300 $ingress_inputs
set_input_delay {*}$core -min 0 $ingress_inputs
set_output_delay {*}$core -max 300 [get_ports ingress_ready]
set_output_delay {*}$core -min 0 [get_ports ingress_ready]

# egress, to the detector across a channel
set egress_outputs [get_ports {egress_valid egress_data[*] egress_lane_valid[*] egress_first egress_last}]
set_output_delay {*}$core -max 420 $egress_outputs
set_output_delay {*}$core -min 0 $egress_outputs
set_input_delay {*}$core -max 420 [get_ports egress_ready]
set_input_delay {*}$core -min 0 [get_ports egress_ready]

# register port
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register -max 1600 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 1600 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register -min 0 [get_ports {reg_ack reg_rdata[*]}]

# scan_out carries no functional data. Each chain ends on a lockup latch
# beside the scan_out pins, on the clock net of the chain's last reg_clk flop.
# The tester reads scan_out only in shift, which scan_shift times. In func the
# setup is cut here and the hold by the reg_clk to clk false path below, so
# nothing is checked on scan_out.
set_output_delay {*}$core -max 100 [get_ports {scan_out[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# clock crossings
# every path between clk and reg_clk is a handshake strobe into a two-flop synchronizer or data held
# stable until that strobe is seen, so one clk period bounds it and its hold check is meaningless
set_max_delay -ignore_clock_latency 833 -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 833 -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# asynchronous resets
# rst_n may change at any time and feeds only its synchronizer, so one clk period bounds its wire
set_max_delay -ignore_clock_latency 833 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# reg_rst_n likewise feeds only its synchronizer in the reg_clk domain
set_max_delay -ignore_clock_latency 3333 -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]
