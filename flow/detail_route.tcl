source flow/backend.tcl
set ::env(CLOCK_TREE_BUILT) 1
open_scenes $::env(BUILD)/global_route.odb
set reports $::env(BUILD)/reports

lassign [split $::env(SIGNAL_LAYERS) -] bottom top
detailed_route -output_drc $reports/detail_route.drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
  -verbose 1

check_route_violations $reports/detail_route.drc.rpt

# antennas, with diodes where the kit has a diode cell
set antennas [check_antennas -report_file $reports/antenna.rpt]
if {$antennas > 0 && $::env(DIODE_CELL) ne ""} {
  repair_antennas $::env(DIODE_CELL)
  detailed_placement
  detailed_route -output_drc $reports/detail_route.drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top
  check_route_violations $reports/detail_route.drc.rpt
  set antennas [check_antennas -report_file $reports/antenna.rpt]
}
puts "antenna violations: $antennas"
if {$antennas > 0} {
  error "$antennas nets break the antenna rules, see $reports/antenna.rpt"
}

check_clock_layers wires
global_connect
check_supplies
save_stage detail_route

# timing on extracted wires; the database is saved first, since extraction drops the router's patches
extract_routed
report_scenes detail_route
report_clock_arrival detail_route
