source $::env(FLOW_DIR)/common/libraries.tcl
source $::env(FLOW_DIR)/common/outline.tcl

read_verilog $::env(NETLIST)
link_design qrd_partition

# outline
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $partition_width $partition_height] \
  -core_area [list $partition_margin_x $partition_margin_y \
    [expr {$partition_width - $partition_margin_x}] [expr {$partition_height - $partition_margin_y}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M6 -clock M2-M6

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# result store rams
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend rams [$inst getName]
  }
}
set rams [lsort -dictionary $rams]
if {[llength $rams] != 8} {
  error "expected 8 result store rams, found [llength $rams]"
}

# four back-to-back pairs against the outer (north) edge; the east ram of a pair
# is mirrored to turn its pins towards the next logic column. place_macro moves
# each by a few nm so that its M4 pins meet the tracks, or the router finds no
# access to them
set ram_width 16.72
set ram_height 84.0
set site_width 0.054
set pair_width [expr {2 * $ram_width}]
set column_width [expr {($core_right - $core_left - 4 * $pair_width) / 5.0}]
set ram_y [expr {$core_top - $ram_height}]

# pairs start 2.2 um past an M5 strap pair, so that no strap straddles a ram
# edge, where its vias to the ram's M4 rails fail
set strap_pitch 5.4
set strap_offset 0.3
set strap_start [expr {$core_left + $strap_offset + 2.2}]
for {set pair 0} {$pair < 4} {incr pair} {
  set x [expr {$core_left + ($pair + 1) * $column_width + $pair * $pair_width}]
  set x [expr {$strap_start + round(($x - $strap_start) / $strap_pitch) * $strap_pitch}]
  set x [expr {round($x / $site_width) * $site_width}]
  place_macro -macro_name [lindex $rams [expr {2 * $pair}]] \
    -location [list $x $ram_y] -orientation R0
  place_macro -macro_name [lindex $rams [expr {2 * $pair + 1}]] \
    -location [list [expr {$x + $ram_width}] $ram_y] -orientation MY
}
foreach name $rams {
  [$block findInst $name] setPlacementStatus FIRM
}

# halos and taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $ram_halo -halo_width_y $ram_halo

source $::env(FLOW_DIR)/partition/power_grid.tcl
source $::env(FLOW_DIR)/partition/pins.tcl
source $::env(FLOW_DIR)/common/scan_swap.tcl

write_db $::env(OUT_DIR)/floorplan.odb
write_def $::env(OUT_DIR)/floorplan.def
