# spares and revision tie cells fixed where legalization left them

set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc box_free {block box ignore} {
  foreach inst [$block getInsts] {
    if {[lsearch -exact $ignore [$inst getName]] >= 0} {
      continue
    }
    set other [$inst getBBox]
    if {[$other xMin] < [$box xMax] && [$other xMax] > [$box xMin] &&
        [$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]} {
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
    set placed 0
    foreach row_step {0 1 -1 2 -2} {
      set y [expr {$start_y + $row_step * $height}]
      foreach site_step {0 -1 1 -2 2 -3 3 -4 4 -5 5 -6 6 -8 8 -10 10} {
        set x [expr {$start_x + $site_step * $site_width}]
        set row [row_at $block $x $y [expr {$used_width + $unused_width}]]
        if {$row eq "NULL"} {
          continue
        }
        set pair [odb::Rect]
        $pair init $x $y [expr {$x + $used_width + $unused_width}] [expr {$y + $height}]
        if {![inside_region $used $pair] || ![box_free $block $pair $ignore]} {
          continue
        }
        $used setOrient [$row getOrient]
        $used setLocation $x $y
        $unused setOrient [$row getOrient]
        $unused setLocation [expr {$x + $used_width}] $y
        set placed 1
        break
      }
      if {$placed} {
        break
      }
    }
    if {!$placed} {
      error "revision bit $bit: no free sites for the pair near [$used getName]"
    }
    $used setPlacementStatus FIRM
    $unused setPlacementStatus FIRM
    incr revision_pairs
  }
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
