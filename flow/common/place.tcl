source $::env(FLOW_DIR)/common/libraries.tcl
read_db $::env(OUT_DIR)/floorplan.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_thread_count $::env(THREADS)

# repair keeps off the weak cells and every sequential cell, so that no flop
# leaves the scan set and no clock gate appears
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
if {[info exists ::env(PLACE_SETTINGS)]} {
  source $::env(PLACE_SETTINGS)
}

# global placement
global_placement -timing_driven -density $::env(PLACE_DENSITY) \
  -timing_driven_net_weight_max 10 -timing_driven_nets_percentage 20
source $::env(FLOW_DIR)/common/scan_stitch.tcl
if {[info exists ::env(SPARE_TABLE)]} {
  source $::env(FLOW_DIR)/common/spares.tcl
}

# density caps steer global placement only; the taps under them are fixed
# cells, which legalization and check_placement refuse under a blockage
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# a buffer at every port, which sign-off asks for and repair leaves in place
buffer_ports -inputs -outputs

# the synchronizers' bypass gates keep their shape, so that a held scan_mode
# still cuts the raw reset at them
set bypass_gates [get_cells -quiet *u_bypass_gate]
if {[llength $bypass_gates] > 0} {
  set_dont_touch $bypass_gates
}

# repair and legalization
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
improve_placement

# second repair on the legal placement
estimate_parasitics -placement
repair_timing -setup
if {[info exists ::env(RESTORE_PORT_BUFFERS)]} {
  source $::env(FLOW_DIR)/common/port_buffers.tcl
}
detailed_placement
if {[info exists ::env(SPARE_TABLE)]} {
  source $::env(FLOW_DIR)/common/spares_lock.tcl
}
check_placement -verbose

# results at the slow corner, with the derates and uncertainty of the constraints
estimate_parasitics -placement
set report $::env(OUT_DIR)/placed_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $report
report_design_area >> $report
write_db $::env(OUT_DIR)/placed.odb
write_def $::env(OUT_DIR)/placed.def
