# scan_shift times reg_clk and clk together, and the clk tree, balanced to the
# partitions' internal latency, reaches the register block about 330 ps after
# the reg_clk tree reaches the front end, which shift hold cannot absorb; a
# chain of buffers at the reg_clk root delays that whole tree to match
proc mean_rise_arrival {clock cells} {
  # the slow corner, the first loaded
  set scene {}
  if {[llength $::corners] > 1} {
    set scene [list -scene [lindex $::corners 0]]
  }
  set total 0.0
  set count 0
  foreach pin [get_pins -of_objects [get_cells $cells] -filter "is_register_clock == 1"] {
    with_output_to_variable text {report_arrival {*}$scene -digits 1 $pin}
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      set total [expr {$total + ($early + $late) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    error "no $clock register clock pins in $cells"
  }
  return [expr {$total / $count}]
}

set block [ord::get_db_block]
set db [ord::get_db]
set port [$block findBTerm $::env(BALANCE_CLOCK)]
set master [$db findMaster BUFx4f_ASAP7_75t_L]
set pin_box [[lindex [$port getBPins] 0] getBBox]
set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set y [expr {[$pin_box yMax] + 2 * [$block getDbUnitsPerMicron]}]

estimate_parasitics -placement
set target [mean_rise_arrival $::env(BALANCE_TO) $::env(BALANCE_TO_CELLS)]
set arrival [mean_rise_arrival $::env(BALANCE_CLOCK) $::env(BALANCE_CLOCK_CELLS)]
set stages 0
while {$arrival < $target - 15.0 && $stages < 40} {
  set net [$port getNet]
  set loads [$net getITerms]
  set inst [odb::dbInst_create $block $master clock_balance_$stages]
  set out [odb::dbNet_create $block $::env(BALANCE_CLOCK)_delayed_$stages]
  $out setSigType CLOCK
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out
  incr stages
  estimate_parasitics -placement
  set arrival [mean_rise_arrival $::env(BALANCE_CLOCK) $::env(BALANCE_CLOCK_CELLS)]
}
global_connect
set_dont_touch [get_cells clock_balance_*]
puts [format "clock balance: %d stages, %s at %.1f ps against %s at %.1f ps" \
  $stages $::env(BALANCE_CLOCK) $arrival $::env(BALANCE_TO) $target]
