source flow/common.tcl
set mode $::env(VIEW_MODE)
set views $::env(VIEWS)
file mkdir $views

# the hand-off SDC of a set (func at one speed grade, or shift) takes its setup delays from the slow corner and its
# hold delays from the fast one, where the specification sets its setup and hold targets
if {$::env(VIEW_KIND) eq "pair"} {
  set name $::env(VIEW_SET)
  foreach corner {slow fast} {
    set channel [open $views/${name}_$corner.sdc]
    set lines($corner) [lrange [split [string trimright [read $channel] "\n"] "\n"] 1 end]
    close $channel
  }
  # the timer writes some commands in no fixed order, so the two files are matched line by line on all but the
  # delay value
  set delay {^set_(input|output)_delay \S+ }
  set fast_lines {}
  foreach fast $lines(fast) {
    regsub $delay $fast {} rest
    dict set fast_lines $rest $fast
  }
  set slow_rests {}
  foreach slow $lines(slow) {
    regsub $delay $slow {} rest
    lappend slow_rests $rest
  }
  if {[lsort -unique $slow_rests] ne [lsort [dict keys $fast_lines]]} {
    error "the slow and fast SDC of $name differ beyond their delays"
  }
  set target [open $views/$name.sdc w]
  puts $target "# port delays resolved for setup at the slow corner and for hold at the fast corner"
  foreach slow $lines(slow) rest $slow_rests {
    set fast [dict get $fast_lines $rest]
    puts $target [expr {[regexp $delay $fast] && [regexp { -min } $fast] ? $fast : $slow}]
  }
  close $target
  exit
}

set corner $::env(VIEW_CORNER)

# one corner a session, so that no view takes another corner's delays
foreach lib [concat [env_list [string toupper $corner]_LIBS] [env_list MACRO_LIBS]] {
  read_liberty $lib
}

# The hand-off SDC is resolved by the standalone timer that the view check and sign-off use, from the netlist. The
# layout tool's timer placed the reference registers' clock arrivals up to 0.8 ps away from it.
if {$::env(VIEW_KIND) eq "sdc"} {
  read_verilog $::env(BUILD)/final.v
  link_design $::env(TOP)
} else {
  read_db $::env(BUILD)/final.odb
  set_wire_values
}

# parasitics ahead of the constraints, as sign-off reads them, so that the mean clock arrival is taken on the
# extracted tree
read_spef $::env(BUILD)/final.spef
set ::clock_tree_built 1
set sdc $::env([string toupper $mode]_SDC)

# clock arrival at a register clock pin of this corner, {early late}
proc clock_arrival {clock pin} {
  set pin [get_pins $pin]
  set clocks [lmap reaching [get_property $pin clocks] {get_name $reaching}]
  if {$clocks ne [list $clock]} {
    error "[get_full_name $pin] is reached by {$clocks}, not by $clock alone"
  }
  return [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

# hand-off SDC: every port delay that counts from a register's clock arrival becomes a number from the clock edge at
# the port, with the late arrival for setup and the early one for hold, as the timer takes a reference pin
if {$::env(VIEW_KIND) eq "sdc"} {
  # In shift the root gate's test pin is held at 1, and this timer then passes no rising edge through the gate, so
  # the mean arrival and the reference registers would be taken over the ungated branch alone. The pin is made
  # unknown ahead of the constraints, which clocks every register as sign-off does, and kept out of the SDC.
  if {$mode eq "shift"} {
    suppress_msg 1521
    foreach pin [get_pins -quiet -of_objects [get_cells -hierarchical -filter "ref_name =~ $::env(CLOCK_GATE_CELLS)"] \
      -filter "lib_pin_name == SE"] {
      set_logic_dc $pin
    }
  }
  read_sdc $sdc
  set written $views/$::env(VIEW_SET)_${corner}_written.sdc
  write_sdc -no_timestamp $written
  set channel [open $written]
  set lines [lmap line [split [string trimright [read $channel] "\n"] "\n"] {
    expr {[string match "set_logic_dc *" $line] ? [continue] : $line}
  }]
  close $channel
  file delete $written

  set delay_pattern {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] ((?:-(?:min|max|rise|fall|add_delay) )*)-reference_pin \[get_pins \{(.+)\}\] ((?:-(?:min|max|rise|fall|add_delay) )*)\[get_ports \{(.+)\}\]$}
  set items {}
  set groups {}
  foreach line $lines {
    if {[string match "#*" $line] || [string match "current_design *" $line]} continue
    if {![string match "*-reference_pin*" $line]} {
      lappend items [list line $line]
      continue
    }
    if {![regexp $delay_pattern $line -> command value clock before pin after port]} {
      error "cannot resolve the reference pin of: $line"
    }
    set options [string trim "$before$after"]
    set side [expr {"-max" in $options ? "max" : ("-min" in $options ? "min" : "")}]
    if {$side eq ""} {
      error "a port delay without -min or -max: $line"
    }
    set key [list $command $value $clock $options $pin $side]
    if {![dict exists $groups $key]} {
      lappend items [list group $key]
    }
    dict lappend groups $key $port
  }

  set target [open $views/$::env(VIEW_SET)_$corner.sdc w]
  puts $target [format "# port delays resolved at the %s corner, mean clock insertion clk %.1f ps, hclk %.1f ps" \
    $corner [mean_clock_arrival clk] [mean_clock_arrival hclk]]
  foreach item $items {
    lassign $item kind content
    if {$kind eq "line"} {
      puts $target $content
      continue
    }
    lassign $content command value clock options pin side
    lassign [clock_arrival $clock $pin] early late
    set latency [expr {$side eq "max" ? $late : $early}]
    set resolved [format %.3f [expr {$command eq "set_input_delay" ? $value + $latency : $value - $latency}]]
    puts $target "$command $resolved -clock \[get_clocks {$clock}\] $options \[get_ports {[dict get $groups $content]}\]"
  }
  close $target
  exit
}

# timing model, without the outside driver, which would otherwise count into every arc of the model
set source [open $sdc]
set constraints [open $views/${mode}_${corner}_model.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $constraints $line
  }
}
close $source
close $constraints
read_sdc $views/${mode}_${corner}_model.sdc

set name [expr {$mode eq "func" ? "$::env(TOP)_$corner" : "$::env(TOP)_${mode}_$corner"}]
write_timing_model -library_name $name $views/$name.lib
set channel [open $views/$name.lib]
set model [read $channel]
close $channel
set channel [open $views/$name.lib w]
# the writer's own first line names the tool, so it gives way to the project's
puts $channel "/* generated by make views (flow/views.tcl) from the routed block */"
regsub {^/\*[^\n]*\*/\n} $model {} model
puts -nonewline $channel $model
close $channel
