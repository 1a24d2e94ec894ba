# rule markers and wiring faults of the whole routed block, without routing
proc eco_route_checks {report} {
  detailed_route -check_only -output_drc $report
  set channel [open $report]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  set faults [check_wiring -verbose]
  return [dict create rule_markers $markers wiring_faults $faults]
}
