proc env_list {name} {
  return [string trim $::env($name)]
}

proc read_slow_libraries {} {
  foreach lib [concat [env_list SLOW_LIBS] [env_list MACRO_LIBS]] {
    read_liberty $lib
  }
}

# cell choice for every step that sizes or adds cells
proc set_cell_choice {} {
  set_dont_use [env_list DONT_USE]
  unset_dont_use [env_list HOLD_CELLS]
}

# a stage starts from the database of the one before
proc open_stage {db} {
  read_slow_libraries
  read_db $db
  read_sdc $::env(FUNC_SDC)
  set_wire_values
  set_cell_choice
}

# the kit's wire values leave M8 and M9 without resistance, which the grid analysis cannot take
proc set_wire_values {} {
  source $::env(RC_TCL)
  foreach {layer resistance} [env_list UPPER_LAYER_RESISTANCE] {
    set_layer_rc -layer $layer -resistance $resistance
  }
}

proc save_stage {name} {
  write_db $::env(BUILD)/$name.odb
}

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# macros of one master whose instance name matches, in name order
proc find_macros {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[string match $pattern $name]} {
      lappend found [list $name $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc signal_pin_count {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr count
    }
  }
  return $count
}

# one site of padding on both sides of every cell with five or more signal pins
proc pad_large_cells {} {
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] eq "CORE" && [signal_pin_count $master] >= $::env(PAD_MIN_PINS)} {
        lappend masters [$master getName]
      }
    }
  }
  set_placement_padding -masters $masters -left $::env(PAD_SITES) -right $::env(PAD_SITES)
  return [llength $masters]
}

# the clock port behind a clock pin, traced back through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL"} break
    set net "NULL"
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
        set net [$input getNet]
      }
    }
  }
  return ""
}

# every supply pin of every instance must sit on its supply net
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open
        if {$open <= 10} {
          puts "unconnected supply: [plain_name $inst]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are not on a supply net"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [plain_name $inst]
    if {![$inst isFixed]} {
      error "macro $name is not fixed in place"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      error "macro $name stands in [$inst getOrient]; only R0 and MY are allowed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        error "macros $name and $other_name overlap"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# untimed endpoints stop the flow
proc check_constrained {} {
  set report [file join $::env(BUILD) reports unconstrained.rpt]
  file mkdir [file dirname $report]
  check_setup -verbose -unconstrained_endpoints -no_clock -loops > $report
  set lines [split [string trim [read [set channel [open $report]]]] "\n"]
  close $channel
  if {[llength $lines] > 0 && [lindex $lines 0] ne ""} {
    puts [join [lrange $lines 0 20] "\n"]
    error "the constraints leave endpoints or clock pins untimed, see $report"
  }
}
