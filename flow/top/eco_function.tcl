source $::env(FLOW_DIR)/common/libraries.tcl
read_db $::env(START_DIR)/final.odb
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
read_spef $::env(START_DIR)/final.spef
source $::env(ECO_STEPS)

set block [ord::get_db_block]
set db [ord::get_db]

# places before the change, to count what moved; fillers give way to new cells
# and are laid again at the end, so they are counted apart
set start_places {}
set start_fillers 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    incr start_fillers
    continue
  }
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# edits from the cone copy
set new_cells {}
set touched_nets {}

proc eco_find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name"
  }
  return $inst
}

proc eco_find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc eco_net {name} {
  odb::dbNet_create $::block $name
}

proc eco_cell {name master_name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  odb::dbInst_create $::block $master $name
  lappend ::new_cells $name
}

proc eco_register {name master_name neighbour} {
  eco_cell $name $master_name
}

proc eco_connect {inst_name pin net_name} {
  set net [eco_find_net $net_name]
  set iterm [[eco_find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin on $inst_name"
  }
  $iterm connect $net
  dict set ::touched_nets $net_name 1
}

proc eco_disconnect {inst_name pin} {
  set iterm [[eco_find_inst $inst_name] findITerm $pin]
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    dict set ::touched_nets [$net getName] 1
  }
  $iterm disconnect
}

proc eco_remove {inst_name} {
  set inst [eco_find_inst $inst_name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set ::touched_nets [$net getName] 1
    }
  }
  odb::dbInst_destroy $inst
  lappend ::removed_cells $inst_name
}

set removed_cells {}
eco_open
source $::env(EDITS)

# supplies of the new cells, and nets that lost every pin
global_connect
set dead_nets 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched_nets $name
    incr dead_nets
  }
}

# A new cell starts at the middle of the drivers of its inputs and the loads
# of its output. A leaf net of the cone can have hundreds of loads, so only
# its driver counts. Cells of a chain follow in later passes.
for {set pass 0} {$pass < 4} {incr pass} {
  foreach name $new_cells {
    set inst [$block findInst $name]
    if {[$inst isPlaced]} {
      continue
    }
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || ![$other_inst isPlaced]} {
          continue
        }
        if {[$iterm isInputSignal] && ![$other isOutputSignal]} {
          continue
        }
        lassign [$other_inst getLocation] other_x other_y
        incr x $other_x
        incr y $other_y
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
      $inst setPlacementStatus PLACED
    }
  }
}

# Only the new cells are placed, with every other cell locked where it is,
# and only the changed nets are routed. dont_touch keeps repair to the new
# cells and the changed nets; the router may still shift segments of other
# wires to make way.
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
unset_dont_touch [get_cells $new_cells]
foreach name [dict keys $touched_nets] {
  unset_dont_touch [get_nets $name]
}
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]]} {
    dict set held [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
eco_place_route $platform/rcx_patterns.rules

# timing on the changed wires, then hold in shift
unset_dont_use [get_lib_cells HB*]
eco_repair $platform/rcx_patterns.rules $::env(HOLD_MARGIN)
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
eco_repair $platform/rcx_patterns.rules $::env(HOLD_MARGIN)
set_dont_use [get_lib_cells HB*]
dict for {name status} $held {
  [$block findInst $name] setPlacementStatus $status
}
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
eco_check_wiring
detailed_route -check_only -output_drc $::env(OUT_DIR)/final_drc.rpt

# what the change did to the base layers
set added 0
set resized 0
set moved 0
set fillers 0
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    incr fillers
    continue
  }
  if {![dict exists $start_places $name]} {
    incr added
    continue
  }
  dict set kept $name 1
  lassign [dict get $start_places $name] x y orient master
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
  lassign [$inst getLocation] new_x new_y
  if {$new_x != $x || $new_y != $y || [$inst getOrient] ne $orient} {
    incr moved
    puts "eco moved $name from $x $y to $new_x $new_y"
  }
  if {[[$inst getMaster] getName] ne $master} {
    puts "eco resized $name from $master to [[$inst getMaster] getName]"
  }
}
set removed 0
dict for {name place} $start_places {
  if {![dict exists $kept $name]} {
    incr removed
  }
}
puts "eco cells: $added added, $removed removed, $resized resized, $moved moved, [llength $new_cells] copied, [llength $removed_cells] swept, $dead_nets nets deleted"
puts "eco fillers: $start_fillers before, $fillers after"

write_db $::env(OUT_DIR)/final.odb
write_def $::env(OUT_DIR)/final.def
write_verilog $::env(OUT_DIR)/final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT_DIR)/final.spef
set report $::env(OUT_DIR)/shift_timing.rpt
report_worst_slack -min -digits 1 > $report
report_tns -min -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 >> $report

read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set report $::env(OUT_DIR)/final_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 >> $report
report_design_area >> $report
