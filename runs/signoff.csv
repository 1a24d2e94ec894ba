name,figure,value
tulle_npe,bench_idle_end_ns,21997
tulle_npe,bench_idle_start_ns,18997
tulle_npe,bench_page_cycles,514
tulle_npe,bench_rows2049_page_cycles,514
tulle_npe,bench_rows4096_page_cycles,513
tulle_npe,bench_wake_after_access_cycles,3
tulle_npe,bench_wake_after_fabric_reset_cycles,3
tulle_npe,bench_wake_cycles,3
tulle_npe,bench_wake_short_idle_cycles,3
tulle_npe,bench_workload_end_ns,18022
tulle_npe,bench_workload_start_ns,7249
tulle_npe,bench_workload_wake_cycles,3
tulle_npe,cell_area_um2,8732.36
tulle_npe,core_area_um2,28665
tulle_npe,die_area_um2,30181
tulle_npe,excepted_endpoints,376
tulle_npe,exceptions,16
tulle_npe,hold_slack_ns,0.014135
tulle_npe,max_delays_ns,1
tulle_npe,period_ns,1
tulle_npe,power_mw,163.623
tulle_npe,setup_slack_ns,0.056423
tulle_npe,synth_cells,51906
tulle_npe,timed_endpoints,44640
tulle_npe,wire_length_um,480110
