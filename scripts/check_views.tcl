set step $::env(VIEW_CHECK_STEP)
set mode $::env(VIEW_CHECK_MODE)

# port groups of each mode: name, direction, port patterns, and whether the group is judged
# Ports timed only by a set_max_delay bound are listed but not judged, because the timing model does not carry
# exceptions with -to, and a bound that ignores clock latency has no counterpart at the model's clock pin.
set groups(func) {
  {stream_inputs input {lvl_* val_*} 1}
  {stream_ready output {lvl_ready val_ready} 1}
  {res_ready input {res_ready} 1}
  {result_outputs output {res_*} 1}
  {ahb_inputs input {ahb_*} 1}
  {ahb_outputs output {ahb_*} 1}
  {hresetn input {hresetn} 1}
  {rst_n input {rst_n} 0}
  {scan_out output {scan_out*} 0}
}
set groups(shift) {
  {stream_inputs input {lvl_* val_*} 1}
  {stream_ready output {lvl_ready val_ready} 1}
  {res_ready input {res_ready} 1}
  {result_outputs output {res_*} 1}
  {ahb_inputs input {ahb_*} 1}
  {ahb_outputs output {ahb_*} 1}
  {scan_in input {scan_in*} 1}
  {scan_out output {scan_out*} 1}
  {rst_n input {rst_n} 0}
  {hresetn input {hresetn} 0}
}

# the block's ports as declared in the routed netlist, {direction range name}
proc netlist_ports {netlist} {
  set channel [open $netlist]
  set ports {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
      lappend ports [list $direction [string trim $range] $name]
    } elseif {[regexp {^\s*wire\s} $line]} {
      break
    }
  }
  close $channel
  return $ports
}

proc format_slack {value} {
  return [expr {$value eq "none" ? "none" : [format %.3f $value]}]
}

# worst slack of the paths from a group of inputs or to a group of outputs
proc group_slack {direction ports side} {
  set ends [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst none
  foreach path_end [find_timing_paths $ends $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# a timer session on the flat routed block or on the timing view in a wrapper, writing its slacks to a table
if {$step eq "measure"} {
  set corner $::env(VIEW_CHECK_CORNER)
  set out $::env(VIEW_CHECK_OUT)
  foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
  if {$::env(VIEW_CHECK_KIND) eq "flat"} {
    read_verilog $::env(BUILD)/final.v
    link_design $::env(TOP)
    read_spef $::env(BUILD)/final.spef
  } else {
    read_liberty $::env(VIEW_CHECK_LIB)
    set ports [netlist_ports $::env(BUILD)/final.v]
    set wrapper [file rootname $out].v
    set channel [open $wrapper w]
    puts $channel "module $::env(TOP)_wrapper ([join [lmap port $ports {lindex $port 2}] {, }]);"
    foreach port $ports {
      lassign $port direction range name
      puts $channel "  $direction $range $name;"
    }
    puts $channel "  $::env(TOP) u_block ([join [lmap port $ports {format ".%s(%s)" [lindex $port 2] [lindex $port 2]}] {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design $::env(TOP)_wrapper
  }
  set ::clock_tree_built 1

  # In shift the root gate's test pin is held at 1, which makes the gate's conditional fall-only arc true, and this
  # timer then drops the gate's plain arc, so no rising edge reaches the registers behind it. The pin is made unknown
  # on the flat block ahead of the constraints, so that those registers are clocked, and the reference registers of
  # the port budgets chosen, as the view writer and sign-off do. The propagated 1 then differs from it, which the
  # timer would report as a warning.
  if {$::env(VIEW_CHECK_KIND) eq "flat" && $mode eq "shift"} {
    suppress_msg 1521
    set gates [get_cells -hierarchical -filter "ref_name =~ $::env(CLOCK_GATE_CELLS)"]
    foreach pin [get_pins -quiet -of_objects $gates -filter "lib_pin_name == SE"] {
      set_logic_dc $pin
    }
  }
  read_sdc $::env(VIEW_CHECK_SDC)

  set table [open $out.part w]
  puts $table "wns setup [format_slack [worst_slack -max]] hold [format_slack [worst_slack -min]]"
  foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
    set object [get_ports $port]
    puts $table "port $port setup [format_slack [get_property $object slack_max]] hold\
      [format_slack [get_property $object slack_min]]"
  }
  # Under the project SDC, whose port delays follow register clock pins, a search from a port group makes this timer
  # look for a common period of clk and hclk, which 833 ps and 2.5 ns don't have within its limit, and warn. Every
  # path between the two clocks is bounded by set_max_delay, so no slack rests on that period, and the sdc step holds
  # these slacks equal to those of the hand-off SDC, which raises no such warning.
  if {$::env(VIEW_CHECK_KIND) eq "flat"} {
    suppress_msg 1010
  }
  foreach group $groups($mode) {
    lassign $group name direction patterns judged
    set ports [get_ports -filter "direction == $direction" $patterns]
    if {![llength $ports]} {
      error "group $name matches no $direction port"
    }
    puts $table "group $name setup [format_slack [group_slack $direction $ports max]] hold\
      [format_slack [group_slack $direction $ports min]]"
  }
  close $table
  file rename -force $out.part $out
  exit
}

# a measured table, as {kind name} -> {setup hold}
proc read_table {path} {
  set channel [open $path]
  set table {}
  foreach line [split [string trim [read $channel]] "\n"] {
    if {[lindex $line 0] eq "wns"} {
      dict set table {wns all} [list [lindex $line 2] [lindex $line 4]]
    } else {
      dict set table [lrange $line 0 1] [list [lindex $line 3] [lindex $line 5]]
    }
  }
  close $channel
  return $table
}

proc differs {left right tolerance} {
  if {$left eq "none" || $right eq "none"} {
    return [expr {$left ne $right}]
  }
  # an unconstrained port reads an infinite slack, which has no difference
  if {[catch {expr {abs($left - $right) > $tolerance}} apart]} {
    return [expr {$left ne $right}]
  }
  return $apart
}

# every hand-off SDC of a set read back on the routed block: the slacks of every port and the WNS it gives must equal
# those of the project's SDC, for setup and hold at its own corner, and the set's sign-off pair for setup at slow and
# hold at fast
if {$step eq "sdc"} {
  set folder $::env(VIEW_CHECK_DIR)
  set set_name $::env(VIEW_CHECK_SET)
  set tolerance $::env(VIEW_SDC_TOLERANCE_PS)
  set failed 0
  set cases {}
  foreach corner $::env(VIEW_CORNERS) {
    lappend cases [list corner ${set_name}_$corner $corner {setup hold}]
  }
  lappend cases [list handoff $set_name slow setup] [list handoff $set_name fast hold]
  puts [format "%-18s %-8s %-6s %12s %12s %6s %s" sdc corner check project handoff ports result]
  foreach case $cases {
    lassign $case kind sdc corner checks
    set project [read_table $folder/flat_project_$corner.tsv]
    set handoff [read_table $folder/flat_${kind}_$corner.tsv]
    foreach check $checks {
      set index [expr {$check eq "setup" ? 0 : 1}]
      set apart {}
      dict for {key values} $project {
        if {![dict exists $handoff $key]} {
          lappend apart "[join $key] missing"
          continue
        }
        if {[differs [lindex $values $index] [lindex [dict get $handoff $key] $index] $tolerance]} {
          lappend apart "[join $key] [lindex $values $index] [lindex [dict get $handoff $key] $index]"
        }
      }
      set count [llength [lsearch -all -index 0 [dict keys $project] port]]
      set result [expr {[llength $apart] ? "FAIL" : "PASS"}]
      puts [format "%-18s %-8s %-6s %12s %12s %6d %s" $sdc.sdc $corner $check \
        [lindex [dict get $project {wns all}] $index] [lindex [dict get $handoff {wns all}] $index] $count $result]
      foreach line [lrange $apart 0 9] {
        puts "  differs: $line"
      }
      if {[llength $apart]} {
        set failed 1
      }
    }
  }
  puts [expr {$failed ? "FAIL views_sdc_$set_name" : "PASS views_sdc_$set_name"}]
  exit $failed
}

# each timing view in place of the block: the worst slack of each port group against the flat block's, setup at slow
# with the slow view and hold at fast with the fast view, both under the set's hand-off SDC
if {$step eq "timing"} {
  set folder $::env(VIEW_CHECK_DIR)
  set set_name $::env(VIEW_CHECK_SET)
  set tolerance $::env(VIEW_TIMING_TOLERANCE_PS)
  set failed 0
  puts [format "%-16s %-6s %-5s %10s %10s %8s %s" group check view flat model diff result]
  foreach {check corner index} {setup slow 0 hold fast 1} {
    set flat [read_table $folder/flat_handoff_$corner.tsv]
    set view [read_table $folder/view_$corner.tsv]
    foreach group $groups($mode) {
      lassign $group name direction patterns judged
      set block [lindex [dict get $flat [list group $name]] $index]
      set model [lindex [dict get $view [list group $name]] $index]
      # A view that is tighter than the block costs the chip margin only and is listed as pessimistic. A view that
      # is looser, or that has lost a path, would let the chip miss timing and fails.
      if {$block eq "none" && $model eq "none"} {
        set difference "-"
        set result [expr {$judged ? "FAIL" : "note"}]
      } elseif {$model eq "none"} {
        set difference "-"
        set result [expr {$judged ? "FAIL" : "note"}]
      } elseif {$block eq "none"} {
        set difference "-"
        set result [expr {$judged ? "PESSIMISTIC" : "note"}]
      } else {
        set difference [format %.3f [expr {$model - $block}]]
        if {abs($difference) <= $tolerance} {
          set result PASS
        } elseif {$difference < 0} {
          set result [expr {$judged ? "PESSIMISTIC" : "note"}]
        } else {
          set result [expr {$judged ? "FAIL" : "note"}]
        }
      }
      if {$result eq "FAIL"} {
        set failed 1
      }
      puts [format "%-16s %-6s %-5s %10s %10s %8s %s" $name $check $corner $block $model $difference $result]
    }
  }
  puts [expr {$failed ? "FAIL views_timing_$set_name" : "PASS views_timing_$set_name"}]
  exit $failed
}

error "unknown step $step"
