source $::env(FLOW_DIR)/common/libraries.tcl
read_db $::env(START_DIR)/final.odb

set block [ord::get_db_block]
set micron [$block getDefUnits]

# spares of the release's table, by kind, at their placed centres
set spares {}
set table [open $::env(SPARE_TABLE)]
gets $table header
while {[gets $table line] >= 0} {
  lassign [split $line \t] group name master kind
  if {$kind eq "tie"} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: spare $name of the table is not in the layout"
  }
  set box [$inst getBBox]
  dict lappend spares $kind [list $name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
close $table

set used {}
set labels {}

# unused spares of KIND in the group of spare NAME
proc group_left {name kind} {
  regexp {^(spare_g[0-9]+)_} $name -> group
  set left 0
  foreach spare [dict get $::spares $kind] {
    set other [lindex $spare 0]
    if {[string match ${group}_* $other] && ![dict exists $::used $other]} {
      incr left
    }
  }
  return $left
}
set touched {}
set changes {}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name"
  }
  return $inst
}

proc find_iterm {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin on $inst_name"
  }
  return $iterm
}

proc net_of {inst_name pin} {
  set net [[find_iterm $inst_name $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: $inst_name/$pin has no net"
  }
  return [$net getName]
}

# the one cell whose pin PIN is a load of INST/OUTPUT
proc load_of {inst_name output pin} {
  set found {}
  foreach iterm [[[find_iterm $inst_name $output] getNet] getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq $pin} {
      lappend found [[$iterm getInst] getName]
    }
  }
  if {[llength $found] != 1} {
    error "eco: $inst_name/$output has [llength $found] loads on $pin"
  }
  return [lindex $found 0]
}

proc get_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    lappend ::changes [list net $name {} {} {} created]
  }
  return $net
}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

# Spares, tie cells and their nets are dont_touch, which keeps repair off
# them; the mark is lifted for the edit alone.
proc reconnect {inst_name pin net_name} {
  set iterm [find_iterm $inst_name $pin]
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set old_name [expr {$old eq "NULL" ? "" : [$old getName]}]
  set net [get_net $net_name]
  set marks {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend marks $object
    }
  }
  touch $old
  $iterm disconnect
  $iterm connect $net
  touch $net
  foreach object $marks {
    $object setDoNotTouch 1
  }
  lappend ::changes [list pin $inst_name $pin $old_name $net_name]
}

# The nearest unused spare of KIND to the centre of the anchor cells, by
# Manhattan distance between centres as the spare plan's reach counts it.
# With -keep, a group's last unused spare of the kind is passed over.
proc eco_spare {label kind anchors {option {}}} {
  set x 0
  set y 0
  foreach name $anchors {
    set box [[find_inst $name] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$x / [llength $anchors]}]
  set y [expr {$y / [llength $anchors]}]
  set best {}
  set best_distance {}
  foreach spare [dict get $::spares $kind] {
    lassign $spare name spare_x spare_y
    if {[dict exists $::used $name]} {
      continue
    }
    if {$option eq "-keep" && [group_left $name $kind] < 2} {
      continue
    }
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no unused spare of kind $kind"
  }
  dict set ::used $best $label
  dict set ::labels $label $best
  set um [expr {double($best_distance) / $::micron}]
  puts [format "eco spare %s: %s %s at %.1f um from %s" $label $kind $best $um [join $anchors {, }]]
  lappend ::spares_used [list $label $kind $best [format %.1f $um] [join $anchors { }]]
}
set spares_used {}

# the register of the RTL that a spare flop becomes, for the equivalence check
proc eco_register {label register} {
  lappend ::registers [list [dict get $::labels $label] $register]
}
set registers {}

proc eco_pin {label pin net_name} {
  reconnect [dict get $::labels $label] $pin $net_name
}

proc eco_move {inst_name pin net_name} {
  reconnect $inst_name $pin $net_name
}

# every load of one tie cell of a revision bit moves to the other cell
proc eco_tie {bit from to} {
  set from_iterm [lindex [[find_inst $bit.$from] getITerms] 0]
  set to_iterm [lindex [[find_inst $bit.$to] getITerms] 0]
  foreach iterm [[$from_iterm getNet] getITerms] {
    if {$iterm eq $from_iterm} {
      continue
    }
    set to_net [$to_iterm getNet]
    if {$to_net eq "NULL"} {
      set to_net [get_net eco13_[string map {. _ [ _ ] _} $bit.$to]]
      $to_iterm connect $to_net
      touch $to_net
    }
    reconnect [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$to_net getName]
  }
}

# Scan chains of the top segment, traced from each chain's first flop through
# scan-in pins, hold buffers and lockup latches to its last cell.
proc scan_next {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set frontier [list [$iterm getNet]]
    for {set depth 0} {$depth < 20 && [llength $frontier]} {incr depth} {
      set next_frontier {}
      foreach net $frontier {
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          set pin [[$load getMTerm] getName]
          set cell [$load getInst]
          if {$pin eq "SI" || ($pin eq "D" && [string match scan_lockup_* [$cell getName]])} {
            return $cell
          }
          if {[string match {HB*} [[$cell getMaster] getName]] || [string match {BUF*} [[$cell getMaster] getName]]} {
            set out [$cell findITerm Y]
            if {$out ne "NULL" && [$out getNet] ne "NULL"} {
              lappend next_frontier [$out getNet]
            }
          }
        }
      }
      set frontier $next_frontier
    }
  }
  return NULL
}

set chain_members {}
set chain_flops {}
set chain_file [open $::env(SCAN_CHAINS)]
while {[gets $chain_file line] >= 0} {
  if {[string match #* $line]} {
    continue
  }
  lassign $line chain flops latches first last
  set first [string map {\\ {}} $first]
  set last [string map {\\ {}} $last]
  set inst [find_inst $first]
  set members {}
  while {1} {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend members [$inst getName]
    }
    if {[$inst getName] eq $last} {
      break
    }
    set inst [scan_next $inst]
    if {$inst eq "NULL" || [llength $members] > 100000} {
      error "eco: chain $chain does not reach $last after [llength $members] flops, from [lindex $members end]"
    }
  }
  if {[llength $members] != $flops} {
    error "eco: chain $chain has [llength $members] flops, the stitch wrote $flops"
  }
  dict set chain_members $chain $members
  dict set chain_flops $chain $flops
}
close $chain_file

# A spare flop goes into a shortest chain, just ahead of the nearest flop of
# that chain whose name matches PATTERN, so that it stays in a run of that
# flop's clock. It takes that flop's scan input and enable. With BUFFER, a
# spare buffer beside that flop drives its scan input, for shift hold.
proc eco_scan {label pattern {buffer {}}} {
  set shortest [tcl::mathfunc::min {*}[dict values $::chain_flops]]
  set spare [find_inst [dict get $::labels $label]]
  set box [$spare getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  dict for {chain members} $::chain_members {
    if {[dict get $::chain_flops $chain] != $shortest} {
      continue
    }
    foreach name $members {
      if {![string match $pattern $name]} {
        continue
      }
      set other [[find_inst $name] getBBox]
      set distance [expr {abs(([$other xMin] + [$other xMax]) / 2 - $x) + abs(([$other yMin] + [$other yMax]) / 2 - $y)}]
      if {$best eq "" || $distance < [lindex $best 2]} {
        set best [list $chain $name $distance]
      }
    }
  }
  if {$best eq ""} {
    error "eco: no flop matching $pattern in a chain of $shortest flops"
  }
  lassign $best chain next
  eco_pin $label SE [net_of $next SE]
  eco_pin $label SI [net_of $next SI]
  set scan_out [net_of [dict get $::labels $label] QN]
  if {$buffer ne ""} {
    eco_spare $buffer buf [list $next] -keep
    eco_pin $buffer A $scan_out
    set scan_out eco13_${buffer}
    eco_pin $buffer Y $scan_out
  }
  eco_move $next SI $scan_out
  dict incr ::chain_flops $chain
  puts [format "eco scan %s: chain %d, ahead of %s, %d flops in the top segment" $label $chain $next [dict get $::chain_flops $chain]]
}

source $::env(CHANGES)

# Nets that keep their wires carry every other shape, so the nets whose pins
# changed lose theirs and are routed again. Their layers before the change
# are counted, since the change touches those too.
set layers_before {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      dict set layers_before $name [$via getName] 1
    } else {
      dict set layers_before $name [[$shape getTechLayer] getName] 1
    }
  }
  odb::dbWire_destroy $wire
}

set out [open $::env(OUT_DIR)/nets.txt w]
foreach name [lsort [dict keys $touched]] {
  set layers {}
  if {[dict exists $layers_before $name]} {
    set layers [lsort [dict keys [dict get $layers_before $name]]]
  }
  puts $out "$name\t[join $layers ,]"
}
close $out

set out [open $::env(OUT_DIR)/changes.tsv w]
puts $out "change\tcell\tpin\tfrom\tto"
foreach change $changes {
  lassign $change kind cell pin from to
  if {$kind eq "net"} {
    puts $out "net\t\t\t\t$cell"
  } else {
    puts $out "pin\t$cell\t$pin\t$from\t$to"
  }
}
close $out

set out [open $::env(OUT_DIR)/registers.tsv w]
puts $out "instance\tregister"
foreach register $registers {
  puts $out [join $register \t]
}
close $out

set out [open $::env(OUT_DIR)/spares_used.tsv w]
puts $out "use\tkind\tinstance\tdistance_um\tlogic"
foreach spare $spares_used {
  puts $out [join $spare \t]
}
close $out

puts "eco nets: [dict size $touched] reconnected, [llength $spares_used] spares used"
write_def $::env(OUT_DIR)/patched.def
