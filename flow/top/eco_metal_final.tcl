source $::env(FLOW_DIR)/common/libraries.tcl
read_def $::env(OUT_DIR)/final.def
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
set_thread_count $::env(THREADS)
set block [ord::get_db_block]

check_placement -verbose
source $::env(PNR_CHECKS)
layout_wiring_check
check_antennas -report_file $::env(OUT_DIR)/antenna.rpt
layout_rule_check $::env(OUT_DIR)/final_drc.rpt

write_db $::env(OUT_DIR)/final.odb
write_verilog $::env(OUT_DIR)/final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT_DIR)/final.spef
foreach corner $corners {
  read_spef -corner $corner $::env(OUT_DIR)/final.spef
}
set report $::env(OUT_DIR)/final_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 >> $report

# the changed nets' paths, through each pin of the spares in use
set report $::env(OUT_DIR)/eco_paths.rpt
set out [open $report w]
close $out
set spares [open $::env(OUT_DIR)/spares_used.tsv]
gets $spares header
while {[gets $spares line] >= 0} {
  set name [lindex [split $line \t] 2]
  foreach delay {max min} {
    report_checks -path_delay $delay -through [get_pins $name/*] -digits 1 -fields {slew cap} >> $report
  }
}
close $spares

read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
set report $::env(OUT_DIR)/shift_timing.rpt
report_worst_slack -min -digits 1 > $report
report_tns -min -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 >> $report
