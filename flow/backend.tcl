source flow/common.tcl

# both modes at both corners: setup is judged at slow, hold at fast and slow
proc open_scenes {db} {
  define_corners slow fast
  foreach lib [concat [env_list SLOW_LIBS] [env_list MACRO_LIBS]] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat [env_list FAST_LIBS] [env_list MACRO_LIBS]] {
    read_liberty -corner fast $lib
  }
  read_db $db
  set_wire_values
  set_clock_wires
  read_modes
  set_cell_choice
  set_dont_use [env_list HOLD_CELLS]
}

# the delay cells serve hold repair alone; as ordinary buffers they are too weak for the slew limits
proc repair_hold {margin} {
  unset_dont_use [env_list HOLD_CELLS]
  repair_timing -hold -hold_margin $margin
  set_dont_use [env_list HOLD_CELLS]
}

# slew, capacitance and fanout hold in every state of the test inputs, so they are repaired with the case analysis
# of the test ports lifted, and with a margin for the difference between this extraction and sign-off's
proc repair_electrical {} {
  lift_test_ports
  repair_design -slew_margin $::env(LIMIT_MARGIN) -cap_margin $::env(LIMIT_MARGIN)
  read_modes
}

proc lift_test_ports {} {
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports [env_list TEST_PORTS]]
  }
  set_mode func
}

# the smallest slack of a slew or capacitance limit, as a share of the limit, with the test ports lifted
proc limit_slack_share {} {
  lift_test_ports
  set reports $::env(BUILD)/reports
  file mkdir $reports
  set least 1.0
  foreach scene [scene_list] {
    report_check_types -max_slew -max_capacitance -scenes $scene > $reports/limits_$scene.rpt
    set channel [open $reports/limits_$scene.rpt]
    foreach line [split [read $channel] "\n"] {
      if {[regexp {^\S+\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\((MET|VIOLATED)\)} $line -> limit value slack]} {
        set least [expr {min($least, $slack / $limit)}]
      }
    }
    close $channel
  }
  read_modes
  return $least
}

# the SDC reads the tree's mean arrival, so it is read again whenever the tree changes
proc read_modes {} {
  set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
  read_sdc -mode func $::env(FUNC_SDC)
  read_sdc -mode shift $::env(SHIFT_SDC)
  set slow [concat [env_list SLOW_LIBS] [env_list MACRO_LIBS]]
  set fast [concat [env_list FAST_LIBS] [env_list MACRO_LIBS]]
  set known [lmap scene [sta::scenes] {$scene name}]
  foreach mode {func shift} {
    if {"${mode}_slow" in $known} continue
    define_scene ${mode}_slow -mode $mode -liberty $slow
    define_scene ${mode}_fast -mode $mode -liberty $fast
  }
  set_mode func
}

# leaf wires are estimated on their own layers rather than at the platform's figure for all clock wire
proc set_clock_wires {} {
  set_wire_rc -clock -layers [env_list CLOCK_ESTIMATE_LAYERS]
}

proc scene_list {} {
  return {func_slow func_fast shift_slow shift_fast}
}

# one line a scene, and the worst paths of each
proc report_scenes {stage} {
  set reports $::env(BUILD)/reports
  file mkdir $reports
  set summary [open $reports/$stage.timing.rpt w]
  puts $summary [format "%-12s %10s %12s %10s %12s" scene setup_wns setup_tns hold_wns hold_tns]
  foreach scene [scene_list] {
    puts $summary [format "%-12s %10.1f %12.1f %10.1f %12.1f" $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
  close $summary
  puts [read [set channel [open $reports/$stage.timing.rpt]]]
  close $channel
  foreach scene {func_slow shift_slow} {
    report_checks -path_delay max -scenes $scene -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} \
      -digits 1 > $reports/$stage.setup_$scene.rpt
  }
  foreach scene [scene_list] {
    report_checks -path_delay min -scenes $scene -group_path_count 10 -sort_by_slack -digits 1 \
      > $reports/$stage.hold_$scene.rpt
  }
}

# registers and macros end the clock tree, clock gates do not
proc is_clock_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return 1
  }
  if {![$master isSequential]} {
    return 0
  }
  foreach pattern [env_list CLOCK_GATE_CELLS] {
    if {[string match $pattern [$master getName]]} {
      return 0
    }
  }
  return 1
}

proc is_leaf_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_clock_sink $iterm]} {
      return 1
    }
  }
  return 0
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc is_buffer {inst} {
  foreach pattern [env_list BUFFER_CELLS] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock]}]
}

# registers on a port path: reached from a data input port, or reaching an output port, through logic alone
proc port_registers {} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set skip 0
    foreach pattern [env_list PORT_SKEW_IGNORE] {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {$skip || [$bterm getNet] eq "NULL"} continue
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list [$bterm getNet]]
    set seen {}
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      if {[dict exists $seen [$net getId]]} continue
      dict set seen [$net getId] 1
      foreach iterm [$net getITerms] {
        if {$forward != [$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} {
          dict set found [plain_name $inst] 1
          continue
        }
        if {[[$inst getMaster] isBlock]} continue
        foreach other [$inst getITerms] {
          if {[$other getNet] eq "NULL" || [[$other getMTerm] getSigType] in {POWER GROUND}} continue
          if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
  return [dict keys $found]
}

# arrival at every register clock pin against its clock's mean, and the port registers' worst distance from it
proc report_clock_arrival {stage} {
  set ports [port_registers]
  set report [open $::env(BUILD)/reports/$stage.clocks.rpt w]
  puts $report [format "%-6s %-12s %6s %8s %8s %8s %10s %-s" clock scene sinks mean min max port_skew "worst port register"]
  foreach clock {clk hclk} {
    dict for {scene pins} [::clock_arrival::sinks $clock] {
      if {$scene ni [scene_list]} continue
      set arrivals {}
      dict for {pin time} $pins {
        set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst ne "NULL" && [[$inst getMaster] isBlock]} continue
        dict set arrivals [get_full_name [get_cells -of_objects $pin]] $time
      }
      set values [dict values $arrivals]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set worst 0.0
      set worst_name ""
      foreach name $ports {
        if {![dict exists $arrivals $name]} continue
        set off [expr {abs([dict get $arrivals $name] - $mean)}]
        if {$off > $worst} {
          set worst $off
          set worst_name $name
        }
      }
      puts $report [format "%-6s %-12s %6d %8.1f %8.1f %8.1f %10.1f %s" $clock $scene [llength $values] $mean \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $worst $worst_name]
    }
  }
  close $report
  puts [read [set channel [open $::env(BUILD)/reports/$stage.clocks.rpt]]]
  close $channel
}

# untimed endpoints stop the flow. An input port that drives nothing is listed as an endpoint by the timer in the
# shift mode once the tree is built, so such ports are reported apart and do not fail the check.
proc check_timed {} {
  set block [ord::get_db_block]
  set report [file join $::env(BUILD) reports unconstrained.rpt]
  file mkdir [file dirname $report]
  check_setup -verbose -unconstrained_endpoints -no_clock -loops > $report
  set channel [open $report]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  set faults {}
  set unread {}
  foreach line $lines {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning: There * unconstrained endpoint*" $line]} continue
    set bterm [$block findBTerm $name]
    if {[string match "  *" $line] && $bterm ne "NULL" && [$bterm getIoType] eq "INPUT" \
          && ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} {
      lappend unread $name
      continue
    }
    lappend faults $line
  }
  if {[llength $unread] > 0} {
    puts "input ports that drive nothing: $unread"
  }
  if {[llength $faults] > 0} {
    puts [join [lrange $faults 0 20] "\n"]
    error "the constraints leave endpoints or clock pins untimed, see $report"
  }
}

# markers in the router's report, one block each; the router leaves the report empty when it ends clean
proc check_route_violations {report} {
  if {![file exists $report]} {
    error "the router wrote no report $report"
  }
  set channel [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  puts "router violations: $count"
  if {$count > 0} {
    error "$count router violations are left, see $report"
  }
}

# trunk nets keep to the trunk layers, apart from short stacks into their pins, and leaf nets keep to the leaf
# layers; kind is guides after global routing and wires after detailed routing. Only wires fail the stage, because
# the detailed router may still lift a guide's short run onto the right layer.
proc check_clock_layers {kind} {
  set tech [ord::get_db_tech]
  lassign [lmap name [split $::env(CLOCK_TRUNK_LAYERS) -] {[$tech findLayer $name] getRoutingLevel}] trunk_low trunk_high
  lassign [lmap name [split $::env(CLOCK_LEAF_LAYERS) -] {[$tech findLayer $name] getRoutingLevel}] leaf_low leaf_high
  set reach [um [expr {$kind eq "guides" ? $::env(GUIDE_ACCESS_REACH) : $::env(PIN_ACCESS_REACH)}]]
  set report [open $::env(BUILD)/reports/clock_layers.$kind.rpt w]
  set faults 0
  set nets 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    incr nets
    set leaf [is_leaf_net $net]
    set pins [lmap iterm [$net getITerms] {$iterm getBBox}]
    foreach box [net_boxes $net $kind] {
      lassign $box level x0 y0 x1 y1
      if {$leaf ? ($level <= $leaf_high) : ($level >= $trunk_low && $level <= $trunk_high)} continue
      if {!$leaf && ($kind eq "guides" || max($x1 - $x0, $y1 - $y0) <= $reach) && [near_pin $pins $x0 $y0 $x1 $y1 $reach]} {
        continue
      }
      incr faults
      if {$faults <= 50} {
        puts $report [format "%s net %s on %s at %.3f %.3f %.3f %.3f" [expr {$leaf ? "leaf" : "trunk"}] [$net getName] \
          [[$tech findRoutingLayer $level] getName] [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
      }
    }
  }
  puts $report "clock nets $nets, shapes off their layers $faults"
  close $report
  if {$faults > 0 && $kind eq "wires"} {
    error "$faults clock wires lie off their layers, see $::env(BUILD)/reports/clock_layers.$kind.rpt"
  }
  puts "clock $kind off their layers: $faults"
}

proc near_pin {pins x0 y0 x1 y1 reach} {
  foreach pin $pins {
    if {$x0 <= [$pin xMax] + $reach && $x1 >= [$pin xMin] - $reach && $y0 <= [$pin yMax] + $reach && $y1 >= [$pin yMin] - $reach} {
      return 1
    }
  }
  return 0
}

# {routing level and box} of each guide, or of each wire segment
proc net_boxes {net kind} {
  set boxes {}
  if {$kind eq "guides"} {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend boxes [list [[$guide getLayer] getRoutingLevel] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $boxes
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} continue
    lappend boxes [list [[$shape getTechLayer] getRoutingLevel] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
  return $boxes
}

# parasitics of the routed wires, handed to the timer through a SPEF file
proc extract_routed {{spef ""}} {
  if {$spef eq ""} {
    set spef $::env(BUILD)/reports/extracted.spef
  }
  file mkdir [file dirname $spef]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}
