# The tree builder leaves some nets that run far to a few leaf buffers, where
# the slew at the far loads exceeds the clock pins' limit once routed. A
# driver whose loads see more than CLOCK_SLEW_AIM at the slow corner gets the
# next larger buffer, and a clock gate that drives such a net gets a strong
# buffer behind it, since the gates' own sizes have no model in the benches.
# BUFx24 serves the gated roots of the release 1.2 top, where a BUFx16f drove
# two branches 92 um to either side and read 62.3 ps at SS once routed
set buffer_sizes {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L \
  BUFx24_ASAP7_75t_L}
set slew_aim $::env(CLOCK_SLEW_AIM)
set gate_buffer_master BUFx12f_ASAP7_75t_L
if {[info exists ::env(CLOCK_GATE_BUFFER)]} {
  set gate_buffer_master $::env(CLOCK_GATE_BUFFER)
}
set block [ord::get_db_block]
set db [ord::get_db]

proc worst_load_slew {driver} {
  set worst 0.0
  set net [get_nets -of_objects $driver]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

set resized 0
set gate_buffers 0
set buffers_moved 0
set gate_buffer_of [dict create]
set move_gate_buffers [expr {[info exists ::env(CLOCK_GATE_BUFFER_MOVES)] && $::env(CLOCK_GATE_BUFFER_MOVES)}]
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set changed 0
  foreach cell [concat [get_cells -quiet clkbuf*] [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]] {
    set master [get_property $cell ref_name]
    set is_gate [string match ICG* $master]
    set driver [get_pins -of_objects $cell -filter "direction == output"]
    if {[worst_load_slew $driver] <= $slew_aim} {
      continue
    }
    set inst [$block findInst [get_full_name $cell]]
    if {!$is_gate} {
      set next [lindex $buffer_sizes [expr {[lsearch -exact $buffer_sizes $master] + 1}]]
      if {$next ne {}} {
        $inst swapMaster [$db findMaster $next]
        incr resized
        incr changed
      }
    } elseif {$move_gate_buffers && [dict exists $gate_buffer_of [get_full_name $cell]]} {
      # the gate itself then drives the buffer's input, and a buffer placed
      # far from its gate moves halfway back towards it
      set buffer [dict get $gate_buffer_of [get_full_name $cell]]
      lassign [$inst getLocation] gate_x gate_y
      lassign [$buffer getLocation] buffer_x buffer_y
      $buffer setLocation [expr {($gate_x + $buffer_x) / 2}] [expr {($gate_y + $buffer_y) / 2}]
      incr buffers_moved
      incr changed
    } elseif {$round == 0} {
      # a buffer at the loads' centre takes the net over from the gate
      set net [[$inst findITerm GCLK] getNet]
      set loads {}
      set x 0
      set y 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lassign [[$iterm getInst] getLocation] load_x load_y
          incr x $load_x
          incr y $load_y
          lappend loads $iterm
        }
      }
      if {[llength $loads] == 0} {
        continue
      }
      set name "clock_gate_buffer_${gate_buffers}"
      set buffer [odb::dbInst_create $block [$db findMaster $gate_buffer_master] $name]
      set out [odb::dbNet_create $block "${name}_net"]
      $out setSigType CLOCK
      $buffer setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
      $buffer setPlacementStatus PLACED
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $out
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $out
      dict set gate_buffer_of [get_full_name $cell] $buffer
      incr gate_buffers
      incr changed
    }
  }
  if {$changed == 0} {
    break
  }
}
global_connect
if {$gate_buffers > 0} {
  set_dont_touch [get_cells clock_gate_buffer_*]
}
puts [format "clock slew repair: %d tree buffers resized, %d gate buffers added, %d moves towards their gates, aim %.0f ps" \
  $resized $gate_buffers $buffers_moved $slew_aim]
