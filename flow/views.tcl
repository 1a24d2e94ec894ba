source flow/common.tcl
set build $::env(BUILD)
set views $build/views
set corner $::env(VIEW_CORNER)
file mkdir $views

# one corner a session, so that no view takes another corner's delays
foreach lib [concat [env_list [string toupper $corner]_LIBS] [env_list MACRO_LIBS]] {
  read_liberty $lib
}
read_db $build/final.odb
set_wire_values

# the views are timed without the outside driver, which would otherwise count into every arc of the model
set source [open $::env(FUNC_SDC)]
set constraints [open $views/func_views.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $constraints $line
  }
}
close $source
close $constraints
set ::clock_tree_built 1
read_sdc $views/func_views.sdc
read_spef $build/final.spef

write_timing_model -library_name $::env(TOP)_$corner $views/$::env(TOP)_$corner.lib
