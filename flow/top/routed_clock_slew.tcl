source $::env(FLOW_DIR)/common/libraries.tcl
read_db $::env(OUT_DIR)/routed.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
set_thread_count $::env(THREADS)
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
if {[info exists ::env(PLACE_SETTINGS)]} {
  source $::env(PLACE_SETTINGS)
}

# Routed clock nets can read more slew at their far loads than the placement
# estimate of the tree's repair gave, where the router takes a long net
# through many layer changes. A driver whose loads read over
# ROUTED_CLOCK_SLEW_AIM at the slow corner gets the next larger buffer. One that
# is already the largest gets a buffer of its own size halfway to each load
# over the aim, which then drives that load alone on the tree's wide wires.
# One BUFx12f halfway to the loads' centre read 64.8 ps, more than the 60.4 ps
# before it, where the two loads lay 183 um apart on either side.
set buffer_sizes {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L \
  BUFx24_ASAP7_75t_L}
set slew_aim $::env(ROUTED_CLOCK_SLEW_AIM)
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

proc clock_slew_violations {aim} {
  set found [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver {}
    set worst 0.0
    set far {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $aim} {
        lappend far $iterm
        set worst [expr {max($worst, $slew)}]
      }
    }
    if {$driver ne {} && [llength $far] > 0} {
      dict set found [$net getName] [list $driver $worst $far]
    }
  }
  return $found
}

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set before [clock_slew_violations $slew_aim]
follow_edits
set resized 0
set repeaters 0
set new_repeaters {}
dict for {name entry} $before {
  lassign $entry driver worst far
  set master [[$driver getMaster] getName]
  set index [lsearch -exact $buffer_sizes $master]
  if {$index < 0} {
    puts [format "routed clock slew: %s driven by %s (%s) reads %.1f ps, left as it is" $name [$driver getName] $master $worst]
    continue
  }
  if {$index < [llength $buffer_sizes] - 1} {
    $driver swapMaster [$db findMaster [lindex $buffer_sizes [expr {$index + 1}]]]
    incr resized
    continue
  }
  set net [$block findNet $name]
  set rule [$net getNonDefaultRule]
  lassign [$driver getLocation] driver_x driver_y
  foreach iterm $far {
    lassign [[$iterm getInst] getLocation] load_x load_y
    set location [list [expr {($driver_x + $load_x) / 2.0 / $micron}] [expr {($driver_y + $load_y) / 2.0 / $micron}]]
    set load [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set repeater [insert_buffer -buffer_cell [lindex $buffer_sizes end] -load_pins $load -location $location \
      -buffer_name clock_slew_repeater -net_name clock_slew_net]
    lappend new_repeaters $repeater

    # the new net keeps the tree's wide wires
    if {$rule ne "NULL"} {
      [[[$block findInst [get_full_name $repeater]] findITerm Y] getNet] setNonDefaultRule $rule
    }
    puts [format "routed clock slew: %s reads %.1f ps, %s at {%.2f %.2f} now drives %s" $name $worst \
      [get_full_name $repeater] {*}$location [get_full_name $load]]
    incr repeaters
  }
}
if {$resized + $repeaters > 0} {
  follow_edits -detailed -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
}
global_route -end_incremental
foreach repeater $new_repeaters {
  set_dont_touch $repeater
}
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set after [clock_slew_violations $slew_aim]
puts [format "routed clock slew: %d clock nets over %.1f ps at the slow corner, %d drivers resized, %d repeaters, %d nets over after" \
  [dict size $before] $slew_aim $resized $repeaters [dict size $after]]
dict for {name entry} $after {
  puts [format "routed clock slew: %s still reads %.1f ps" $name [lindex $entry 1]]
}

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
source $::env(PNR_CHECKS)
layout_wiring_check
layout_rule_check $::env(OUT_DIR)/clock_repaired_drc.rpt

write_db $::env(OUT_DIR)/clock_repaired.odb
write_def $::env(OUT_DIR)/clock_repaired.def
write_verilog $::env(OUT_DIR)/clock_repaired.v
write_spef $::env(OUT_DIR)/clock_repaired.spef
set report $::env(OUT_DIR)/clock_repaired_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_clock_skew -digits 1 >> $report
