source flow/backend.tcl
set ::env(CLOCK_TREE_BUILT) 1
open_scenes $::env(BUILD)/cts.odb
pad_large_cells

# layers and capacity
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_TRUNK_LAYERS)
foreach {layers adjustment} [env_list ROUTE_LAYER_ADJUSTMENT] {
  set_global_routing_layer_adjustment $layers $adjustment
}

# layer ranges of single nets are set by the router's own commands, which a hook of the tools holds
if {$::env(CLOCK_LAYER_HOOK) ne ""} {
  source $::env(CLOCK_LAYER_HOOK)
}

set reports $::env(BUILD)/reports
global_route -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS) \
  -congestion_report_file $reports/global_route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_scenes global_route_first

# repair on the global routes
global_route -start_incremental
repair_electrical
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold $::env(HOLD_MARGIN)
detailed_placement
optimize_mirroring
global_route -end_incremental -congestion_report_file $reports/global_route.congestion.rpt

check_placement -verbose
global_connect
estimate_parasitics -global_routing
report_scenes global_route
report_clock_arrival global_route

check_clock_layers guides
check_timed
check_macros
check_supplies
save_stage global_route
write_guides $::env(BUILD)/global_route.guide
