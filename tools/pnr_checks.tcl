# the layout program's own checks of a routed database

# opens, dead ends and loops of the wires, by metal alone
proc layout_wiring_check {} {
  puts "wiring faults: [check_wiring -verbose]"
}

# the router's rules on the routed wires, one line a fault in REPORT
proc layout_rule_check {report} {
  detailed_route -check_only -output_drc $report
}
