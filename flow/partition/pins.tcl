set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# M6 supply straps, so that no pin lands on one
set strap_spans {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} {
        continue
      }
      lappend strap_spans [list [$box yMin] [$box yMax]]
    }
  }
}

proc free_of_straps {y clearance} {
  global strap_spans dbu
  set low [expr {round(($y - $clearance) * $dbu)}]
  set high [expr {round(($y + $clearance) * $dbu)}]
  foreach span $strap_spans {
    if {$high > [lindex $span 0] && $low < [lindex $span 1]} {
      return 0
    }
  }
  return 1
}

# band slots on M6 tracks, from the top of the band downwards
proc band_slots {top count} {
  set track_offset 0.016
  set track_pitch 0.064
  set step 3
  set slots {}
  set track [expr {int(floor(($top - $track_offset) / $track_pitch))}]
  while {[llength $slots] < $count} {
    set y [expr {$track_offset + $track * $track_pitch}]
    if {[free_of_straps $y 0.15]} {
      lappend slots $y
      incr track -$step
    } else {
      incr track -1
    }
  }
  return $slots
}

proc bus_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# bundles run valid, data, tag on both edges, so that a bus leaving one
# partition's east edge meets the next one's west edge on the same track
set in_bundle [concat in_valid [bus_bits in_data 128] [bus_bits in_tag 14]]
set out_bundle [concat out_valid [bus_bits out_data 128] [bus_bits out_tag 11]]
set ft_in_bundle [bus_bits ft_in 143]
set ft_out_bundle [bus_bits ft_out 143]

set die [$block getDieArea]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set band_a_top [expr {$die_top - 6.0}]
set band_a [band_slots $band_a_top 143]
set band_b_top [expr {[lindex $band_a end] - 4.0}]
set band_b [band_slots $band_b_top 143]

foreach pin $in_bundle y [lrange $band_a 0 [expr {[llength $in_bundle] - 1}]] {
  place_pin -pin_name $pin -layer M6 -location [list 0 $y] -force_to_die_boundary
}
foreach pin $ft_in_bundle y $band_b {
  place_pin -pin_name $pin -layer M6 -location [list 0 $y] -force_to_die_boundary
}
foreach pin $ft_out_bundle y $band_a {
  place_pin -pin_name $pin -layer M6 -location [list $die_right $y] -force_to_die_boundary
}
foreach pin $out_bundle y [lrange $band_b 0 [expr {[llength $out_bundle] - 1}]] {
  place_pin -pin_name $pin -layer M6 -location [list $die_right $y] -force_to_die_boundary
}

# clock and control at the middle of the inner (south) edge, on M5 between straps
set strap_spans {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
        continue
      }
      lappend strap_spans [list [$box xMin] [$box xMax]]
    }
  }
}

proc column_slot {x direction} {
  set track_offset 0.012
  set track_pitch 0.048
  set track [expr {round(($x - $track_offset) / $track_pitch)}]
  while {![free_of_straps [expr {$track_offset + $track * $track_pitch}] 0.15]} {
    incr track $direction
  }
  return [expr {$track_offset + $track * $track_pitch}]
}

set middle [expr {$die_right / 2.0}]
set clock_x [column_slot $middle 1]
place_pin -pin_name clk -layer M5 -location [list $clock_x 0] -force_to_die_boundary

# the clock keeps 1 um free on each side
set west_pins [concat rst_n out_advance scan_en [bus_bits scan_in 8]]
set east_pins [concat credit_return [bus_bits scan_out 8]]
set x [expr {$clock_x - 1.0}]
foreach pin $west_pins {
  set x [column_slot $x -1]
  place_pin -pin_name $pin -layer M5 -location [list $x 0] -force_to_die_boundary
  set x [expr {$x - 0.48}]
}
set x [expr {$clock_x + 1.0}]
foreach pin $east_pins {
  set x [column_slot $x 1]
  place_pin -pin_name $pin -layer M5 -location [list $x 0] -force_to_die_boundary
  set x [expr {$x + 0.48}]
}
