source flow/common.tcl
read_slow_libraries
read_db $::env(BUILD)/detail_route.odb

filler_placement [env_list FILL_CELLS]
global_connect
check_placement -verbose

check_macros
check_supplies
save_stage fill
