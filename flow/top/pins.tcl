set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]

proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# even spread over a span, alternating layers
proc spread_pins {names layers edge low high} {
  global die_right
  set count [llength $names]
  set step [expr {($high - $low) / max($count - 1, 1)}]
  set index 0
  foreach name $names {
    set position [expr {$low + $index * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      west { set location [list 0 $position] }
      east { set location [list $die_right $position] }
      south { set location [list $position 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# ingress on the west edge, over most of the height
set edge_low 8.0
set edge_high [expr {$die_top - 8.0}]
spread_pins [ports_matching {^ingress_}] {M4 M6} west $edge_low $edge_high

# egress data level with the partition pins that carry each lane, so that the
# station, fifo and egress register of a bit line up across the east strip;
# lanes 0 and 1 come from p0 and p1 through the feedthroughs of p2 and p3
proc pin_level {inst_name pin_name} {
  set block [ord::get_db_block]
  set box [[[$block findInst $inst_name] findITerm $pin_name] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
}

set lane_sources [list \
  [list [lindex $partitions 2] ft_out 1] \
  [list [lindex $partitions 3] ft_out 1] \
  [list [lindex $partitions 2] out_data 0] \
  [list [lindex $partitions 3] out_data 0]]
set lane 0
foreach source $lane_sources {
  lassign $source inst_name bus first
  for {set bit 0} {$bit < 128} {incr bit} {
    set y [pin_level $inst_name "$bus\[[expr {$bit + $first}]\]"]
    set name "egress_data\[[expr {128 * $lane + $bit}]\]"
    place_pin -pin_name $name -layer M6 -location [list $die_right $y] -force_to_die_boundary
  }
  incr lane
}

# egress control at the horizontal channel, between the north and south lanes
set control [ports_matching {^egress_(valid|ready|first|last|lane_valid)}]
set middle [expr {$partition_north - $channel_width / 2.0}]
set half [expr {0.5 * [llength $control] / 2.0}]
spread_pins $control {M4 M6} east [expr {$middle - $half}] [expr {$middle + $half}]

# register port, resets and scan on the south edge under the west strip
set south_pins [concat \
  [ports_matching {^reg_}] \
  [ports_matching {^rst_n$}] \
  [ports_matching {^scan_}]]
spread_pins $south_pins {M5} south [expr {$core_left + 2.0}] [expr {$core_left + $west_width - 2.0}]

# clock in the middle of the vertical channel
set clock_x [expr {$partition_west + $partition_width + $channel_width / 2.0}]
place_pin -pin_name clk -layer M5 -location [list $clock_x 0] -force_to_die_boundary
