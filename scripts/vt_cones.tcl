source flow/common.tcl
read_slow_libraries
read_db $::env(VT_DB)
read_sdc $::env(FUNC_SDC)
set block [ord::get_db_block]

# cones by their endpoint registers, most critical first; a cell that feeds several cones counts in the first
set cones {
  range_terms   {u_lanes.*.u_term.*}
  lanes         {u_lanes.*}
  aligner       {u_level_path.u_aligner.*}
  level_reader  {u_level_path.u_reader.*}
  level_path    {u_level_path.*}
  reducer       {u_reducer.*}
  result_path   {u_result_path.*}
  term_table    {u_term_table.*}
  control       {u_control.*}
}

proc flavour {master} {
  switch -glob $master {
    *_ASAP7_75t_SL { return SLVT }
    *_ASAP7_75t_L { return LVT }
    *_ASAP7_75t_R { return RVT }
    default { return other }
  }
}

proc is_logic_cell {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [string match CORE* [$master getType]] \
    && [$master getType] ni {CORE_WELLTAP CORE_SPACER}}]
}

# data pins of the registers in each cone, then the cells that drive them
set owner [dict create]
set registers [dict create]
foreach inst [$block getInsts] {
  if {![is_logic_cell $inst] || ![[$inst getMaster] isSequential]} continue
  set name [plain_name $inst]
  foreach {cone pattern} $cones {
    if {[string match $pattern $name]} {
      dict lappend registers $cone $name
      dict set owner $name $cone
      break
    }
  }
}
foreach {cone pattern} $cones {
  if {![dict exists $registers $cone]} {
    error "no register matches the cone $cone ($pattern)"
  }
  set pins {}
  foreach name [dict get $registers $cone] {
    foreach pin [get_pins -quiet [list $name/D $name/SI $name/SE]] {
      lappend pins $pin
    }
  }
  foreach cell [get_fanin -to $pins -flat -only_cells -trace_arcs timing] {
    set name [get_full_name $cell]
    if {![dict exists $owner $name]} {
      dict set owner $name $cone
    }
  }
}

# counts by cone and flavour; cells in no cone are the clock tree, the ports' own buffers and the spares
set counts [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![is_logic_cell $inst]} continue
  set name [plain_name $inst]
  set cone [expr {[dict exists $owner $name] ? [dict get $owner $name] : "outside"}]
  dict incr counts "$cone [flavour [[$inst getMaster] getName]]"
  incr total
}
set report [open $::env(VT_REPORT) w]
puts $report [format "%-14s %8s %8s %8s %8s %7s %7s" cone cells RVT LVT SLVT LVT_pct SLVT_pct]
set slvt_total 0
foreach cone [concat [dict keys $cones] outside] {
  set row {}
  set sum 0
  foreach vt {RVT LVT SLVT other} {
    set value [expr {[dict exists $counts "$cone $vt"] ? [dict get $counts "$cone $vt"] : 0}]
    dict set row $vt $value
    incr sum $value
  }
  incr slvt_total [dict get $row SLVT]
  if {$sum == 0} continue
  puts $report [format "%-14s %8d %8d %8d %8d %6.1f%% %6.1f%%" $cone $sum [dict get $row RVT] [dict get $row LVT] \
    [dict get $row SLVT] [expr {100.0 * [dict get $row LVT] / $sum}] [expr {100.0 * [dict get $row SLVT] / $sum}]]
}
puts $report [format "total %d cells, SLVT %.2f%% of instances" $total [expr {100.0 * $slvt_total / $total}]]
close $report
puts "threshold voltages by cone written to $::env(VT_REPORT)"
