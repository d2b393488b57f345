source $::env(FLOW_DIR)/common/libraries.tcl
read_db $::env(OUT_DIR)/placed.odb
read_sdc $::env(VIEW_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# abstract of the placed partition, with its real pins and supply straps
write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)
write_timing_model -cell_name qrd_partition -library_name qrd_partition_placed_slow $::env(LIB_FILE)
