source $::env(FLOW_DIR)/common/libraries.tcl
read_db $::env(START_DIR)/clock_repaired.odb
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
read_spef $::env(START_DIR)/clock_repaired.spef

# The neighbours balance their buses against the block's mean clock arrival,
# over the partitions' registers too, while this level's constraints count
# from the mean over its own registers. The inputs are held to the earlier of
# the two at the fast corner, the one that binds hold.
proc mean_register_arrival {pins scene} {
  set total 0.0
  set count 0
  foreach pin $pins {
    with_output_to_variable text {report_arrival {*}$scene -digits 2 $pin}
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      set total [expr {$total + ($early + $late) / 2.0}]
      incr count
    }
  }
  return [list $count $total]
}

set scene {}
if {[llength $::corners] > 1} {
  set scene [list -scene [lindex $::corners end]]
}
lassign [mean_register_arrival [get_pins -hierarchical */CLK -filter "is_register_clock == 1"] $scene] \
  block_count block_total
set level_mean [expr {$block_total / $block_count}]
set channel [open $::env(PARTITION_CLOCK)]
lassign [read $channel] partition_registers partition_mean
close $channel
foreach partition [get_cells -filter "ref_name == qrd_partition"] {
  lassign [mean_register_arrival [get_pins [get_full_name $partition]/clk] $scene] count total
  set block_total [expr {$block_total + $partition_registers * ($total + $partition_mean)}]
  set block_count [expr {$block_count + $partition_registers}]
}
set block_mean [expr {$block_total / $block_count}]
set shift [expr {max(0.0, $level_mean - $block_mean)}]
puts [format "eco reference: level mean %.1f ps, block mean %.1f ps over %d registers, inputs shifted %.1f ps" \
  $level_mean $block_mean $block_count $shift]

set core [at_mean_arrival clk]
set neighbour_inputs [get_ports {ingress_valid ingress_data[*] ingress_exponent[*] ingress_first ingress_start ingress_last egress_ready}]
set_input_delay {*}$core -min [expr {-$shift}] $neighbour_inputs

# hold repair on the routed wires, with the fillers out of the way
remove_fillers
unset_dont_use [get_lib_cells HB*]
repair_routed_timing -hold_margin $::env(HOLD_MARGIN) \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
set_dont_use [get_lib_cells HB*]
write_db $::env(OUT_DIR)/eco_func.odb
