# trunk: from the clk pin north in the vertical channel to the crossing of the
# channels, where the tree below takes the partitions and both strips, so that
# the strips share the trunk with the partitions
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set port [$block findBTerm clk]
set root_net [$port getNet]
set pin_box [[lindex [$port getBPins] 0] getBBox]
set trunk_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]

set north_bottom 1e9
set south_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "qrd_partition"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set north_bottom [expr {min($north_bottom, [$box yMin] / double($dbu))}]
  } else {
    set south_top [expr {max($south_top, [$box yMax] / double($dbu))}]
  }
}
set center_y [expr {($north_bottom + $south_top) / 2.0}]

# three stations, the last at the crossing; BUFx16f keeps each 75 um stage
# under the slew that the leaves need
set master [$db findMaster BUFx16f_ASAP7_75t_L]
set site_width 0.054
set row_height 0.27
set stations [list 2.0 [expr {$center_y / 2.0}] [expr {$center_y - 1.5}]]
set sinks {}
foreach iterm [$root_net getITerms] {
  lappend sinks $iterm
}

set driven $root_net
set index 0
foreach y $stations {
  set inst [odb::dbInst_create $block $master clock_trunk_$index]
  set net [odb::dbNet_create $block clock_trunk_$index]
  $net setSigType CLOCK
  set x [expr {round(($trunk_x - 0.3) / $site_width) * $site_width}]
  set row_y [expr {round($y / $row_height) * $row_height}]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($row_y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $driven
  [$inst findITerm Y] connect $net
  set driven $net
  incr index
}

foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $driven
}
set trunk_end [$driven getName]
global_connect
puts "clock trunk: [llength $stations] stations to ($trunk_x, $center_y), [llength $sinks] loads on $trunk_end"
