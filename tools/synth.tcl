# synthesis of the block at the slow corner

set build $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# libraries, the first sets the units
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
set_dont_use [concat $::env(SYNTH_DONT_USE) $::env(DONT_USE)]
read_lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)]

# registers keep their names and stored polarity, so that the netlist can be proved register by register and every
# register stays where the RTL checks expect it.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# each tied output gets a cell of its own, so that scan stitching can free scan_out bit by bit
set_tie_cells -per_port

set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  foreach setting $::env(SYNTH_PARAMETERS) {
    lappend parameters -G $setting
  }
}
read_slang -top $::env(TOP) {*}$parameters {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(FUNC_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $build/stages

report_results > $build/results.rpt
report_estimate > $build/estimate.rpt
report_cell_usage -flat > $build/cells.rpt
report_checks -path_count 20 > $build/paths.rpt
write_netlist -flat $build/$::env(TOP).v

# cell counts by threshold voltage
set counts [dict create LVT 0 RVT 0 SLVT 0 macro 0 other 0]
set std_area 0.0
set registers 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[get_property $cell is_macro]} {
    dict incr counts macro
    continue
  }
  switch -glob $master {
    *_ASAP7_75t_L { dict incr counts LVT }
    *_ASAP7_75t_R { dict incr counts RVT }
    *_ASAP7_75t_SL { dict incr counts SLVT }
    default { dict incr counts other }
  }
  set std_area [expr {$std_area + [get_property $cell area]}]
  if {[string match {*DFF*} $master]} { incr registers }
}
set std_cells [expr {[dict get $counts LVT] + [dict get $counts RVT] + [dict get $counts SLVT] + [dict get $counts other]}]
set slvt_pct [expr {100.0 * [dict get $counts SLVT] / $std_cells}]
set report [open $build/counts.rpt w]
puts $report [format "std_cells %d\nregisters %d\nstd_area_um2 %.1f\nmacros %d" \
  $std_cells $registers $std_area [dict get $counts macro]]
foreach vt {LVT RVT SLVT other} {
  puts $report [format "%s %d %.1f%%" $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $std_cells}]]
}
close $report
if {$slvt_pct > $::env(SLVT_MAX_PCT)} {
  puts stderr [format "SLVT share %.1f%% is over the limit of %s%%" $slvt_pct $::env(SLVT_MAX_PCT)]
  exit 1
}
