source $::env(FLOW_DIR)/common/libraries.tcl
read_db $::env(OUT_DIR)/eco_func.odb
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
set_thread_count $::env(THREADS)

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
if {[info exists ::env(PLACE_SETTINGS)]} {
  source $::env(PLACE_SETTINGS)
}

# Shift hold was repaired before routing, where scan_shift times clk and
# reg_clk on one waveform; routing took a few picoseconds of it at the crossings
# between them (2.3 ps short at SS), so it is repaired again on the routed wires.
unset_dont_use [get_lib_cells HB*]
repair_routed_timing -hold_margin $::env(HOLD_MARGIN) \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
set_dont_use [get_lib_cells HB*]
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
source $::env(PNR_CHECKS)
layout_wiring_check
layout_rule_check $::env(OUT_DIR)/routed_drc.rpt

write_db $::env(OUT_DIR)/routed.odb
write_def $::env(OUT_DIR)/routed.def
write_verilog $::env(OUT_DIR)/routed.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT_DIR)/routed.spef
set report $::env(OUT_DIR)/shift_timing.rpt
report_worst_slack -min -digits 1 > $report
report_tns -min -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 >> $report

# the functional constraints for the final report
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set report $::env(OUT_DIR)/routed_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_design_area >> $report
