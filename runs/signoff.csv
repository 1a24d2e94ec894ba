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
tulle_npe,cell_area_um2,8753.47
tulle_npe,core_area_um2,28702.2
tulle_npe,die_area_um2,30217.3
tulle_npe,excepted_endpoints,376
tulle_npe,exceptions,16
tulle_npe,hold_slack_ns,0.015204
tulle_npe,max_delays_ns,1
tulle_npe,period_ns,1
tulle_npe,power_mw,163.996
tulle_npe,setup_slack_ns,0.055422
tulle_npe,synth_cells,51990
tulle_npe,timed_endpoints,44652
tulle_npe,wire_length_um,480615
