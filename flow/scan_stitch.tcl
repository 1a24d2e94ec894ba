source flow/common.tcl
open_stage $::env(BUILD)/global_place.odb
set block [ord::get_db_block]

proc is_register {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

# the register that drives a net, through buffers and inverters
proc register_behind {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return "NULL"
    }
    if {[is_register $driver]} {
      return $driver
    }
    set inputs [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $inputs] != 1} {
      return "NULL"
    }
    set net [[lindex $inputs 0] getNet]
  }
  return "NULL"
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
  }
  return [$iterm getNet]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan flops by clock domain, and the first stages of synchronizers (D straight from a register of another domain)
set domains [dict create clk {} hclk {}]
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set domain [clock_port [$inst findITerm CLK]]
  if {![dict exists $domains $domain]} {
    error "scan flop [plain_name $inst] is clocked from '$domain', which has no chain"
  }
  dict lappend domains $domain $inst
  set source [register_behind [[$inst findITerm D] getNet]]
  if {$source ne "NULL" && [clock_port [$source findITerm CLK]] ne $domain} {
    lappend first_stages $inst
  }
}

# each domain is cut into vertical strips of equal flop count, west to east, one chain a strip. A chain runs north
# through the western half of its strip and back south through the eastern half, so both ends lie near the south
# edge and its scan pins.
proc plan_chains {flops count} {
  set located [lmap inst $flops {list $inst {*}[centre $inst]}]
  set located [lsort -integer -index 1 $located]
  set chains {}
  set total [llength $located]
  for {set chain 0} {$chain < $count} {incr chain} {
    set strip [lrange $located [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set half [expr {[llength $strip] / 2}]
    set north [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    lappend chains [lmap entry [concat $north $south] {lindex $entry 0}]
  }
  return $chains
}

# a chain never ends on the first stage of a synchronizer, whose output would then leave the block
proc settle_end {chain first_stages} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {[lindex $chain $index] ni $first_stages} break
  }
  if {$index < 0} {
    error "a chain holds only synchronizer first stages"
  }
  set last [lindex $chain $index]
  return [concat [lreplace $chain $index $index] [list $last]]
}

proc stitch {chain index} {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach inst $chain {
    set pin [$inst findITerm SI]
    $pin disconnect
    $pin connect $net
    set net [output_net $inst]
  }

  # scan_out was tied low until now
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    set ties {}
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $tie_net
    }
  }
  $scan_out connect $net
}

set index 0
set report_lines {}
foreach {domain count} [list clk $::env(CORE_CHAINS) hclk $::env(FABRIC_CHAINS)] {
  set flops [dict get $domains $domain]
  if {[llength $flops] < $count} {
    error "$domain has [llength $flops] scan flops for $count chains"
  }
  foreach chain [plan_chains $flops $count] {
    set chain [settle_end $chain $first_stages]
    stitch $chain $index
    lappend report_lines [format "chain %d %s %d %s %s" $index $domain [llength $chain] \
      [plain_name [lindex $chain 0]] [plain_name [lindex $chain end]]]
    incr index
  }
}

file mkdir $::env(BUILD)/reports
set report [open $::env(BUILD)/reports/scan_chains.rpt w]
puts $report [join $report_lines "\n"]
puts $report "synchronizer_first_stages [llength $first_stages]"
close $report

check_constrained
check_supplies
save_stage scan_stitch

# views for the checks after the flow
write_verilog $::env(BUILD)/scan_stitch.v
write_def $::env(BUILD)/scan_stitch.def
