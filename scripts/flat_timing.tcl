source [file join [file dirname [info script]] flat_load.tcl]

set report [open $::env(REPORT) w]
puts $report "flat timing of charoite_qrd, mode $::env(MODE), corner $corner"

# Drivers without parasitics count only where they drive a load and are not constant, because an
# open output or a tied net may have no wire to extract.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing {unannotated 0 partial 0}
set kind unannotated
foreach line [split $annotation \n] {
  if {[string match "Found * partially *" $line]} {
    set kind partial
  }
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set driver [expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $name]}]
  set owner [expr {[get_property $driver is_port] ? "" : [get_full_name [get_cells -of_objects $driver]]}]
  set loads 0
  foreach pin [get_fanout -from $driver -pin_levels 1] {
    if {![get_property $pin is_port] && [get_full_name [get_cells -of_objects $pin]] ne $owner} {
      incr loads
    }
  }
  set constant [expr {$owner ne "" && [sta::pin_sim_logic_value $driver] in {0 1}}]
  if {$loads > 0 && !$constant} {
    dict incr missing $kind
    puts $report "no parasitics: $kind $name"
  }
}
puts $report "figure annotation unannotated [dict get $missing unannotated]"
puts $report "figure annotation partial [dict get $missing partial]"

# every partition pin but the clock, to find the paths that cross a boundary
set boundary {}
foreach pin [get_pins -of_objects $partitions] {
  if {[get_name $pin] ne "clk"} {
    lappend boundary $pin
  }
}

proc region {pin} {
  if {[regexp {^(u_partition_\d+)/} [get_full_name $pin] -> instance]} {
    return $instance
  }
  return top
}

foreach check $::env(CHECKS) {
  set side [dict get {setup max hold min} $check]
  puts $report "\n$check"

  # endpoint figures
  set worst [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  set wns [tcl::mathfunc::min {*}[lmap end $worst { get_property $end slack }]]
  set failing [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  set crossings {}
  foreach end $failing {
    set tns [expr {$tns + [get_property $end slack]}]
    set from [region [get_property $end startpoint]]
    set endpoint [get_property $end endpoint]
    set to [region $endpoint]
    set kind [expr {![get_property $endpoint is_port] && [get_name $endpoint] eq "SI" ? "scan" : "data"}]
    dict incr crossings "$from $to $kind"
  }
  set crossing [find_timing_paths -path_delay $side -through $boundary -group_path_count 1 -endpoint_path_count 1]
  set crossing_wns [tcl::mathfunc::min {*}[lmap end $crossing { get_property $end slack }]]
  puts $report [format "figure %s worst_slack %.1f" $check $wns]
  puts $report [format "figure %s tns %.1f" $check $tns]
  puts $report "figure $check violators [llength $failing]"
  puts $report [format "figure %s crossing_worst_slack %.1f" $check $crossing_wns]

  # failing endpoints by the regions that a path joins
  puts $report "\nfailing endpoints by start and end region, scan inputs apart"
  foreach key [lsort [dict keys $crossings]] {
    puts $report [format "  %-16s %-16s %-5s %6d" {*}$key [dict get $crossings $key]]
  }
  close $report

  # worst paths, then the worst that cross a partition boundary
  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -format end \
    -digits 1 >> $::env(REPORT)
  report_checks -path_delay $side -through $boundary -group_path_count 20 -endpoint_path_count 1 \
    -format end -digits 1 >> $::env(REPORT)
  report_checks -path_delay $side -group_path_count 3 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $::env(REPORT)
  report_checks -path_delay $side -through $boundary -group_path_count 3 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $::env(REPORT)
  set report [open $::env(REPORT) a]
}

puts $report "\nend of report"
close $report
