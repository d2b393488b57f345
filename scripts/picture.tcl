set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
if {[info exists ::env(EXTRA_LEF)]} {
  foreach lef $::env(EXTRA_LEF) {
    read_lef $lef
  }
}
read_def $::env(DEF)

# routed wires on the upper layers, macros and cells, without fill
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
foreach {control visible} {
  "Layers/*" false
  "Layers/M4" true
  "Layers/M5" true
  "Layers/M6" true
  "Layers/M7" true
  "Shape Types/Routing/*" true
  "Shape Types/Pins" false
  "Nets/*" true
  "Nets/Power" false
  "Nets/Ground" false
  "Instances/*" true
  "Instances/Physical/*" false
  "Misc/Instances/Names" false
  "Misc/Instances/Pins" false
  "Misc/Scale bar" true
  "Tracks/*" false
} {
  gui::set_display_controls $control visible $visible
}
save_image -resolution [expr {$width / $::env(WIDTH)}] -area [list 0 0 $width $height] $::env(PNG)
