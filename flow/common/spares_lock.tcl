# spares and revision tie cells fixed where legalization left them

set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# boxes of the cells near a point, the pair's own cells aside
proc boxes_near {block x y reach ignore} {
  set boxes {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] < $x - $reach || [$box xMin] > $x + $reach ||
        [$box yMax] < $y - $reach || [$box yMin] > $y + $reach} {
      continue
    }
    if {[lsearch -exact $ignore [$inst getName]] < 0} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc box_free {boxes left bottom right top} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom} {
      return 0
    }
  }
  return 1
}

# inside the region of the instance's group, where it has one
proc inside_region {inst box} {
  set group [$inst getGroup]
  if {$group eq "NULL" || [$group getRegion] eq "NULL"} {
    return 1
  }
  foreach area [[$group getRegion] getBoundaries] {
    if {[$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax] &&
        [$box yMin] >= [$area yMin] && [$box yMax] <= [$area yMax]} {
      return 1
    }
  }
  return 0
}

proc row_at {block x y width} {
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area yMin] == $y && $x >= [$area xMin] && $x + $width <= [$area xMax]} {
      return $row
    }
  }
  return "NULL"
}

# Each unused revision tie cell goes against the cell that drives its bit, in
# the same row. The pair moves along its row, or to the next rows, until both
# fit on free sites.
set revision_pairs 0
if {[info exists ::env(REVISION_CELLS)]} {
  array unset revision_bit
  array set revision_bit {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match $::env(REVISION_CELLS) $name] && [string match TIE* [[$inst getMaster] getName]]} {
      lappend revision_bit([regsub {u_(high|low)$} $name ""]) $inst
    }
  }
  foreach bit [lsort [array names revision_bit]] {
    set used {}
    set unused {}
    foreach inst $revision_bit($bit) {
      set loads 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set loads [expr {[llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] - 1}]
        }
      }
      if {$loads > 0} {
        lappend used $inst
      } else {
        lappend unused $inst
      }
    }
    if {[llength $used] != 1 || [llength $unused] != 1} {
      error "revision bit $bit: [llength $used] driving and [llength $unused] unused tie cells"
    }
    set used [lindex $used 0]
    set unused [lindex $unused 0]
    set ignore [list [$used getName] [$unused getName]]
    set used_width [[$used getMaster] getWidth]
    set unused_width [[$unused getMaster] getWidth]
    set height [[$used getMaster] getHeight]
    lassign [$used getLocation] start_x start_y
    set boxes [boxes_near $block $start_x $start_y 20000 $ignore]
    set candidates {}
    for {set row_step -6} {$row_step <= 6} {incr row_step} {
      for {set site_step -60} {$site_step <= 60} {incr site_step} {
        set distance [expr {abs($site_step) * $site_width + abs($row_step) * $height}]
        lappend candidates [list $distance $row_step $site_step]
      }
    }
    set placed 0
    foreach candidate [lsort -integer -index 0 $candidates] {
      lassign $candidate distance row_step site_step
      set y [expr {$start_y + $row_step * $height}]
      set x [expr {$start_x + $site_step * $site_width}]
      set right [expr {$x + $used_width + $unused_width}]
      if {![box_free $boxes $x $y $right [expr {$y + $height}]]} {
        continue
      }
      set row [row_at $block $x $y [expr {$used_width + $unused_width}]]
      if {$row eq "NULL"} {
        continue
      }
      set pair [odb::Rect]
      $pair init $x $y $right [expr {$y + $height}]
      if {![inside_region $used $pair]} {
        continue
      }
      $used setOrient [$row getOrient]
      $used setLocation $x $y
      $unused setOrient [$row getOrient]
      $unused setLocation [expr {$x + $used_width}] $y
      set placed 1
      break
    }
    if {!$placed} {
      error "revision bit $bit: no free sites for the pair near [$used getName]"
    }
    $used setPlacementStatus FIRM
    $unused setPlacementStatus FIRM
    incr revision_pairs
  }
}

# groups beyond the plan, on free sites of the legal placement
# The planner writes the level's whole table, and the cells that it adds are
# created in place.
if {[info exists ::env(SPARE_ADD)]} {
  set placed_table $::env(OUT_DIR)/spares_placed.tsv
  write_def $::env(OUT_DIR)/legal.def
  exec {*}$::env(SPARE_ADD) --def $::env(OUT_DIR)/legal.def --base $::env(SPARE_TABLE) \
    --output $placed_table >@ stdout 2>@ stderr
  create_spares $placed_table 1
}

# Fixed spares keep their sites through the tree, routing and the hold ECO,
# and the plan's reach holds as the spares were legalized.
set fixed 0
foreach inst [$block getInsts] {
  if {[string match $::env(SPARE_PREFIX)* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr fixed
  }
}
puts "spares: $fixed cells fixed, $revision_pairs revision tie pairs abutted and fixed"
