source $::env(FLOW_DIR)/common/libraries.tcl
read_db $::env(LAYOUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_thread_count $::env(THREADS)
estimate_parasitics -placement

# The clock toggles twice a period and data pins at a flat rate. The timer
# takes a gated clock for the clock itself, so where ACTIVITY names a sign-off
# run's activity file, each gated branch is also weighed by its gate's share
# of enabled cycles on the workload.
set_power_activity -global -activity 0.1
set shares [dict create]
if {[info exists ::env(ACTIVITY)] && $::env(ACTIVITY) ne ""} {
  set activity [open $::env(ACTIVITY)]
  set clock_rate {}
  while {[gets $activity line] >= 0} {
    if {[regexp {^set "::so::activity\(clk\)" \{(\S+) } $line -> rate]} {
      set clock_rate $rate
    } elseif {[regexp {^set "::so::activity\((.*)\.GCLK\)" \{(\S+) } $line -> name rate]} {
      dict set shares [string map {\\ {}} $name] $rate
    }
  }
  close $activity
  dict for {name rate} $shares {
    dict set shares $name [expr {$rate / $clock_rate}]
  }
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# the tree from the clock port: buffers, gates and the sinks that they reach
set block [ord::get_db_block]
set tree_cells [dict create]
set level_of [dict create]
set clock_ports {}
set nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports $source
    lappend nets [list [[$block findBTerm [get_full_name $source]] getNet] 0 {}]
  }
}
while {[llength $nets]} {
  lassign [lindex $nets 0] net level gated
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV)} $master] || [string match ICG* $master]} {
      set is_gate [string match ICG* $master]
      set depth [expr {$is_gate ? $level : $level + 1}]
      dict set tree_cells [$inst getName] [list $master $depth $gated $is_gate 0]
      set gate_name [string map {\\ {}} [$inst getName]]
      if {$is_gate && [dict size $shares] && ![dict exists $shares $gate_name]} {
        error "clock power: $::env(ACTIVITY) gives no rate for the gated clock of $gate_name"
      }
      lappend nets [list [[output_iterm $inst] getNet] $depth [expr {$is_gate ? $gate_name : $gated}]]
    } else {
      dict incr level_of $level
      foreach driver [$net getITerms] {
        set name [[$driver getInst] getName]
        if {[$driver isOutputSignal] && [dict exists $tree_cells $name]} {
          dict set tree_cells $name [lreplace [dict get $tree_cells $name] 4 4 1]
        }
      }
    }
  }
}

# power of each tree cell, its output net's switching included, and the same
# weighed by the enabled share of the gate above it
set scene [sta::cmd_scene]
set classes [dict create]
set masters [dict create]
set depths [dict create]
foreach name [dict keys $tree_cells] {
  lassign [dict get $tree_cells $name] master depth gated is_gate leaf
  lassign [sta::instance_power [get_cells $name] $scene] internal switching leakage total
  set share 1.0
  set gate_name [string map {\\ {}} $name]
  if {$is_gate} {
    set class gate
    if {[dict exists $shares $gate_name]} {
      set share [dict get $shares $gate_name]
    }
    set weighed [expr {$internal + $leakage + $share * $switching}]
  } else {
    set class [expr {$gated ne {} ? "below" : "above"}]_[expr {$leaf ? "leaf" : "upper"}]
    if {$gated ne {} && [dict exists $shares $gated]} {
      set share [dict get $shares $gated]
    }
    set weighed [expr {$leakage + $share * ($internal + $switching)}]
  }
  dict incr masters "$class $master"
  if {$gated eq {} && !$is_gate} {
    if {![dict exists $depths $depth]} {
      dict set depths $depth {0 0.0 0 0}
    }
    lassign [dict get $depths $depth] count power leaves fanout
    set net [[output_iterm [$block findInst $name]] getNet]
    dict set depths $depth [list [incr count] [expr {$power + $total}] [expr {$leaves + $leaf}] \
      [expr {$fanout + [llength [$net getITerms]] - 1}]]
  }
  if {![dict exists $classes $class]} {
    dict set classes $class {cells 0 internal 0.0 switching 0.0 total 0.0 weighed 0.0}
  }
  foreach {key value} [list cells 1 internal $internal switching $switching total $total weighed $weighed] {
    dict set classes $class $key [expr {[dict get $classes $class $key] + $value}]
  }
}

# arrivals and slews at this corner, at the sinks of clk and every tree pin;
# registers and srams, and a hardened block's clock pin
set sinks [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm clk] ne "NULL"} {
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == clk"]
    dict set sinks [get_full_name $pin] $pin
  }
}
set sinks [dict values $sinks]
set late {}
set early {}
foreach pin $sinks {
  lappend late [get_property $pin arrival_max_rise]
  lappend early [get_property $pin arrival_min_rise]
}

# worst slew at the pins of tree cells above every gate, of gates and the
# cells below them, and of the sinks
set worst [dict create above {0.0 {}} below {0.0 {}} sink {0.0 {}}]
foreach pin [get_fanout -from $clock_ports -flat] {
  if {[get_property $pin is_port]} continue
  set name [get_full_name [get_cells -of_objects $pin]]
  if {![dict exists $tree_cells $name]} {
    set part sink
  } else {
    lassign [dict get $tree_cells $name] master depth gated is_gate
    set part [expr {$gated eq {} && !$is_gate ? "above" : "below"}]
  }
  set slew [get_property $pin slew_max]
  if {$slew > [lindex [dict get $worst $part] 0]} {
    dict set worst $part [list $slew [get_full_name $pin]]
  }
}
set worst_slew 0.0
set worst_pin {}
dict for {part figure} $worst {
  if {[lindex $figure 0] > $worst_slew} {
    lassign $figure worst_slew worst_pin
  }
}

set report [open $::env(REPORT) w]
puts $report "layout $::env(LAYOUT) corners $corners"
puts $report [format "sinks %d insertion %.1f to %.1f ps mean %.1f skew %.1f ps worst tree slew %.1f ps at %s" \
  [llength $sinks] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] \
  [expr {[::tcl::mathop::+ {*}$late] / [llength $late]}] \
  [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}] $worst_slew $worst_pin]
puts $report "sink levels (buffers from the port): [lsort -integer -stride 2 $level_of]"
dict for {part figure} $worst {
  puts $report [format "worst slew %s %.1f ps at %s" $part {*}$figure]
}
puts $report [format "late spread %.1f ps" [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]]
puts $report "class\tcells\tinternal_mw\tswitching_mw\ttotal_mw\tweighed_mw"
set tree_total 0.0
set tree_weighed 0.0
foreach class [lsort [dict keys $classes]] {
  set figures [dict get $classes $class]
  puts $report [format "%s\t%d\t%.3f\t%.3f\t%.3f\t%.3f" $class [dict get $figures cells] \
    [expr {[dict get $figures internal] * 1e3}] [expr {[dict get $figures switching] * 1e3}] \
    [expr {[dict get $figures total] * 1e3}] [expr {[dict get $figures weighed] * 1e3}]]
  set tree_total [expr {$tree_total + [dict get $figures total]}]
  set tree_weighed [expr {$tree_weighed + [dict get $figures weighed]}]
}
puts $report [format "tree\t%d\t\t\t%.3f\t%.3f" [dict size $tree_cells] [expr {$tree_total * 1e3}] [expr {$tree_weighed * 1e3}]]
puts $report "gated branches weighed by [dict size $shares] gate shares"
puts $report "depth above every gate\tcells\ttotal_mw\tleaves\tmean_fanout"
foreach depth [lsort -integer [dict keys $depths]] {
  lassign [dict get $depths $depth] count power leaves fanout
  puts $report [format "%d\t%d\t%.3f\t%d\t%.1f" $depth $count [expr {$power * 1e3}] $leaves [expr {double($fanout) / $count}]]
}
foreach key [lsort [dict keys $masters]] {
  puts $report "cells $key [dict get $masters $key]"
}
close $report
report_power -digits 4 >> $::env(REPORT)
