source $::env(FLOW_DIR)/common/libraries.tcl
read_db $::env(OUT_DIR)/routed.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_thread_count $::env(THREADS)

# The routed database holds only the libraries that it was built with, so the
# R masters are added to it here.
set db [ord::get_db]
if {[$db findLib asap7sc7p5t_28_R_1x_220121a] eq "NULL"} {
  read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
}

# parasitics for each corner
if {[llength $::corners] > 1} {
  foreach corner $::corners {
    read_spef -corner $corner $::env(OUT_DIR)/routed.spef
  }
} else {
  read_spef $::env(OUT_DIR)/routed.spef
}

set block [ord::get_db_block]
set setup_margin $::env(SETUP_MARGIN)
set hold_margin $::env(HOLD_MARGIN)
set slowdown $::env(VT_SLOWDOWN)
set path_delay $::env(VT_PATH_DELAY)
# A swap slows a path by VT_SLOWDOWN of the delay in its swapped cells, so a
# cell passes where its slack covers the margin and that loss on the share of
# its path's delay that its flavour is allowed (Layout flow, section Vt recovery).
set threshold [dict create]
foreach flavour {L SL} share [list $::env(VT_SHARE_L) $::env(VT_SHARE_SL)] {
  set swapped_slowdown [expr {$slowdown * $share}]
  dict set threshold $flavour [expr {($setup_margin + $swapped_slowdown * $path_delay) / (1.0 + $swapped_slowdown)}]
}

proc logic_leakage {} {
  with_output_to_variable text {report_power -corner [lindex $::corners 0] -digits 6}
  regexp -line {^Macro\s+\S+\s+\S+\s+(\S+)} $text -> macro
  regexp -line {^Total\s+\S+\s+\S+\s+(\S+)} $text -> total
  return [expr {($total - $macro) * 1e3}]
}

proc timing_figures {} {
  return [lmap value [list [sta::worst_slack_cmd max] [sta::total_negative_slack_cmd max] \
    [sta::worst_slack_cmd min] [sta::total_negative_slack_cmd min]] { sta::format_time $value 2 }]
}

proc flavour_counts {} {
  set counts [dict create L 0 R 0 SL 0 other 0]
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
      dict incr counts $flavour
    } else {
      dict incr counts other
    }
  }
  return $counts
}

proc cell_slack {name} {
  set slack 1e30
  foreach pin [get_pins -quiet -of_objects [get_cells $name]] {
    set pin_slack [get_property $pin slack_max]
    if {$pin_slack eq "" || $pin_slack eq "INF" || abs($pin_slack) > 1e29} {
      continue
    }
    set slack [expr {min($slack, $pin_slack)}]
  }
  return $slack
}

# L and R, and SL and L, of one cell must share the footprint and the pin shapes
proc pin_shapes {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

set same_shapes [dict create]
proc slower_master {master} {
  if {![regexp {^(\w+)_ASAP7_75t_(L|SL)$} [$master getName] -> base flavour]} {
    return NULL
  }
  set target [$::db findMaster ${base}_ASAP7_75t_[dict get {L R SL L} $flavour]]
  if {$target eq "NULL"} {
    return NULL
  }
  set key [$master getName]
  if {![dict exists $::same_shapes $key]} {
    dict set ::same_shapes $key [expr {[pin_shapes $master] eq [pin_shapes $target]}]
  }
  return [expr {[dict get $::same_shapes $key] ? $target : "NULL"}]
}

# figures before
set leakage_before [logic_leakage]
set timing_before [timing_figures]
set counts_before [flavour_counts]
set hold_before [dict create]
foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000000 -endpoint_path_count 1] {
  dict set hold_before [get_full_name [get_property $path endpoint]] [get_property $path slack]
}

# candidates, without tree cells, clock gates, latches, ties, spares and fill
set swapped [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[regexp {^(ICG|TIE|DLL|DHL|TAPCELL|FILLER|DECAP)} [$master getName]] || [string match spare_* $name] || [$inst isDoNotTouch]} {
    continue
  }
  set clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  if {$clock} {
    continue
  }
  set target [slower_master $master]
  if {$target eq "NULL"} {
    continue
  }
  set slack [cell_slack $name]
  if {$slack > 1e29} {
    continue
  }
  set flavour [expr {[string match *_ASAP7_75t_SL [$master getName]] ? "SL" : "L"}]
  if {$slack > [dict get $threshold $flavour]} {
    dict set swapped $name $master
  }
}
dict for {name master} $swapped {
  [$block findInst $name] swapMaster [slower_master $master]
}
set swap_count [dict size $swapped]
puts [format "vt recovery: %d cells swapped, L above %.1f ps, SL above %.1f ps" $swap_count \
  [dict get $threshold L] [dict get $threshold SL]]

# Put back in rounds. A setup path under the margin gives back its swapped
# cells, the most delay for the least leakage first, until their estimated
# gain covers its shortfall, and a new hold miss gives back its capture flop.
# After VT_ROUNDS rounds a path that still misses gives back every swapped
# cell on it.
proc put_back {name} {
  [$::block findInst $name] swapMaster [dict get $::swapped $name]
  dict unset ::swapped $name
}

# An SL cell leaks about ten times its L twin, and an L cell ten times its R
# twin, so an SL to L swap is worth about ten L to R swaps of the same delay.
proc swap_value {name} {
  return [expr {[string match *_ASAP7_75t_SL [[dict get $::swapped $name] getName]] ? 10.0 : 1.0}]
}

proc path_stages {path} {
  set stages {}
  set previous_pin ""
  set previous_arrival 0.0
  foreach point [get_property $path points] {
    set pin [get_full_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    set inst_name [file dirname $pin]
    if {$previous_pin ne "" && [file dirname $previous_pin] eq $inst_name && [dict exists $::swapped $inst_name]} {
      set delay [expr {$arrival - $previous_arrival}]
      lappend stages [list $inst_name $delay [expr {$delay / [swap_value $inst_name]}]]
    }
    set previous_pin $pin
    set previous_arrival $arrival
  }
  set end_inst [file dirname [get_full_name [get_property $path endpoint]]]
  if {[dict exists $::swapped $end_inst]} {
    lappend stages [list $end_inst 0.0 0.0]
  }
  return [lsort -real -decreasing -index 2 $stages]
}

# An R cell drives more weakly, so a pin over its slew or capacitance limit
# gives back the swapped cell that drives it.
# Sign-off's extraction read two scan enable pins 0.2 ps over the kit's
# 320 ps slew limit where the flow read them under it, so swapped drivers
# are held to 95% of that limit.
set_max_transition 304 [current_design]

proc limit_drivers {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators -digits 2}
  set drivers {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pins [get_pins -quiet $pin_name]
    if {[llength $pins] == 1 && [get_property $pins direction] ne "output"} {
      set pins [get_pins -quiet -of_objects [get_nets -of_objects $pins] -filter "direction == output"]
    }
    foreach pin $pins {
      set inst_name [file dirname [get_full_name $pin]]
      if {[dict exists $::swapped $inst_name]} {
        lappend drivers $inst_name
      }
    }
  }
  return $drivers
}

set put_back_count 0
set rounds 0
set partial_rounds $::env(VT_ROUNDS)
set gain_share [expr {$slowdown / (1.0 + $slowdown)}]
while {1} {
  incr rounds
  set back {}
  foreach path [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 1000000 -endpoint_path_count 1] {
    set shortfall [expr {$setup_margin - [get_property $path slack] + 0.5}]
    set gain 0.0
    foreach stage [path_stages $path] {
      lassign $stage inst_name delay
      lappend back $inst_name
      set gain [expr {$gain + $gain_share * $delay}]
      if {$rounds <= $partial_rounds && $gain >= $shortfall} {
        break
      }
    }
  }
  foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    if {[dict exists $hold_before $endpoint] && [get_property $path slack] >= [dict get $hold_before $endpoint] - 0.05} {
      continue
    }
    set end_inst [file dirname $endpoint]
    if {[dict exists $swapped $end_inst]} {
      lappend back $end_inst
    }
  }
  lappend back {*}[limit_drivers]
  set back [lsort -unique $back]
  puts "vt recovery: round $rounds puts back [llength $back]"
  if {[llength $back] == 0} {
    break
  }
  foreach inst_name $back {
    put_back $inst_name
  }
  incr put_back_count [llength $back]
}

# figures after, on the same parasitics
set leakage_after [logic_leakage]
set timing_after [timing_figures]
set counts_after [flavour_counts]
set l_to_r 0
set sl_to_l 0
dict for {name master} $swapped {
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr sl_to_l
  } else {
    incr l_to_r
  }
}

proc slvt_share {counts} {
  set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
  return [expr {100.0 * [dict get $counts SL] / $total}]
}

set report [open $::env(OUT_DIR)/vt_recovery.rpt w]
puts $report [format "threshold_ps L %.1f SL %.1f" [dict get $threshold L] [dict get $threshold SL]]
puts $report "swapped $swap_count"
puts $report "put_back $put_back_count"
puts $report "rounds $rounds"
puts $report "kept_l_to_r $l_to_r"
puts $report "kept_sl_to_l $sl_to_l"
puts $report [format "leakage_ss_mw %.4f %.4f" $leakage_before $leakage_after]
foreach figure {setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps} before $timing_before after $timing_after {
  puts $report [format "%s %.1f %.1f" $figure $before $after]
}
puts $report [format "slvt_share_percent %.2f %.2f" [slvt_share $counts_before] [slvt_share $counts_after]]
puts $report "cells_before $counts_before"
puts $report "cells_after $counts_after"
close $report

lassign $timing_before setup_before - hold_before_wns
lassign $timing_after setup_after - hold_after_wns
if {$setup_after < min($setup_before, $setup_margin) - 0.05 || $hold_after_wns < min($hold_before_wns, $hold_margin) - 0.05} {
  puts "vt recovery: timing worse than before the stage"
  exit 1
}
if {[slvt_share $counts_after] > [slvt_share $counts_before]} {
  puts "vt recovery: slvt share rose"
  exit 1
}

# Fill again with the R fillers too, since each gap takes the flavour of the
# cells beside it. The wires are untouched, so the routed parasitics serve
# unchanged.
remove_fillers
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
source $::env(PNR_CHECKS)
layout_wiring_check
layout_rule_check $::env(OUT_DIR)/final_drc.rpt

write_db $::env(OUT_DIR)/final.odb
write_def $::env(OUT_DIR)/final.def
write_verilog $::env(OUT_DIR)/final.v
file copy -force $::env(OUT_DIR)/routed.spef $::env(OUT_DIR)/final.spef

set report $::env(OUT_DIR)/final_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_clock_skew -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 >> $report
report_design_area >> $report
