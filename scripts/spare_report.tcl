source flow/common.tcl
read_db $::env(SPARE_DB)
set block [ord::get_db_block]

# expected group contents
set expected 0
foreach {name count} $::env(SPARE_CELLS) {
  incr expected $count
}
set expected [expr {$expected * $::env(SPARE_GROUPS)}]

# the net's driver, as instance/pin
proc driver_of {net} {
  if {$net eq "NULL"} {
    return "-"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
    }
  }
  return "-"
}

# cells that a change file names (group, instance, pin, net); none on the base
set listed [dict create]
if {[info exists ::env(SPARE_CHANGES)] && $::env(SPARE_CHANGES) ne ""} {
  set channel [open $::env(SPARE_CHANGES)]
  foreach line [split [read $channel] "\n"] {
    if {$line eq "" || [string match "#*" $line]} continue
    set fields [split $line "\t"]
    if {[llength $fields] != 4} {
      error "$::env(SPARE_CHANGES): cannot read the line: $line"
    }
    if {[lindex $fields 0] ne "-"} {
      dict set listed [lindex $fields 1] 1
    }
  }
  close $channel
}

set lines {}
set problems {}
set used_count 0
set group_used [dict create]
set area 0.0
set groups [dict create]
foreach inst [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[string match spare_* [$inst getName]] ? [$inst getName] : [continue]}
}]] {
  set inst [$block findInst $inst]
  set master [$inst getMaster]
  regexp {^spare_(\d+)_} [$inst getName] -> group
  dict incr groups $group
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  set clock "-"
  set used 0
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $pin ni {CLK SI SE} && ![string match "spare_*_tie*" [driver_of [$iterm getNet]]]} {
      set used 1
    }
  }
  if {$used} {
    incr used_count
    dict incr group_used $group
    if {![dict exists $listed [$inst getName]]} {
      lappend problems "[$inst getName] is used but not in the change file"
    }
  } elseif {[dict exists $listed [$inst getName]]} {
    lappend problems "[$inst getName] is in the change file but still tied"
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$pin eq "CLK"} {
        set clock [driver_of $net]
      } elseif {$pin in {SI SE}} {
        continue
      } elseif {!$used && ![string match "spare_*_tie*" [driver_of $net]]} {
        lappend problems "[$inst getName]/$pin is not tied in its group"
      }
    } elseif {!$used && [$iterm isOutputSignal] && $net ne "NULL" && ![string match SDF* [$master getName]]} {
      set loads [llength [$net getITerms]]
      if {![string match TIE* [$master getName]] && $loads > 1} {
        lappend problems "[$inst getName]/$pin drives $loads pins"
      }
    }
  }
  if {![$inst isPlaced]} {
    lappend problems "[$inst getName] is not placed"
  }
  lassign [$inst getOrigin] x y
  lappend lines [format "%-4s %-22s %-22s %9.3f %9.3f %-3s %-4s %s" $group [$inst getName] [$master getName] \
    [microns $x] [microns $y] [$inst getOrient] [expr {$used ? "used" : "free"}] $clock]
}

set found [llength $lines]
if {$found != $expected} {
  lappend problems "$found spare cells, expected $expected"
}
if {[dict size $groups] != $::env(SPARE_GROUPS)} {
  lappend problems "[dict size $groups] spare groups, expected $::env(SPARE_GROUPS)"
}

set report [open $::env(SPARE_REPORT) w]
puts $report [format "spare cells: %d groups, %d cells, %.1f um2, %d used, %d free" [dict size $groups] $found $area \
  $used_count [expr {$found - $used_count}]]
foreach group [lsort -integer [dict keys $group_used]] {
  puts $report [format "group %s: %d of %d cells used" $group [dict get $group_used $group] [dict get $groups $group]]
}
puts $report [format "%-4s %-22s %-22s %9s %9s %-3s %-4s %s" group instance cell x_um y_um orient use clock_driver]
puts $report [join $lines "\n"]
close $report

foreach problem $problems {
  puts "spares: $problem"
}
if {[llength $problems] > 0} {
  puts "FAIL spares [llength $problems] problems, the first: [lindex $problems 0]"
  exit 1
}
puts [format "PASS spares %d groups, %d cells, %.1f um2, %d used, %d free" [dict size $groups] $found $area \
  $used_count [expr {$found - $used_count}]]
