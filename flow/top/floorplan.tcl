source $::env(FLOW_DIR)/common/libraries.tcl
source $::env(FLOW_DIR)/common/outline.tcl

read_verilog $::env(NETLIST)
link_design charoite_qrd

# outline, with the margins on whole sites and rows
set site_width 0.054
set row_height 0.27
set margin_x [expr {round($top_margin / $site_width) * $site_width}]
set margin_y [expr {round($top_margin / $row_height) * $row_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $top_width $top_height] \
  -core_area [list $margin_x $margin_y [expr {$top_width - $margin_x}] [expr {$top_height - $margin_y}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc instances_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# partitions
# p1 and p3 are mirrored about the x axis only, never in y, so that their pin
# bands stay level and a bus crosses the vertical channel on one track
set partitions [instances_of qrd_partition]
if {[llength $partitions] != 4} {
  error "expected 4 partitions, found [llength $partitions]"
}

# origins keep the partitions' M5 and M6 pins on the top's tracks; a mirrored
# partition counts its pins down from its upper edge, hence the offset in y
set m5_pitch 0.048
set m6_pitch 0.064
set m6_offset 0.016
proc snap_down {value pitch {offset 0.0}} {
  return [expr {floor(($value - $offset) / $pitch + 1e-6) * $pitch + $offset}]
}
proc snap_up {value pitch {offset 0.0}} {
  return [expr {ceil(($value - $offset) / $pitch - 1e-6) * $pitch + $offset}]
}
set grid_x [expr {9 * $m5_pitch}]
set partition_west [snap_up [expr {$core_left + $west_width}] $grid_x]
set partition_east [snap_up [expr {$partition_west + $partition_width + $channel_width}] $grid_x]
set partition_north [snap_down [expr {$core_top - $partition_height}] $m6_pitch]
set mirrored_top [snap_up [expr {$core_bottom + $partition_height}] $m6_pitch [expr {2 * $m6_offset}]]
set partition_south [expr {$mirrored_top - $partition_height}]
set places [list \
  [list $partition_west $partition_north R0] \
  [list $partition_west $partition_south MX] \
  [list $partition_east $partition_north R0] \
  [list $partition_east $partition_south MX]]
foreach name $partitions place $places {
  lassign $place x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# channel buffer rams in the west strip
# columns a and b stand back to back, a facing the ingress column at the west
# edge and b the distribution column, with a gap because the placer moves each
# onto its own tracks and abutting M4 shapes then stand too close; c faces the distribution column too, backs
# onto the partitions and leaves the south end to the register block
set rams [instances_of fakeram_256x128]
if {[llength $rams] != 8} {
  error "expected 8 channel buffer rams, found [llength $rams]"
}
set ram_width 16.72
set ram_height 84.0
set ram_gap [expr {2 * $ram_halo}]
set logic_width [expr {($west_width - 3 * $ram_width - $ram_halo - $ram_gap) / 2.0}]
set column_a [expr {$core_left + $logic_width}]
set column_b [expr {$column_a + $ram_width + $ram_gap}]
set column_c [snap_down [expr {$partition_west - $ram_halo - $ram_width}] $site_width]
set columns [list \
  [list $column_a R0] [list $column_a R0] [list $column_a R0] \
  [list $column_b MY] [list $column_b MY] [list $column_b MY] \
  [list $column_c R0] [list $column_c R0]]
set level 0
foreach name $rams column $columns {
  lassign $column x orientation
  set x [snap_up $x $site_width]
  set y [expr {$core_top - ($level % 3 + 1) * $ram_height - ($level % 3) * $ram_gap}]
  set y [snap_down $y $row_height $core_bottom]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [$block findInst $name] setPlacementStatus FIRM
  incr level
}

# register block at the south end of the west strip
# the placer treats a region as a fence: its named registers stay inside, and
# every other cell, the block's own unnamed gates included, stays outside
proc keep_in_region {name pattern box} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box left bottom right top
  odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  puts "region $name: $count instances"
}

set register_top [expr {$core_top - 3 * ($ram_height + $ram_gap)}]
keep_in_region register_block {^u_register_(block|front_end)[./]} \
  [list $core_left $core_bottom [expr {$partition_west - $ram_halo}] $register_top]

# the egress tone count is read by the register block at the far end of the
# die; its flops are held at the crossing of the channels, so that the
# egress_ready input and the counter behind it each get half of the distance.
# The egress port-open flop joins them: it gates egress_valid at the east edge
# from the reset pipeline at the west, and timing-driven placement of release
# 1.2 left it in the west strip, 99.5 ps short at placement.
set crossing_x [expr {$partition_west + $partition_width + $channel_width / 2.0}]
set crossing_y [expr {$partition_north - $channel_width / 2.0}]
keep_in_region tone_count {^(u_result_merge[./]tones_delivered|u_reset_control[./]egress_open)} \
  [list [expr {$crossing_x - 4.0}] [expr {$crossing_y - 2.0}] \
    [expr {$crossing_x + 4.0}] [expr {$crossing_y + 2.0}]]

# channels
# the placer fills the channels with strip logic (the exponent store's flops
# went there), and their wires then crowd the channel beside the west strip;
# a density cap keeps room for repeaters and stations only, and the crossing
# stays open for the tone count
set channel_density 15
set crossing_half 10.0
set channel_south [expr {$partition_south + $partition_height}]
set channel_north $partition_north
set channel_west [expr {$partition_west + $partition_width}]
set channel_east $partition_east
set channel_boxes [list \
  [list $partition_west $channel_south [expr {$crossing_x - $crossing_half}] $channel_north] \
  [list [expr {$crossing_x + $crossing_half}] $channel_south [expr {$partition_east + $partition_width}] $channel_north] \
  [list $channel_west $core_bottom $channel_east [expr {$crossing_y - $crossing_half}]] \
  [list $channel_west [expr {$crossing_y + $crossing_half}] $channel_east $core_top]]
foreach box $channel_boxes {
  lassign $box left bottom right top
  set blockage [odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]]
  $blockage setMaxDensity $channel_density
}

# halos and taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $ram_halo -halo_width_y $ram_halo

source $::env(FLOW_DIR)/top/power_grid.tcl
source $::env(FLOW_DIR)/top/pins.tcl
source $::env(FLOW_DIR)/common/scan_swap.tcl

write_db $::env(OUT_DIR)/floorplan.odb
write_def $::env(OUT_DIR)/floorplan.def
