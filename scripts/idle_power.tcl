source flow/common.tcl
foreach lib [concat [env_list TYPICAL_LIBS] [env_list MACRO_LIBS]] {
  read_liberty $lib
}
read_db $::env(POWER_DB)
read_sdc $::env(FUNC_SDC)
set_wire_values
set block [ord::get_db_block]

# parasitics of the last stage: extracted after routing, else estimated from the placement
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  set parasitics "extracted parasitics ($::env(POWER_SPEF))"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates of the parasitics"
}

# annotated pins: register, clock gate and macro outputs by their RTL names, and the input ports
# A register keeps its RTL name with a suffix of the cell kind ($_DFFE_PP_ and the like). A scan flop drives QN
# only, so its duty is the complement of the RTL bit's. Clock gates and macros are matched by their own pin names.
set targets {}
set registers 0
set macro_pins 0
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isSequential]} continue
  set base [regsub {\$_[A-Z0-9_]+_$} $name {}]
  if {![$master isBlock]} {
    incr registers
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set pin_name [get_property $pin lib_pin_name]
    if {[$master isBlock]} {
      incr macro_pins
    }
    lappend targets [list pin $pin [list $base.$pin_name 0 $base [expr {$pin_name eq "QN"}]]]
  }
}
set input_ports 0
foreach port [get_ports -quiet *] {
  set name [get_full_name $port]
  if {[get_property $port direction] ne "input" || $name in {clk hclk}} continue
  lappend targets [list port $port [list $name 0]]
  incr input_ports
}

proc read_table {path} {
  set channel [open $path]
  set first [gets $channel]
  if {[lindex $first 0] ne "window_ps"} {
    error "$path does not begin with the window's length"
  }
  set table [dict create window_ps [lindex $first 1]]
  while {[gets $channel line] >= 0} {
    dict set table [lindex $line 0] [lrange $line 1 2]
  }
  close $channel
  return $table
}

# annotates every target that the table names, and gives the standard-cell and macro power in mW
proc window_power {label path} {
  global targets
  set table [read_table $path]
  set window [dict get $table window_ps]
  set period [get_property [get_clocks clk] period]
  set matched 0
  set missed {}
  foreach target $targets {
    lassign $target kind object keys
    set found 0
    foreach {key invert} $keys {
      if {![dict exists $table $key]} continue
      lassign [dict get $table $key] high toggles
      set duty [expr {double($high) / $window}]
      if {$invert} {
        set duty [expr {1.0 - $duty}]
      }
      set activity [expr {double($toggles) * $period / $window}]
      if {$kind eq "port"} {
        set_power_activity -input_ports $object -activity $activity -duty $duty -clock clk
      } else {
        set_power_activity -pins $object -activity $activity -duty $duty -clock clk
      }
      set found 1
      break
    }
    if {$found} {
      incr matched
    } else {
      lappend missed [get_full_name $object]
    }
  }

  set report $::env(POWER_DIR)/$label.power.rpt
  report_power -digits 4 > $report
  set channel [open $report]
  set groups {}
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group total]} {
      dict set groups $group [expr {1000.0 * $total}]
    }
  }
  close $channel
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![dict exists $groups $group]} {
      error "no $group line in $report"
    }
  }
  set cells [expr {[dict get $groups Total] - [dict get $groups Macro] - [dict get $groups Pad]}]
  puts [format "POWER %-8s standard cells %.3f mW (sequential %.3f, combinational %.3f, clock %.3f), macros %.3f mW, %.1f ns" \
    $label $cells [dict get $groups Sequential] [dict get $groups Combinational] [dict get $groups Clock] \
    [dict get $groups Macro] [expr {$window / 1000.0}]]
  puts [format "POWER %-8s %d of %d pins and ports annotated, first missed: %s" $label $matched [llength $targets] \
    [lrange $missed 0 2]]
  return [list $cells $matched]
}

lassign [window_power workload $::env(POWER_WORKLOAD)] full full_matched
lassign [window_power idle $::env(POWER_IDLE)] idle idle_matched

set period [format %g [get_property [get_clocks clk] period]]
puts "METHOD activity of every register, clock gate output, macro output and input port from the RTL run of the\
workload at a core period of $period ps, annotated by name on the netlist of [file tail $::env(POWER_DB)] ($registers\
registers, $macro_pins macro outputs, $input_ports input ports); the rest propagated by the timer; typical corner;\
$parasitics; an estimate, since the SRAM views are typical-only"
set share [expr {$full > 0 ? 100.0 * $idle / $full : 100.0}]
set ok [expr {$full > 0 && $share <= $::env(IDLE_POWER_MAX_PCT) && $full_matched > 0 && $idle_matched > 0}]
puts [format "%s idle_power          idle %.3f mW is %.1f%% of full load %.3f mW (limit %s%%)" \
  [expr {$ok ? "PASS" : "FAIL"}] $idle $share $full $::env(IDLE_POWER_MAX_PCT)]
exit [expr {$ok ? 0 : 1}]
