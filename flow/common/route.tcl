source $::env(FLOW_DIR)/common/libraries.tcl
read_db $::env(OUT_DIR)/clock_tree.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
set_thread_count $::env(THREADS)

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
if {[info exists ::env(PLACE_SETTINGS)]} {
  source $::env(PLACE_SETTINGS)
}

# global route and repair on its wires
global_route -congestion_report_file $::env(OUT_DIR)/congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use [get_lib_cells HB*]
if {[info exists ::env(RESTORE_PORT_BUFFERS)]} {
  source $::env(FLOW_DIR)/common/port_buffers.tcl
}
detailed_placement
global_route -start_incremental
global_route -end_incremental

set report $::env(OUT_DIR)/global_route_timing.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
write_db $::env(OUT_DIR)/global_route.odb

# detailed route, then repair on extracted wires
detailed_route -output_drc $::env(OUT_DIR)/route_drc.rpt
unset_dont_use [get_lib_cells HB*]
repair_routed_timing -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
set_dont_use [get_lib_cells HB*]

# fillers only: decap cells placed after routing can break spacing to wires
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
source $::env(PNR_CHECKS)
layout_wiring_check
layout_rule_check $::env(OUT_DIR)/routed_drc.rpt

write_db $::env(OUT_DIR)/routed.odb
write_def $::env(OUT_DIR)/routed.def
write_verilog $::env(OUT_DIR)/routed.v

# timing on extracted wires, at each corner loaded
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT_DIR)/routed.spef
set report $::env(OUT_DIR)/routed_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_clock_skew -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 >> $report
report_design_area >> $report
