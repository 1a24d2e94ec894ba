source flow/common.tcl

set corner $::env(CORRELATION_CORNER)
set delay [dict get {slow max fast min} $corner]
set libraries [dict get [dict create slow [env_list SLOW_LIBS] fast [env_list FAST_LIBS]] $corner]
set constraints [dict get [dict create func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] $::env(CORRELATION_MODE)]

# the block as timing-classes reads it, one corner a session
define_corners $corner
foreach lib [concat $libraries [env_list MACRO_LIBS]] {
  read_liberty -corner $corner $lib
}
read_db $::env(CORRELATION_DB)
read_spef -corner $corner $::env(CORRELATION_SPEF)
set ::clock_tree_built 1
read_sdc $constraints

set output $::env(CORRELATION_OUT)
set channel [open $output.tmp w]

# clock periods, which must be the sign-off run's
foreach clock [all_clocks] {
  set period [expr {[sta::time_ui_sta [get_property $clock period]] * 1e12}]
  puts $channel "clock\t[get_full_name $clock]\t[format %.3f $period]"
}

# kinds of start and end
foreach cell [get_cells -filter "ref_name =~ fakeram_*"] {
  puts $channel "macro\t[get_full_name $cell]"
}
foreach cell [get_cells -filter "ref_name =~ ICG*"] {
  puts $channel "gate\t[get_full_name $cell]"
}
foreach pin [all_registers -edge_triggered -clock_pins] {
  foreach clock [get_property $pin clocks] {
    puts $channel "sink\t[get_full_name $clock]\t[get_full_name $pin]"
  }
}
foreach port [all_inputs] {
  puts $channel "port\t[get_full_name $port]\tinput"
}
foreach port [all_outputs] {
  puts $channel "port\t[get_full_name $port]\toutput"
}

# worst path at every endpoint, in ps
foreach path [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1] {
  set launch [get_property $path startpoint_clock]
  set capture [get_property $path endpoint_clock]
  puts $channel [join [list path $delay [format %.3f [expr {[sta::time_ui_sta [get_property $path slack]] * 1e12}]] \
    [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]] \
    [expr {$launch eq "" ? "" : [get_full_name $launch]}] [expr {$capture eq "" ? "" : [get_full_name $capture]}]] \t]
}
puts $channel "end"
close $channel
file rename -force $output.tmp $output
