source flow/backend.tcl
set ::env(CLOCK_TREE_BUILT) 1
open_scenes $::env(BUILD)/fill.odb
set reports $::env(BUILD)/reports
extract_routed

# ends that still miss setup, or hold by the ECO margin, on extracted wires, and pins within the margin of their
# limits
set missing 0
set share [limit_slack_share]
puts [format "least slew or capacitance slack: %.1f%% of the limit" [expr {100 * $share}]]
if {$share < $::env(LIMIT_MARGIN) / 100.0} {
  incr missing
}
foreach scene [scene_list] {
  if {[worst_slack -max -scene $scene] < 0 || [worst_slack -min -scene $scene] < $::env(ECO_HOLD_MARGIN)} {
    incr missing
  }
}
report_scenes eco_start

# the round: fillers out, repairs on an incremental route, fillers back
if {$missing > 0} {
  pad_large_cells
  remove_fillers
  if {$::env(CLOCK_LAYER_HOOK) ne ""} {
    source $::env(CLOCK_LAYER_HOOK)
  }
  global_route -start_incremental
  repair_electrical
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
  repair_hold $::env(ECO_HOLD_MARGIN)
  detailed_placement
  global_route -end_incremental
  lassign [split $::env(SIGNAL_LAYERS) -] bottom top
  detailed_route -output_drc $reports/eco.drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top
  check_route_violations $reports/eco.drc.rpt
  filler_placement [env_list FILL_CELLS]
  global_connect
  check_placement -verbose
  check_clock_layers wires
  extract_routed
  report_scenes eco
} else {
  puts "every scene meets setup, hold and the electrical limits on extracted wires, so the round changes nothing"
}

check_timed
check_macros
check_supplies
save_stage eco
