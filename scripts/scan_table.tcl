source flow/common.tcl
read_db $::env(SCAN_TABLE_DB)
set block [ord::get_db_block]

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# the scan pins and ports that a net reaches through buffers and inverters, each with its inversion
proc scan_loads {net inverted} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$bterm getName]]} {
      lappend found [list port $bterm $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master]} {
      lappend found [list flop $inst $inverted]
    } elseif {[matches_any $master {BUF* HB*}] || [matches_any $master {INV* CKINV*}]} {
      set flip [expr {$inverted ^ [matches_any $master {INV* CKINV*}]}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$output getNet] $flip]
        }
      }
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

# each chain from its scan_in port, one flop at a time, to the scan_out port it reaches
set inputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend inputs [list $index $bterm]
  }
}
if {[llength $inputs] == 0} {
  error "the block has no scan_in port"
}
set rows {}
set chained 0
foreach entry [lsort -integer -index 0 $inputs] {
  lassign $entry index scan_in
  set net [$scan_in getNet]
  set inverted 0
  set chain {}
  set clocks {}
  while {1} {
    if {$net eq "NULL"} {
      error "chain $index is open after [llength $chain] flops"
    }
    set loads [scan_loads $net $inverted]
    if {[llength $loads] != 1} {
      error "chain $index reaches [llength $loads] scan pins or ports from net [$net getName], after [llength $chain] flops"
    }
    lassign [lindex $loads 0] kind object inverted
    if {$kind eq "port"} break
    lappend chain $object
    if {[llength $chain] > $scan_flops} {
      error "chain $index runs in a loop"
    }
    set clock [clock_port [$object findITerm CLK]]
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
    set inverted [expr {!$inverted}]
    set net [[$object findITerm QN] getNet]
  }
  if {[llength $clocks] != 1 || [lindex $clocks 0] eq ""} {
    error "chain $index is clocked by '[join $clocks {, }]'"
  }
  incr chained [llength $chain]
  lappend rows [format "%-5s %-5s %6d  %-12s %-13s %-8s %s %s" $index [lindex $clocks 0] [llength $chain] \
    [$scan_in getName] [$object getName] [expr {$inverted ? "yes" : "no"}] [plain_name [lindex $chain 0]] \
    [plain_name [lindex $chain end]]]
}
if {$chained != $scan_flops} {
  error "the chains hold $chained of the $scan_flops scan flops"
}

set path $::env(SCAN_TABLE_OUT)
set channel [open $path.tmp w]
puts $channel [format "%-5s %-5s %6s  %-12s %-13s %-8s %s" chain clock length scan_in scan_out inverted \
  "first register, last register"]
puts $channel [join $rows "\n"]
puts $channel "[llength $rows] chains hold all $scan_flops scan flops of [file tail $::env(SCAN_TABLE_DB)]"
close $channel
file rename -force $path.tmp $path
puts [read [set channel [open $path]]]
close $channel
