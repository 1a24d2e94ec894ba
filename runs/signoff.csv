name,figure,value
tulle_npe,bench_idle_end_ns,22007
tulle_npe,bench_idle_start_ns,19007
tulle_npe,bench_page_cycles,514
tulle_npe,bench_rows2049_page_cycles,514
tulle_npe,bench_rows4096_page_cycles,514
tulle_npe,bench_wake_after_access_cycles,3
tulle_npe,bench_wake_after_fabric_reset_cycles,3
tulle_npe,bench_wake_cycles,3
tulle_npe,bench_wake_short_idle_cycles,3
tulle_npe,bench_workload_end_ns,18033
tulle_npe,bench_workload_start_ns,7259
tulle_npe,bench_workload_wake_cycles,3
tulle_npe,cell_area_um2,8797.83
tulle_npe,core_area_um2,28758.5
tulle_npe,die_area_um2,30274.8
tulle_npe,excepted_endpoints,376
tulle_npe,exceptions,16
tulle_npe,hold_slack_ns,0.010622
tulle_npe,max_delays_ns,0.833
tulle_npe,period_ns,1
tulle_npe,power_mw,163.624
tulle_npe,setup_slack_ns,0.147507
tulle_npe,synth_cells,52460
tulle_npe,timed_endpoints,44534
tulle_npe,wire_length_um,499582
tulle_npe_1g2,bench_idle_end_ns,19224
tulle_npe_1g2,bench_idle_start_ns,16722
tulle_npe_1g2,bench_page_cycles,514
tulle_npe_1g2,bench_rows2049_page_cycles,514
tulle_npe_1g2,bench_rows4096_page_cycles,514
tulle_npe_1g2,bench_wake_after_access_cycles,3
tulle_npe_1g2,bench_wake_after_fabric_reset_cycles,3
tulle_npe_1g2,bench_wake_cycles,3
tulle_npe_1g2,bench_wake_short_idle_cycles,3
tulle_npe_1g2,bench_workload_end_ns,15902
tulle_npe_1g2,bench_workload_start_ns,6917
tulle_npe_1g2,bench_workload_wake_cycles,3
tulle_npe_1g2,cell_area_um2,8797.83
tulle_npe_1g2,core_area_um2,28758.5
tulle_npe_1g2,die_area_um2,30274.8
tulle_npe_1g2,excepted_endpoints,376
tulle_npe_1g2,exceptions,16
tulle_npe_1g2,hold_slack_ns,0.010622
tulle_npe_1g2,max_delays_ns,0.833
tulle_npe_1g2,period_ns,0.833
tulle_npe_1g2,power_mw,195.756
tulle_npe_1g2,setup_slack_ns,0.037153
tulle_npe_1g2,synth_cells,52460
tulle_npe_1g2,timed_endpoints,44534
tulle_npe_1g2,wire_length_um,499582
