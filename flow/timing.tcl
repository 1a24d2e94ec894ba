source flow/common.tcl

# setup at the slow corner, hold at the fast one
define_corners slow fast
foreach lib [concat [env_list SLOW_LIBS] [env_list MACRO_LIBS]] {
  read_liberty -corner slow $lib
}
foreach lib [concat [env_list FAST_LIBS] [env_list MACRO_LIBS]] {
  read_liberty -corner fast $lib
}
read_db $::env(BUILD)/$::env(TIMING_STAGE).odb
read_sdc $::env(FUNC_SDC)
set_wire_values
estimate_parasitics -placement

set reports $::env(BUILD)/reports
file mkdir $reports
report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} \
  -digits 1 > $reports/setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} \
  -digits 1 > $reports/hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

set summary [open $reports/timing.rpt w]
puts $summary "stage $::env(TIMING_STAGE)"
puts $summary [format "setup_wns_slow_ps %.1f" [worst_slack -max -corner slow]]
puts $summary [format "setup_tns_slow_ps %.1f" [total_negative_slack -max -corner slow]]
puts $summary [format "hold_wns_fast_ps %.1f" [worst_slack -min -corner fast]]
puts $summary [format "hold_tns_fast_ps %.1f" [total_negative_slack -min -corner fast]]
close $summary
