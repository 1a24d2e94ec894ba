source flow/common.tcl
read_db $::env(RULES_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures 0

proc result {name ok figure} {
  global failures
  puts [format "%s %-20s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $figure]
  if {!$ok} {
    incr failures
  }
}

proc level_of {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

proc box_text {layer x0 y0 x1 y1} {
  return [format "%s %.3f %.3f %.3f %.3f" $layer [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
}

# every placed standard cell but fill and decaps, which have no signal pins and take only sites left over after
# routing; tap cells are placed before the cells and count as neighbours
proc occupies_sites {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$inst isPlaced] && [$master getType] ne "CORE_SPACER"}]
}

proc is_padded {master} {
  return [expr {[$master getType] eq "CORE" && [signal_pin_count $master] >= $::env(PAD_MIN_PINS)}]
}

# clock nets
# A net is a leaf net when every load is a register, latch, clock gate or macro clock pin. The trace from each clock
# port follows buffers, inverters and clock gates and stops at the leaf nets. The port's own net and every net ahead
# of the root gate are trunk, since the trunk starts at the port and runs through the root gate even where a net has
# no buffer load.
proc is_leaf_load {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$master isBlock] || [$master isSequential]}]
}

proc is_clock_gate {master} {
  foreach pattern [env_list CLOCK_GATE_CELLS] {
    if {[string match $pattern [$master getName]]} {
      return 1
    }
  }
  return 0
}

proc trunk_nets {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock port $port is missing or unconnected"
  }
  set trunks {}
  set queue [list [list [$bterm getNet] 0]]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net gated
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set leaf [expr {[llength $loads] > 0}]
    set drives_gate 0
    foreach iterm $loads {
      if {![is_leaf_load $iterm]} {
        set leaf 0
      }
      if {[is_clock_gate [[$iterm getInst] getMaster]]} {
        set drives_gate 1
      }
    }
    if {$leaf && [llength $trunks] > 0 && ($gated || !$drives_gate)} continue
    lappend trunks $net
    foreach iterm $loads {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set gate [is_clock_gate $master]
      if {[$master isBlock] || ([$master isSequential] && !$gate)} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$gated || $gate}]]
        }
      }
    }
  }
  return $trunks
}

# the pins of a net, grown by the pin access reach
proc pin_windows {net} {
  set reach [um $::env(PIN_ACCESS_REACH)]
  set windows {}
  set boxes [lmap iterm [$net getITerms] {$iterm getBBox}]
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      lappend boxes {*}[$pin getBoxes]
    }
  }
  foreach box $boxes {
    lappend windows [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  return $windows
}

proc inside_any {windows x0 y0 x1 y1} {
  foreach window $windows {
    lassign $window wx0 wy0 wx1 wy1
    if {$x0 >= $wx0 && $y0 >= $wy0 && $x1 <= $wx1 && $y1 <= $wy1} {
      return 1
    }
  }
  return 0
}

# a spoiled copy, to see the check fail: one trunk net gets a 2 um M3 wire far from its pins, one padded cell gets
# a neighbour that abuts it, and a supply strap crosses the first reserved M7 track
if {[info exists ::env(RULES_SPOIL_OUT)]} {
  set trunk ""
  foreach net [trunk_nets clk] {
    if {[$net getWire] ne "NULL"} {
      set trunk $net
      break
    }
  }
  if {$trunk ne ""} {
    set box [[$trunk getWire] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set encoder [odb::dbWireEncoder]
    $encoder append [$trunk getWire]
    $encoder newPath [$tech findLayer M3] ROUTED
    $encoder addPoint $x $y
    $encoder addPoint [expr {$x + [um 2.0]}] $y
    $encoder end
    puts "spoiled: M3 wire on [$trunk getName]"
  } else {
    puts "spoiled: no routed trunk net to spoil, the trunk rule fails on its own"
  }

  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set cells {}
  foreach inst [$block getInsts] {
    if {[occupies_sites $inst]} {
      set box [$inst getBBox]
      dict lappend cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
  }
  set moved 0
  dict for {y row} $cells {
    set row [lsort -integer -index 0 $row]
    for {set index 0} {$index + 1 < [llength $row] && !$moved} {incr index} {
      lassign [lindex $row $index] x0 x1 inst
      lassign [lindex $row [expr {$index + 1}]] next_x0 next_x1 next
      if {[is_padded [$inst getMaster]] && ![$next isFixed] && $next_x0 - $x1 >= $site_width} {
        $next setLocation $x1 $y
        puts "spoiled: [plain_name $next] moved against [plain_name $inst]"
        set moved 1
      }
    }
    if {$moved} break
  }

  set m7 [$tech findLayer M7]
  set first [lindex [[$block findTrackGrid $m7] getGridX] 0]
  set half [expr {[$m7 getWidth] / 2}]
  set core [$block getCoreArea]
  set supply [$block findNet VDD]
  set strap [odb::dbSWire_create $supply ROUTED]
  odb::dbSBox_create $strap $m7 [expr {$first - $half}] [$core yMin] [expr {$first + $half}] \
    [expr {[$core yMin] + [um 10.0]}] STRIPE
  puts "spoiled: VDD strap on the M7 track at [format %.3f [microns $first]] um"
  write_db $::env(RULES_SPOIL_OUT)
  exit 0
}

# rule 1: clock trunks on M5 and above
# Trunk wires and vias must lie on M5 or above. Below M5 only the pin access of the trunk's own cells and ports is
# allowed: shapes (the via stack down to a pin, with its patches) that lie wholly within the pin access reach of a
# pin of the same net. Such shapes connect the trunk to its pins and are not routing of the trunk.
set lowest_trunk [level_of M5]
set trunk_count 0
set unrouted {}
set access 0
set violations {}
set per_port {}
foreach port {clk hclk} {
  set nets [trunk_nets $port]
  dict set per_port $port [llength $nets]
  incr trunk_count [llength $nets]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      lappend unrouted [$net getName]
      continue
    }
    set windows [pin_windows $net]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set layer [expr {$via eq "NULL" ? [[$shape getVia] getBottomLayer] : [$via getBottomLayer]}]
      } else {
        set layer [$shape getTechLayer]
      }
      if {[$layer getRoutingLevel] >= $lowest_trunk} continue
      if {[inside_any $windows [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        incr access
        continue
      }
      lappend violations "[$net getName] [expr {[$shape isVia] ? {via from} : {wire on}}]\
        [box_text [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]"
    }
  }
}
foreach line [lrange $violations 0 19] {
  puts "trunk below M5: $line"
}
foreach name [lrange $unrouted 0 9] {
  puts "trunk net without wires: $name"
}
result clock_trunk_layers [expr {[llength $violations] == 0 && [llength $unrouted] == 0 && $trunk_count > 0}] \
  [format "%d violations, %d of %d trunk nets unrouted (clk %d, hclk %d), %d pin access shapes below M5" \
    [llength $violations] [llength $unrouted] $trunk_count [dict get $per_port clk] [dict get $per_port hclk] $access]

# rule 2: one site of padding on each side
# Each padded cell owns one free site on each side, so two padded neighbours in a row need two free sites between
# them and a padded cell beside any other cell needs one. A padded cell at the end of a row (core edge, macro halo or
# a row cut at a macro) has nothing to keep clear on that side.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows {}
foreach inst [$block getInsts] {
  if {![occupies_sites $inst]} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend rows $y [list [$box xMin] [$box xMax] [is_padded [$inst getMaster]] $inst]
  }
}
set padded 0
set crowded {}
dict for {y cells} $rows {
  set previous {}
  foreach cell [lsort -integer -index 0 $cells] {
    lassign $cell x0 x1 is_padded inst
    incr padded $is_padded
    if {[llength $previous] > 0} {
      lassign $previous left_x0 left_x1 left_padded left_inst
      set gap [expr {$x0 - $left_x1}]
      set needed [expr {$left_padded + $is_padded}]
      if {$gap < $needed * $site_width} {
        lappend crowded [format "%s and %s at %.3f %.3f, %.3f um free where %d sites are needed" \
          [plain_name $left_inst] [plain_name $inst] [microns $left_x1] [microns $y] [microns $gap] $needed]
      }
    }
    set previous $cell
  }
}
foreach line [lrange $crowded 0 19] {
  puts "padding short: $line"
}
result padding [expr {[llength $crowded] == 0 && $padded > 0}] \
  [format "%d neighbour pairs too close among %d cells with %d or more signal pins, site %.3f um" \
    [llength $crowded] $padded $::env(PAD_MIN_PINS) [microns $site_width]]

# rule 3: reserved M7 tracks
# Every fourth M7 track from the block origin is reserved, and so is every fourth track counted from the origin of
# a mirrored copy. A shape conflicts with a reserved track when it reaches within the minimum M7 width and spacing
# of the track's centre, where a chip wire on the track could not pass. The flow's own blockages over the tracks
# are not shapes of the block.
set m7 [$tech findLayer M7]
set die [$block getDieArea]
set width [expr {[$die xMax] - [$die xMin]}]
set grid [[$block findTrackGrid $m7] getGridX]
set first [expr {[lindex $grid 0] - [$die xMin]}]
set group [expr {$::env(TRACK_GROUP) * ([lindex $grid 1] - [lindex $grid 0])}]
set reserved_count [expr {([llength $grid] + $::env(TRACK_GROUP) - 1) / $::env(TRACK_GROUP)}]
set keep [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
set mirrored_on_grid [expr {($width - 2 * $first) % $group == 0}]
set checked_layers [list M7 V6 V7]

# whether the span x0..x1 (from the block origin) reaches into a reserved track's keep-out
proc hits_reserved {x0 x1} {
  global first group keep reserved_count
  set index [expr {max(0, int(floor(double($x0 - $keep - $first) / $group)) + 1)}]
  if {$index >= $reserved_count} {
    return 0
  }
  return [expr {$first + $index * $group - $keep < $x1}]
}

set conflicts [dict create R0 0 MY 0]
set shape_count 0
set examples {}
proc check_shape {kind layer x0 y0 x1 y1} {
  global conflicts shape_count examples die width
  incr shape_count
  set origin [$die xMin]
  set hit_r0 [hits_reserved [expr {$x0 - $origin}] [expr {$x1 - $origin}]]
  set hit_my [hits_reserved [expr {$width - ($x1 - $origin)}] [expr {$width - ($x0 - $origin)}]]
  if {$hit_r0} {
    dict incr conflicts R0
  }
  if {$hit_my} {
    dict incr conflicts MY
  }
  if {($hit_r0 || $hit_my) && [llength $examples] < 20} {
    lappend examples "$kind [box_text $layer $x0 $y0 $x1 $y1]"
  }
}

# signal wires and their vias
set via_boxes {}
foreach net [$block getNets] {
  set wire [$net getWire]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  if {$wire ne "NULL"} {
    $shapes begin $wire
  }
  while {$wire ne "NULL" && [$shapes next $shape]} {
    if {![$shape isVia]} {
      if {[[$shape getTechLayer] getName] eq "M7"} {
        check_shape "wire of [$net getName]" M7 [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
      continue
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    set name [$via getName]
    if {![dict exists $via_boxes $name]} {
      set boxes {}
      set bounds {}
      foreach box [$via getBoxes] {
        set layer [[$box getTechLayer] getName]
        lappend bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$layer in $checked_layers} {
          lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      set left [tcl::mathfunc::min {*}[lmap bound $bounds {lindex $bound 0}]]
      set bottom [tcl::mathfunc::min {*}[lmap bound $bounds {lindex $bound 1}]]
      dict set via_boxes $name [list $left $bottom $boxes]
    }
    lassign [dict get $via_boxes $name] left bottom boxes
    set dx [expr {[$shape xMin] - $left}]
    set dy [expr {[$shape yMin] - $bottom}]
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      check_shape "via of [$net getName]" $layer [expr {$x0 + $dx}] [expr {$y0 + $dy}] [expr {$x1 + $dx}] \
        [expr {$y1 + $dy}]
    }
  }

  # supply straps and their vias
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set boxes [expr {[$sbox isVia] ? [$sbox getViaBoxes] : [list $sbox]}]
      foreach box $boxes {
        set layer [[$box getTechLayer] getName]
        if {$layer in $checked_layers} {
          check_shape "strap of [$net getName]" $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
  }
}

# block pins
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer in $checked_layers} {
        check_shape "pin [$bterm getName]" $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}

# cells and macros: any geometry of a master on these layers puts the whole instance outline under the check
set masters_on_m7 {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $masters_on_m7 $name]} {
    set found 0
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
    }
    foreach box $boxes {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $checked_layers} {
        set found 1
      }
    }
    dict set masters_on_m7 $name $found
  }
  if {[dict get $masters_on_m7 $name]} {
    set box [$inst getBBox]
    check_shape "instance [plain_name $inst]" M7 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# metal fill
foreach fill [$block getFills] {
  set layer [[$fill getTechLayer] getName]
  if {$layer in $checked_layers} {
    set box [odb::Rect]
    $fill getRect $box
    check_shape fill $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

foreach line $examples {
  puts "reserved track crossed: $line"
}
result reserved_m7_tracks [expr {[dict get $conflicts R0] == 0 && [dict get $conflicts MY] == 0 && $reserved_count > 0}] \
  [format "%d shapes on reserved tracks in R0, %d in MY; %d tracks every %.3f um from %.3f um, %d shapes on M7, V6 and V7, mirrored set %s" \
    [dict get $conflicts R0] [dict get $conflicts MY] $reserved_count [microns $group] [microns $first] $shape_count \
    [expr {$mirrored_on_grid ? "on the same tracks" : "off the block's reserved tracks"}]]

puts [expr {$failures ? "RULES CHECK FAIL ($failures)" : "RULES CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
