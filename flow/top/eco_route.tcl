# Routing of the changed nets alone, in a scratch session from the patched
# DEF. Every other net is made special, with its shapes as special wires, so
# that the router neither moves nor reroutes it. Only the changed nets' wiring
# is taken from this session (scripts/def_splice.py).
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
foreach lef $::env(EXTRA_LEF) {
  read_lef $lef
}
read_def $::env(OUT_DIR)/patched.def
set block [ord::get_db_block]
set_thread_count $::env(THREADS)

set changed {}
set list [open $::env(OUT_DIR)/nets.txt]
while {[gets $list line] >= 0} {
  dict set changed [lindex [split $line \t] 0] 1
}
close $list

set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  $net setSpecial
  incr held
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
}
puts "eco route: $held nets held, [dict size $changed] to route"

set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
global_route -allow_congestion -verbose
detailed_route -output_drc $::env(OUT_DIR)/route_drc.rpt -verbose 1
write_def $::env(OUT_DIR)/routed_changes.def
