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

# ingress on the west edge, egress on the east edge, over most of the height
set edge_low 8.0
set edge_high [expr {$die_top - 8.0}]
spread_pins [ports_matching {^ingress_}] {M4 M6} west $edge_low $edge_high
spread_pins [ports_matching {^egress_}] {M4 M6} east $edge_low $edge_high

# register port, resets and scan on the south edge under the west strip
set south_pins [concat \
  [ports_matching {^reg_}] \
  [ports_matching {^rst_n$}] \
  [ports_matching {^scan_}]]
spread_pins $south_pins {M5} south [expr {$core_left + 2.0}] [expr {$core_left + $west_width - 2.0}]

# clock in the middle of the vertical channel
set clock_x [expr {$partition_west + $partition_width + $channel_width / 2.0}]
place_pin -pin_name clk -layer M5 -location [list $clock_x 0] -force_to_die_boundary
