source flow/common.tcl
open_stage $::env(BUILD)/scan_swap.odb

check_constrained
check_macros

pad_large_cells
global_placement -timing_driven -density $::env(PLACE_DENSITY) -skip_io
global_connect

check_supplies
save_stage global_place
