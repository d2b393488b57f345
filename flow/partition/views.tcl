source $::env(FLOW_DIR)/common/libraries.tcl
read_db $::env(OUT_DIR)/final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(OUT_DIR)/final.spef

# one corner is loaded, so the model holds that corner's delays alone
set corner $::env(CORNERS)
write_timing_model -cell_name qrd_partition -library_name qrd_partition_$corner $::env(LIB_FILE)
