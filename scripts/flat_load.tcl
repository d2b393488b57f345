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
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# both levels as netlists, so the partition is timed by its own cells
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design charoite_qrd

# only physical cells (taps, fillers) may lack a timing view
foreach cell [get_cells -hierarchical -filter "is_hierarchical == false && liberty_cell == NULL" *] {
  if {[llength [get_pins -of_objects $cell]]} {
    error "[get_full_name $cell] ([get_property $cell ref_name]) is in no library"
  }
}

read_spef $::env(TOP_SPEF)
set partitions [get_cells -filter "ref_name == qrd_partition" *]
if {[llength $partitions] != 4} {
  error "charoite_qrd holds [llength $partitions] qrd_partition instances, not 4"
}
foreach instance $partitions {
  read_spef -path [get_full_name $instance] $::env(PARTITION_SPEF)
}

# the port delays of the constraints then count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# each partition's own functional constraints hold its scan_in at 0, since the
# scan inputs reach only SI pins, which the flops ignore while scan_en is low;
# flat, the same holds at the partitions' pins
if {$::env(MODE) eq "func"} {
  foreach instance $partitions {
    set_case_analysis 0 [get_pins [get_full_name $instance]/scan_in*]
  }
}

# the sdc's port loads reach the top's port nets only once their parasitics are read again
read_spef $::env(TOP_SPEF)
