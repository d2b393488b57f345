set block [ord::get_db_block]
set db [ord::get_db]
set level [$block getName]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]

# port behind a clock or scan enable pin, through clock gates and the
# buffers and inverter pairs that timing-driven placement may have put in
proc port_behind {net {inversions 0}} {
  foreach bterm [$net getBTerms] {
    if {$inversions % 2} {
      return "!"
    }
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [port_behind [[$inst findITerm CLK] getNet] $inversions]
    }
    if {[regexp {^(BUF|HB)} $master]} {
      return [port_behind [[$inst findITerm A] getNet] $inversions]
    }
    if {[regexp {^(INV|CKINV)} $master]} {
      return [port_behind [[$inst findITerm A] getNet] [expr {$inversions + 1}]]
    }
    error "[$net getName] is driven by [$inst getName] ($master)"
  }
  error "[$net getName] has no driver"
}

# Serpentine order that starts and ends at the south edge: the west half of
# the cells is taken northwards and the east half back south, each in rows
# of 2.16 um that alternate in x.
proc serpentine {cells} {
  set row_height 2.16
  set cells [lsort -real -index 1 $cells]
  set half [expr {([llength $cells] + 1) / 2}]
  set order {}
  foreach part [list [lrange $cells 0 [expr {$half - 1}]] [lrange $cells $half end]] northwards {1 0} {
    set rows [dict create]
    foreach cell $part {
      dict lappend rows [expr {int(floor([lindex $cell 2] / $row_height))}] $cell
    }
    set keys [lsort -integer [dict keys $rows]]
    if {!$northwards} {
      set keys [lreverse $keys]
    }
    set eastwards [expr {!$northwards}]
    foreach key $keys {
      set row [lsort -real -index 1 [dict get $rows $key]]
      if {!$eastwards} {
        set row [lreverse $row]
      }
      foreach cell $row {
        lappend order [lindex $cell 0]
      }
      set eastwards [expr {!$eastwards}]
    }
  }
  return $order
}

# A synchronizer's first stage never ends a run. Its captured value may be
# metastable, and a flop after it in the chain gives it a cycle to settle.
proc keep_sync_inside {run} {
  set last [expr {[llength $run] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![regexp {sync\.stage1} [[lindex $run $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    error "a run holds only synchronizer first stages"
  }
  if {$index < $last} {
    set inst [lindex $run $index]
    set run [linsert [lreplace $run $index $index] end $inst]
  }
  return $run
}

# a driver pin's net, made if it has none
proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# a port's place, pulled inside the core
proc port_place {name} {
  set block [ord::get_db_block]
  set box [[$block findBTerm $name] getBBox]
  set core [$block getCoreArea]
  set margin [$block getDbUnitsPerMicron]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - $margin)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $margin)}]
  return [list $x $y]
}

proc flop_output {inst} {
  set pin [$inst findITerm QN]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm Q]
  }
  return $pin
}

# The lockup takes the clock net of the flop before it, gated or not. In
# shift every gate is open, so both see one edge, and the latch holds the
# segment's last bit through the high phase for the next segment. It is put
# where its output goes, because it launches on the falling edge and has half
# a cycle less for that wire than for the one into it.
set lockups 0
proc add_lockup {flop place} {
  global lockup_master lockups
  set block [ord::get_db_block]
  set name "scan_lockup_$lockups"
  incr lockups
  set latch [odb::dbInst_create $block $lockup_master $name]
  lassign $place x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
  [$latch findITerm D] connect [net_of [flop_output $flop]]
  return $latch
}

# SI pins of a run in order; returns the last flop
set hops 0.0
proc stitch_run {first_net run} {
  global hops
  set net $first_net
  set previous ""
  foreach inst $run {
    if {$previous ne ""} {
      lassign [$inst getLocation] x y
      lassign [$previous getLocation] previous_x previous_y
      set hops [expr {$hops + abs($x - $previous_x) + abs($y - $previous_y)}]
    }
    set previous $inst
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      error "[$inst getName] SI is already connected to [[$si getNet] getName]"
    }
    $si connect $net
    set net [net_of [flop_output $inst]]
  }
  return [lindex $run end]
}

# scan flops, by clock port, with their placed centres in um
set flops [dict create]
set flop_total 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  if {[port_behind [[$inst findITerm SE] getNet]] ne "scan_en"} {
    error "[$inst getName] SE is not on scan_en"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  dict lappend flops [port_behind [[$inst findITerm CLK] getNet]] [list $inst $x $y]
  incr flop_total
}
dict for {clock cells} $flops {
  puts "scan stitch: $level $clock [llength $cells] flops"
}

# runs of one clock in bands of x, one band a chain; a band holds the
# chain's share of the flops less what it already has
proc band_runs {cells total {taken {}}} {
  global chain_count
  set cells [lsort -real -index 1 $cells]
  set runs {}
  set first 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set share [expr {($chain + 1) * $total / $chain_count - $chain * $total / $chain_count}]
    if {[llength $taken]} {
      set share [expr {$share - [llength [lindex $taken $chain]]}]
    }
    set last [expr {$first + $share - 1}]
    lappend runs [keep_sync_inside [serpentine [lrange $cells $first $last]]]
    set first [expr {$last + 1}]
  }
  return $runs
}

# The RTL ties scan_out low, which synthesis leaves as tie cells, maybe
# behind buffers. The constant's cells go once nothing else reads them.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc is_constant {net} {
  set inst [net_driver $net]
  if {$inst eq "NULL"} {
    return 0
  }
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master]} {
    return 1
  }
  if {[regexp {^(BUF|HB)} $master]} {
    return [is_constant [[$inst findITerm A] getNet]]
  }
  return 0
}

proc free_output {net} {
  set inst [net_driver $net]
  if {$inst eq "NULL"} {
    return
  }
  if {![is_constant $net]} {
    error "[$net getName] is driven by [$inst getName], not by a constant"
  }
  set input [$inst findITerm A]
  set input_net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  odb::dbInst_destroy $inst
  if {$input_net ne "NULL" && [llength [$input_net getITerms]] == 1 && [llength [$input_net getBTerms]] == 0} {
    free_output $input_net
    odb::dbNet_destroy $input_net
  }
}

set chain_flops {}
set chain_latches {}
set chain_file [open $::env(OUT_DIR)/scan_chains.txt w]
puts $chain_file "# generated by flow/common/scan_stitch.tcl for $level"
puts $chain_file "# chain flops latches first last"

if {$level eq "qrd_partition"} {
  if {[dict keys $flops] ne "clk"} {
    error "partition flops on clocks [dict keys $flops]"
  }
  set runs [band_runs [dict get $flops clk] $flop_total]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set run [lindex $runs $chain]
    set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set last [stitch_run $scan_in $run]
    set latch [add_lockup $last [port_place "scan_out\[$chain\]"]]
    set scan_out [[$block findBTerm "scan_out\[$chain\]"] getNet]
    free_output $scan_out
    [$latch findITerm Q] connect $scan_out
    lappend chain_flops [llength $run]
    lappend chain_latches 1
    puts $chain_file "$chain [llength $run] 1 [[lindex $run 0] getName] [$latch getName]"
  }
} elseif {$level eq "charoite_qrd"} {
  # The top's segment comes last. The chain leaves the last partition at the
  # horizontal channel, takes the core clock flops, then the register clock
  # flops beside the register block, and ends on a lockup next to the
  # scan_out pins under the west strip, so the lockup's output wire is short.
  if {[lsort [dict keys $flops]] ne {clk reg_clk}} {
    error "top flops on clocks [dict keys $flops]"
  }
  set register_runs [band_runs [dict get $flops reg_clk] [llength [dict get $flops reg_clk]]]
  set last_partition [$block findInst u_partition_3]

  # Each chain enters the top at the free core clock flop nearest its pin on
  # the last partition. The partition's lockup launches on the falling edge,
  # so only a short wire fits in the half cycle that is left.
  set core_cells [dict get $flops clk]
  set entries {}
  set taken {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set box [[$last_partition findITerm "scan_out\[$chain\]"] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set nearest 0
    set best Inf
    set index 0
    foreach cell $core_cells {
      set distance [expr {abs([lindex $cell 1] - $pin_x) + abs([lindex $cell 2] - $pin_y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $index
      }
      incr index
    }
    lappend entries [lindex $core_cells $nearest 0]
    set core_cells [lreplace $core_cells $nearest $nearest]
    lappend taken [concat [lindex $register_runs $chain] [list [lindex $entries end]]]
  }
  set core_runs {}
  foreach run [band_runs $core_cells $flop_total $taken] entry $entries {
    lappend core_runs [linsert $run 0 $entry]
  }
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    # placement may have buffered the port, and the lockup then drives the buffers
    set scan_out [[$block findBTerm "scan_out\[$chain\]"] getNet]
    while {[set driver [net_driver $scan_out]] ne "NULL" && [regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
      set scan_out [[$driver findITerm A] getNet]
    }
    set partition_out [$last_partition findITerm "scan_out\[$chain\]"]
    if {[$partition_out getNet] ne $scan_out} {
      error "scan_out\[$chain\] is not driven by u_partition_3"
    }
    $partition_out disconnect
    set net [odb::dbNet_create $block "scan_chain_${chain}_partition"]
    $partition_out connect $net
    set runs {}
    foreach run [list [lindex $core_runs $chain] [lindex $register_runs $chain]] {
      if {[llength $run]} {
        lappend runs $run
      }
    }
    set flop_count 0
    foreach run $runs next [lrange $runs 1 end] {
      if {$next eq ""} {
        set place [port_place "scan_out\[$chain\]"]
      } else {
        set place [[lindex $next 0] getLocation]
      }
      set latch [add_lockup [stitch_run $net $run] $place]
      if {$next eq ""} {
        [$latch findITerm Q] connect $scan_out
      } else {
        set net [odb::dbNet_create $block "scan_chain_${chain}_[$latch getName]"]
        [$latch findITerm Q] connect $net
      }
      incr flop_count [llength $run]
    }
    lappend chain_flops $flop_count
    lappend chain_latches [llength $runs]
    puts $chain_file "$chain $flop_count [llength $runs] [[lindex $runs 0 0] getName] [$latch getName]"
  }
} else {
  error "no scan plan for $level"
}
close $chain_file

# supplies of the new latches
global_connect

# every scan flop on a chain, chains within a flop of each other
set stitched 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
      error "[$inst getName] SI left open"
    }
    incr stitched
  }
}
set longest [tcl::mathfunc::max {*}$chain_flops]
set shortest [tcl::mathfunc::min {*}$chain_flops]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  puts "scan stitch: $level chain $chain [lindex $chain_flops $chain] flops [lindex $chain_latches $chain] lockup latches"
}
puts "scan stitch: $level $stitched of $flop_total flops on $chain_count chains, $lockups lockup latches, lengths $shortest to $longest"
puts [format "scan stitch: %s %.0f um between neighbouring flops" $level [expr {$hops / $dbu}]]
if {$stitched != $flop_total || [expr [join $chain_flops +]] != $flop_total} {
  error "scan stitch: flops left off the chains"
}
if {$longest - $shortest > 1} {
  error "scan stitch: chain lengths differ by [expr {$longest - $shortest}]"
}
