source flow/backend.tcl
set ::env(CLOCK_TREE_BUILT) 1
set ::clock_tree_built 1
set base $::env(ECO_BASE)
set out $::env(ECO_OUT)
set ::env(BUILD) $out
set reports $out/reports
file mkdir $reports
set started [clock seconds]

# both modes at both corners; in shift the root gate's test pin is made unknown ahead of the constraints, so that
# the timer passes the clock through the gate as sign-off does
proc open_timing {db} {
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
  read_sdc -mode func $::env(FUNC_SDC)
  set empty $::env(ECO_OUT)/reports/empty.sdc
  close [open $empty w]
  read_sdc -mode shift $empty
  set_mode shift
  foreach pin [get_pins -quiet -of_objects [get_cells -hierarchical -filter "ref_name =~ $::env(CLOCK_GATE_CELLS)"] \
    -filter "lib_pin_name == SE"] {
    set_logic_dc $pin
  }
  read_sdc -mode shift $::env(SHIFT_SDC)
  foreach mode {func shift} {
    define_scene ${mode}_slow -mode $mode -liberty [concat [env_list SLOW_LIBS] [env_list MACRO_LIBS]]
    define_scene ${mode}_fast -mode $mode -liberty [concat [env_list FAST_LIBS] [env_list MACRO_LIBS]]
  }
  set_mode func
  set_cell_choice
}

proc timing_line {stage} {
  return [format "%-5s setup func_slow %.1f shift_slow %.1f, hold func_fast %.1f shift_fast %.1f ps" $stage \
    [worst_slack -max -scene func_slow] [worst_slack -max -scene shift_slow] \
    [worst_slack -min -scene func_fast] [worst_slack -min -scene shift_fast]]
}

proc find_instance {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map [list \[ \\\[ \] \\\]] $name]]
  }
  return $inst
}

proc drives_tie {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc load_count {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

open_timing $base/final.odb
set block [ord::get_db_block]

# base timing on the base parasitics
read_spef $base/final.spef
set base_timing [timing_line base]
puts $base_timing

# the change file: group, instance, pin and net a line
set changes {}
set channel [open $::env(ECO_CHANGES)]
set number 0
while {[gets $channel line] >= 0} {
  incr number
  set line [string trim [lindex [split $line "#"] 0]]
  if {$line eq ""} continue
  set fields [split $line "\t"]
  if {[llength $fields] != 4} {
    error "$::env(ECO_CHANGES):$number: expected group, instance, pin and net, got '$line'"
  }
  lassign $fields group name pin net_name
  set inst [find_instance $name]
  if {$inst eq "NULL"} {
    error "$::env(ECO_CHANGES):$number: no instance $name"
  }
  if {$group ne "-" && ![string match [format "spare_%02d_*" $group] [plain_name $inst]]} {
    error "$::env(ECO_CHANGES):$number: $name is not a cell of spare group $group"
  }
  if {$group eq "-" && [string match spare_* [plain_name $inst]]} {
    error "$::env(ECO_CHANGES):$number: spare cell $name is given without its group"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    error "$::env(ECO_CHANGES):$number: $name has no signal pin $pin"
  }
  lappend changes [list $number $inst $iterm $net_name]
}
close $channel
if {[llength $changes] == 0} {
  error "$::env(ECO_CHANGES) holds no change"
}

# reconnection
# Spare gates carry dont_touch, which forbids a new connection, so it is lifted for the edit and set again after.
# A line may name a pin's present net, which keeps the file a full list of each used cell's pins.
set touched [dict create]
set changed_nets [dict create]
set kept 0
foreach change $changes {
  lassign $change number inst iterm net_name
  set net [$block findNet $net_name]
  set old [$iterm getNet]
  if {$net ne "NULL" && $old ne "NULL" && [$net getId] == [$old getId]} {
    incr kept
    continue
  }
  if {[[$iterm getMTerm] getName] in {CLK SE SI}} {
    error "$::env(ECO_CHANGES):$number: [plain_name $inst]/[[$iterm getMTerm] getName] belongs to the clock tree or the\
      scan chain"
  }
  if {$net eq "NULL"} {
    if {![string match eco_* $net_name]} {
      error "$::env(ECO_CHANGES):$number: no net $net_name, and new nets are named eco_*"
    }
    set net [odb::dbNet_create $block $net_name]
    puts "new net $net_name"
  }
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL}} {
    error "$::env(ECO_CHANGES):$number: $net_name is a supply or clock net"
  }
  if {![dict exists $touched [$inst getName]]} {
    dict set touched [$inst getName] [$inst isDoNotTouch]
  }
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    if {[$old getSigType] ne "SIGNAL"} {
      error "$::env(ECO_CHANGES):$number: [plain_name $inst]/[[$iterm getMTerm] getName] is on a [$old getSigType] net"
    }
    $old setDoNotTouch 0
    $iterm disconnect
    dict set changed_nets [$old getName] 1
  }
  $net setDoNotTouch 0
  $iterm connect $net
  dict set changed_nets [$net getName] 1
}
dict for {name flag} $touched {
  [$block findInst $name] setDoNotTouch $flag
}

# old wiring of every changed net goes; a tie net left without loads goes with it
set routed {}
set removed {}
foreach name [lsort [dict keys $changed_nets]] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[load_count $net] == 0 && [drives_tie $net]} {
    lappend removed $name
    set ties {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend ties $inst [$inst isDoNotTouch]
      $inst setDoNotTouch 0
    }
    odb::dbNet_destroy $net
    foreach {inst flag} $ties {
      $inst setDoNotTouch $flag
    }
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend routed $name
  }
}
puts "nets to route: [llength $routed] ([join $routed { }])"
puts "tie nets removed: [llength $removed] ([join $removed { }])"

# hold every other net
# The router moves the wires of plain nets to make way, even fixed ones, but takes those of special nets as they
# are. Every other routed net is therefore marked special for the route and unmarked after it.
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $changed_nets [$net getName]]} continue
  $net setSpecial
  lappend held $net
}
puts "nets held: [llength $held]"

# route the changed nets on the lower layers only
set min_layer [$block getMinRoutingLayer]
set max_layer [$block getMaxRoutingLayer]
set route_layers [expr {[info exists ::env(ECO_ROUTE_LAYERS)] ? $::env(ECO_ROUTE_LAYERS) : "M2-M6"}]
lassign [split $route_layers -] bottom top
set_routing_layers -signal $route_layers
global_route -allow_congestion -congestion_report_file $reports/eco_spares.congestion.rpt
detailed_route -output_drc $reports/eco_spares.drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
  -no_timing
check_route_violations $reports/eco_spares.drc.rpt

# back to plain nets with their own wiring
foreach net $held {
  $net clearSpecial
}
$block setMinRoutingLayer $min_layer
$block setMaxRoutingLayer $max_layer

# the router's own rule and wiring checks on the whole block
source $::env(ECO_CHECK_HOOK)
set checks [eco_route_checks $reports/eco_spares.check.rpt]
dict for {key value} $checks {
  puts "$key $value"
}

check_placement -verbose
check_supplies
write_db $out/eco.odb
write_def $out/eco.def

# timing on extracted wires
extract_routed $out/reports/eco.spef
set eco_timing [timing_line eco]
puts $eco_timing
report_scenes eco_spares

# the base against the change
set checker [list $::env(PYTHON_EXE) scripts/eco_frozen_check.py $base/final.def $out/eco.def \
  --report $reports/eco_frozen.rpt]
set status [catch {exec {*}$checker 2>@1} checked]
puts $checked

set report [open $reports/eco_spares.rpt w]
puts $report "changes [llength $changes] lines from $::env(ECO_CHANGES), [expr {[llength $changes] - $kept}] of them moving\
  a pin"
puts $report "nets routed [llength $routed]"
set unrouted {}
foreach name $routed {
  set net [$block findNet $name]
  set length 0
  set layers {}
  if {[$net getWire] ne "NULL"} {
    set length [microns [[$net getWire] getLength]]
  } else {
    lappend unrouted $name
  }
  foreach box [net_boxes $net wires] {
    dict set layers [[[ord::get_db_tech] findRoutingLayer [lindex $box 0]] getName] 1
  }
  puts $report [format "  %-40s %4d pins %9.2f um  %s" $name [llength [$net getITerms]] $length \
    [lsort [dict keys $layers]]]
}
puts $report "tie nets removed [llength $removed] $removed"
dict for {key value} $checks {
  puts $report "$key $value"
}
puts $report $base_timing
puts $report $eco_timing
puts $report $checked
puts $report "runtime [expr {[clock seconds] - $started}] s"
close $report

if {[llength $unrouted] > 0} {
  error "the router left [llength $unrouted] changed nets without wire: $unrouted"
}
if {$status != 0} {
  error "the change reaches beyond its nets or layers, see $reports/eco_frozen.rpt"
}
dict for {key value} $checks {
  if {$value != 0} {
    error "$key $value after the route, see $reports/eco_spares.check.rpt"
  }
}
