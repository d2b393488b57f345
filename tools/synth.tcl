lassign $argv top file_list sdc out
set blackboxes [lrange $argv 4 end]
set threads [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]
set_thread_count $threads

# slow corner, lvt and slvt; the sram goes last so that the cells set the units
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {INVBUF SIMPLE AO OA SEQ} {
    foreach flavour {LVT SLVT} {
        read_liberty [glob $kit/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
    }
}
read_liberty $kit/fakeram_256x128.lib

# flops without a scan twin, the scan flops themselves, and latches
set_dont_use {DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQNx1_* SDFH* SDFL* DHLx* DLLx*}

# registers pair by name with the rtl for the equivalence checks
set_register_policy keep
set_keep_registers

set files {}
set handle [open $file_list]
foreach line [split [read $handle] \n] {
    if {[string trim $line] ne ""} { lappend files [string trim $line] }
}
close $handle
set options [list -top $top]
foreach box $blackboxes { lappend options -blackbox $box }
read_rtl {*}$options {*}$files

read_sdc -read_dir /opt/signoff $sdc

# The port budgets count from the registers' mean clock arrival, and before the tree the helper gives
# them on the plain clock. A zero latency keeps the estimate from charging the tree's depth to every port.
set_clock_latency 0 [all_clocks]

set_clock_gating -cells ICGx1_ASAP7_75t_L

# Both tie cells of every revision bit stay, the unread one too, because a
# metal-only change sets the bit by moving its wire to the other cell.
set revision_ties [get_cells -quiet *.u_revision.g_bit*]
if {[llength $revision_ties] > 0} {
    set_dont_touch $revision_ties
}

# leak_price weighs slvt against lvt; the share is held to the limit by a check after the run
set leak_price [expr {[info exists ::env(SYNTH_LEAK_PRICE)] ? $::env(SYNTH_LEAK_PRICE) : 0.4}]
set_layout_estimate -figures [list leak_price $leak_price]
set goal [expr {[info exists ::env(SYNTH_GOAL)] ? $::env(SYNTH_GOAL) : "balanced"}]
synthesize -goal $goal -stages $out/stages

file mkdir $out
write_netlist $out/synth.v
write_register_record $out/registers.tsv
write_hints $out/stages
report_results
report_cell_usage
report_wns
report_tns
report_worst_slack -min
