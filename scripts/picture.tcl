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

# placement density on a 1 um grid, macros and pins, without wires
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
gui::set_heatmap Placement GridX 1
gui::set_heatmap Placement GridY 1
gui::set_heatmap Placement ShowLegend 0
gui::set_heatmap Placement rebuild
foreach {control visible} {
  "Layers/*" true
  "Shape Types/Routing/*" false
  "Shape Types/Pins" false
  "Nets/*" false
  "Instances/*" true
  "Instances/Physical/*" false
  "Misc/Instances/Names" false
  "Misc/Instances/Pins" false
  "Misc/Scale bar" true
  "Tracks/*" false
  "Heat Maps/Placement Density" true
} {
  gui::set_display_controls $control visible $visible
}
save_image -resolution [expr {$width / $::env(WIDTH)}] -area [list 0 0 $width $height] $::env(PNG)
