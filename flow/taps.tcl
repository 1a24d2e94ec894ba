source flow/common.tcl
open_stage $::env(BUILD)/pdn.odb

tapcell -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) -distance $::env(TAP_DISTANCE) \
  -halo_width_x $::env(MACRO_HALO_X) -halo_width_y $::env(MACRO_HALO_Y)
global_connect

check_supplies
save_stage taps
