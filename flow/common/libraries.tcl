set platform $::env(PLATFORM_DIR)

# The R cells are loaded only from the Vt recovery on, so that no stage before
# it can choose them, and the stages that read its layouts are given VT_TAGS.
# Where they are loaded, they stay out of repair too: the recovery places them
# by swapping masters alone.
set vt_tags {L SL}
if {[info exists ::env(VT_TAGS)]} {
  set vt_tags $::env(VT_TAGS)
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_tags {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
if {[info exists ::env(EXTRA_LEF)]} {
  foreach lef $::env(EXTRA_LEF) {
    read_lef $lef
  }
}

# corners: the slow one alone unless CORNERS names more; the first corner
# times setup and the last hold
set corners slow
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
set corner_tags {slow SS typical TT fast FF}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}

# cells before the sram, so that the time unit stays ps
foreach corner $corners {
  set tag [dict get $corner_tags $corner]
  set scope {}
  if {[llength $corners] > 1} {
    set scope [list -corner $corner]
  }
  foreach vt $vt_tags {
    foreach group {AO INVBUF OA SIMPLE} {
      set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
      read_liberty {*}$scope $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_${stamp}.lib.gz
    }
    read_liberty {*}$scope $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }
  read_liberty {*}$scope $platform/lib/NLDM/fakeram_256x128.lib

  # a hardened block's view of this corner, or the slow one when only that is given
  set block_lib {}
  if {[info exists ::env(EXTRA_LIB_$corner)]} {
    set block_lib $::env(EXTRA_LIB_$corner)
  } elseif {[info exists ::env(EXTRA_LIB)] && [llength $corners] == 1} {
    set block_lib $::env(EXTRA_LIB)
  }
  foreach lib $block_lib {
    read_liberty {*}$scope $lib
  }
}

if {"R" in $vt_tags} {
  set_dont_use {*_ASAP7_75t_R}
}
