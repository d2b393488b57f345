source $::env(FLOW_DIR)/common/libraries.tcl
read_db $::env(OUT_DIR)/final.odb
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $::env(OUT_DIR)/final.spef

set block [ord::get_db_block]
set report [open $::env(CHECK_REPORT) w]

# slack at the slow corner for setup and the fast one for hold
puts $report "setup_slack [sta::format_time [sta::worst_slack_cmd max] 1]"
puts $report "hold_slack [sta::format_time [sta::worst_slack_cmd min] 1]"

# constraints
check_setup -verbose -unconstrained_endpoints > $::env(CHECK_REPORT).unconstrained
set lines 0
set file [open $::env(CHECK_REPORT).unconstrained]
while {[gets $file line] >= 0} {
  if {![regexp {^\s+(\S+)} $line -> name]} {
    continue
  }
  # an input port that drives nothing (an unused address or data bit) is listed
  # too, though no path ends there
  set port [$block findBTerm $name]
  if {$port ne "NULL" && [$port getIoType] eq "INPUT"} {
    set net [$port getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      continue
    }
  }
  # the router's timer lists the reset synchronizers' first stages, whose only
  # bound is a set_max_delay from the reset pins; a pin that some check reaches
  # is constrained
  if {$port eq "NULL" && [string first "/" $name] > 0} {
    set paths [with_output_to_variable text {report_checks -to [get_pins $name] -path_delay max -format end}]
    if {[regexp {\-?[0-9.]+\s+\-?[0-9.]+\s+\-?[0-9.]+\s+\(?(MET|VIOLATED)} $text]} {
      continue
    }
  }
  incr lines
}
close $file
puts $report "unconstrained_endpoints $lines"

# macros inside the core, on the grid, on no other macro
set illegal 0
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] \
      || [$box xMin] % $grid || [$box yMin] % $grid} {
    puts "illegal macro [$inst getName] at [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    incr illegal
  }
}
puts $report "illegal_macros $illegal"

# supplies: every cell's supply pins on their nets, and each net one grid
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "supply $net: $message"
    incr unconnected
  }
}
puts $report "unconnected_supplies $unconnected"

# every signal net with two or more pins carries wire
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts $report "unrouted_nets $unrouted"

# the router's own rule check on the final wires
source $::env(PNR_CHECKS)
layout_rule_check $::env(CHECK_REPORT).drc
set markers 0
set file [open $::env(CHECK_REPORT).drc]
while {[gets $file line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $file
puts $report "router_violations $markers"
close $report
