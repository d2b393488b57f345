source $::env(FLOW_DIR)/common/libraries.tcl
read_db $::env(OUT_DIR)/final.odb

# abstract of the routed partition, with its real pins and supply straps
write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)
