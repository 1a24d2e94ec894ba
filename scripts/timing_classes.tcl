source flow/common.tcl

set mode $::env(CLASSES_MODE)
set corner $::env(CLASSES_CORNER)
set check [dict get {slow setup fast hold} $corner]
set delay [dict get {setup max hold min} $check]
set libraries [dict get [dict create slow [env_list SLOW_LIBS] fast [env_list FAST_LIBS]] $corner]
set constraints [dict get [dict create func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] $mode]

# one corner a session, with the parasitics read before the constraints, whose port delays follow the tree
define_corners $corner
foreach lib [concat $libraries [env_list MACRO_LIBS]] {
  read_liberty -corner $corner $lib
}
read_db $::env(CLASSES_DB)
read_spef -corner $corner $::env(CLASSES_SPEF)
set ::clock_tree_built 1
read_sdc $constraints

# endpoint and startpoint sets
set macros [get_cells -filter "ref_name =~ fakeram_*"]
set macro_names [lmap cell $macros {get_full_name $cell}]
proc registers_of {args} {
  global macro_names
  return [lmap cell [all_registers -edge_triggered -cells {*}$args] {
    expr {[get_full_name $cell] in $macro_names ? [continue] : $cell}
  }]
}

# data pins only: scan inputs form a class of their own, and the test enables are constant in each mode
proc inputs_of {cells} {
  return [lmap pin [get_pins -of_objects $cells -filter "direction == input"] {
    expr {[get_property $pin lib_pin_name] in {CLK clk SI SE} ? [continue] : $pin}
  }]
}

set registers [registers_of]
set core_registers [registers_of -clock clk]
set fabric_registers [registers_of -clock hclk]
set gates [get_cells -filter "ref_name =~ ICG*"]
set scan_inputs [get_pins -of_objects $registers -filter "lib_pin_name == SI"]
set side_ports [get_ports {rst_n hresetn scan_en test_mode scan_in[*] scan_out[*]}]
set side_names [lmap port $side_ports {get_full_name $port}]
set data_inputs [lmap port [all_inputs -no_clocks] {expr {[get_full_name $port] in $side_names ? [continue] : $port}}]
set data_outputs [lmap port [all_outputs] {expr {[get_full_name $port] in $side_names ? [continue] : $port}}]

# an empty set would leave its class unbounded
foreach set {macros core_registers fabric_registers scan_inputs data_inputs data_outputs} {
  if {[llength [set $set]] == 0} {
    error "no $set in the block"
  }
}

# class name, its -from and -to, and whether a path must exist; crossings and resets have no hold relation by
# constraint, so they may have none there
set timed_apart [expr {$check eq "setup"}]
set classes [list \
  port_inputs [list -from $data_inputs -to [inputs_of $registers]] 1 \
  port_outputs [list -from $registers -to $data_outputs] 1 \
  sram_inputs [list -to [inputs_of $macros]] 1 \
  sram_outputs [list -from $macros] 1 \
  register_clk [list -from $core_registers -to [inputs_of [concat $core_registers $gates]]] 1 \
  register_hclk [list -from $fabric_registers -to [inputs_of $fabric_registers]] 1 \
  crossing_clk_hclk [list -from [get_clocks clk] -to [get_clocks hclk]] $timed_apart \
  crossing_hclk_clk [list -from [get_clocks hclk] -to [get_clocks clk]] $timed_apart \
  reset_rst_n [list -from [get_ports rst_n]] $timed_apart \
  reset_hresetn [list -from [get_ports hresetn]] $timed_apart \
  scan_chains [list -to [concat $scan_inputs [get_ports {scan_out[*]}]]] 1]

# worst path, and the endpoints under 10 and 20 ps, of each class
proc worst_of {paths} {
  set worst ""
  foreach path $paths {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

proc endpoints_under {options limit} {
  global delay
  set found {}
  foreach path [find_timing_paths {*}$options -path_delay $delay -slack_max $limit -group_path_count 1000000 \
                  -endpoint_path_count 1] {
    dict set found [get_full_name [get_property $path endpoint]] 1
  }
  return [dict size $found]
}

set short_margin $::env(CLASSES_TOP_HOLD_MARGIN)
set layout "%-18s %-5s %-5s %-6s %9s %8s %8s %-8s %s"
set rows {}
set missing {}
foreach {name options expected} $classes {
  set worst [worst_of [find_timing_paths {*}$options -path_delay $delay -group_path_count 1 -endpoint_path_count 1]]
  if {$worst eq ""} {
    if {$expected} {
      lappend missing $name
      lappend rows [format $layout $name $mode $check $corner - - - - "FAIL no path, which this class must have"]
    } else {
      lappend rows [format $layout $name $mode $check $corner - - - - "no $check relation in the constraints"]
    }
    continue
  }
  set slack [get_property $worst slack]
  set margin [expr {$check ne "hold" ? "-" : $slack < $short_margin ? "short" : "ok"}]
  lappend rows [format $layout $name $mode $check $corner [format %.1f $slack] [endpoints_under $options 10] \
    [endpoints_under $options 20] $margin "[get_full_name [get_property $worst endpoint]]\
    [get_full_name [get_property $worst startpoint]]"]
}

set channel [open $::env(CLASSES_OUT) w]
puts $channel [join $rows "\n"]
close $channel
puts [join $rows "\n"]
if {[llength $missing] > 0} {
  error "no $check path in [join $missing {, }] at $mode $corner"
}
