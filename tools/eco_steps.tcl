# the layout program's own commands for the functional ECO on a routed design

# opens the session of edits; the routes they touch are updated at its end
proc eco_open {} {
  follow_edits
}

# places the changed cells and routes the changed nets, then closes the session
proc eco_place_route {rules} {
  set result [follow_edits -detailed -extract_args [list -ext_model_file $rules]]
  puts "eco follow_edits: $result"
  global_route -end_incremental
}

# repair on extracted wires, rerouting what it changes
proc eco_repair {rules margin} {
  repair_routed_timing -hold_margin $margin -extract_args [list -ext_model_file $rules]
}

# opens, dead ends and loops of the wires, by metal alone
proc eco_check_wiring {} {
  puts "wiring faults: [check_wiring -verbose]"
}
