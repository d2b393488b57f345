set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

# cells before the sram, so that the time unit stays ps
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${stamp}.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
# The SRAM has one view only, so its leakage here is the typical one.
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
if {[info exists ::env(BLOCK_LIB)]} {
  foreach lib $::env(BLOCK_LIB) {
    read_liberty $lib
  }
}

read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)

# the port delays of the constraints count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $::env(SPEF)

# workload activity of the sign-off run, so that state-dependent leakage follows it;
# only its rates are read (toggles a second and the share of time high), since
# its own setters are not commands of this program
set rates [dict create]
set activity [open $::env(ACTIVITY)]
while {[gets $activity line] >= 0} {
  if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name rate high]} {
    dict set rates [string map {\\ {}} $name] [list $rate $high]
  }
}
close $activity

# -activity counts toggles in the shortest clock period, in seconds here
set period [tcl::mathfunc::min {*}[lmap clock [all_clocks] { get_property $clock period }]]
set period [expr {$period * 1e-12}]
set annotated 0
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[dict exists $rates $name]} {
    lassign [dict get $rates $name] rate high
    set_power_activity -pins $pin -activity [expr {$rate * $period}] -duty $high
    incr annotated
  }
}
foreach port [get_ports *] {
  set name [string map {\\ {}} [get_full_name $port]]
  if {[dict exists $rates $name] && [get_property $port direction] eq "input"} {
    lassign [dict get $rates $name] rate high
    set_power_activity -input_ports $port -activity [expr {$rate * $period}] -duty $high
  }
}

set report [open $::env(REPORT) w]
puts $report "design $::env(DESIGN) corner $corner"
puts $report "figure annotated_pins $annotated"
set worst [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1]
puts $report [format "figure setup_worst_slack_ps %.1f" [tcl::mathfunc::min {*}[lmap end $worst { get_property $end slack }]]]
close $report
report_power -digits 6 >> $::env(REPORT)

# each leaf cell with its power at this corner and the worst setup slack of its pins
set table [open $::env(TABLE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tslack_ps"
foreach cell [get_cells -hierarchical -filter "is_hierarchical == false" *] {
  set slack ""
  foreach pin [get_pins -quiet -of_objects $cell] {
    set pin_slack [get_property $pin slack_max]
    if {$pin_slack eq "" || $pin_slack eq "INF" || abs($pin_slack) > 1e29} continue
    if {$slack eq "" || $pin_slack < $slack} {
      set slack $pin_slack
    }
  }
  set power [sta::instance_power $cell [sta::cmd_scene]]
  puts $table [join [list [string map {\\ {}} [get_full_name $cell]] [get_property $cell ref_name] {*}$power $slack] \t]
}
close $table

set report [open $::env(REPORT) a]
puts $report "end of report"
close $report
