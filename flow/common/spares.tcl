# spare groups from the plan's table, after global placement

# A spare that stands in a region joins its group, since the placer keeps
# every other cell out of a region and would push the spare away.
proc region_group {block x y} {
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return $group
      }
    }
  }
  return "NULL"
}

proc row_orient {block x y} {
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area yMin] == $y && $x >= [$area xMin] && $x < [$area xMax]} {
      return [$row getOrient]
    }
  }
  error "spare at ($x, $y) stands on no row"
}

# The table's cells that the design lacks, each group on its own tie net.
# Every input takes the tie and no output is connected. A flop's clock joins
# the net of the clock port that the table names, so that the tree reaches it
# like any register. With on_rows set, each cell takes its row's orientation,
# because no legalization follows.
proc create_spares {path on_rows} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  array set group_tie {}
  array set group_cells {}
  set tie_cells {}
  set count 0
  set in_regions 0

  set table [open $path]
  gets $table header
  if {$header ne "group\tinstance\tmaster\tkind\tx\ty\tclock"} {
    error "$path: unexpected header $header"
  }
  while {[gets $table line] >= 0} {
    if {[string trim $line] eq ""} {
      continue
    }
    lassign [split $line \t] group name master_name kind x y clock
    if {[$block findInst $name] ne "NULL"} {
      continue
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare $name: no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    if {$on_rows} {
      $inst setOrient [row_orient $block $x $y]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr count
    set region_of [region_group $block $x $y]
    if {$region_of ne "NULL"} {
      $region_of addInst $inst
      incr in_regions
    }
    if {$kind eq "tie"} {
      set net [odb::dbNet_create $block "${name}_net"]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      set group_tie($group) $net
      lappend tie_cells $name
    } else {
      lappend group_cells($group) [list $inst $clock]
    }
  }
  close $table

  set tie_nets {}
  set logic_spares {}
  set flop_spares {}
  foreach group [array names group_cells] {
    if {![info exists group_tie($group)]} {
      error "spare group $group has no tie cell"
    }
    lappend tie_nets [$group_tie($group) getName]
    foreach member $group_cells($group) {
      lassign $member inst clock
      set clock_net "NULL"
      if {$clock ne ""} {
        set port [$block findBTerm $clock]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
          error "spare [$inst getName]: no net on the clock port $clock"
        }
        set clock_net [$port getNet]
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {$clock_net ne "NULL" && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect $group_tie($group)
        }
      }
      if {$clock_net ne "NULL"} {
        lappend flop_spares [$inst getName]
      } else {
        lappend logic_spares [$inst getName]
      }
    }
  }
  global_connect

  # The tree builder must reconnect the flops, and a dont_touch flop stops it,
  # so only the gates, the ties and the tie nets are held.
  if {[llength $logic_spares] > 0} {
    set_dont_touch [get_cells $logic_spares]
  }
  if {[llength $tie_cells] > 0} {
    set_dont_touch [get_cells $tie_cells]
    set_dont_touch [get_nets $tie_nets]
  }
  puts "spares: $count cells in [array size group_tie] groups, [llength $flop_spares] flops, $in_regions cells in regions"
}

create_spares $::env(SPARE_TABLE) 0

# The revision field's unused tie cells drive nothing, so the placer leaves
# them anywhere. Each goes beside the tie cell that drives its bit, so that a
# metal-only change can swap the two.
set block [ord::get_db_block]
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
  foreach bit [array names revision_bit] {
    set used {}
    set unused {}
    foreach inst $revision_bit($bit) {
      set net [[lindex [$inst getITerms] 0] getNet]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set net [$iterm getNet]
        }
      }
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend used $inst
      } else {
        lappend unused $inst
      }
    }
    if {[llength $used] != 1 || [llength $unused] != 1} {
      error "revision bit $bit: [llength $used] driving and [llength $unused] unused tie cells"
    }
    set box [[lindex $used 0] getBBox]
    [lindex $unused 0] setLocation [$box xMax] [$box yMin]
    [lindex $unused 0] setPlacementStatus PLACED
    set_dont_touch [get_cells [list [[lindex $used 0] getName] [[lindex $unused 0] getName]]]
    incr revision_pairs
  }
  puts "spares: $revision_pairs revision tie pairs"
}
write_db $::env(OUT_DIR)/spares.odb
