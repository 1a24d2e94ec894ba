source flow/common.tcl
read_db $::env(BUILD)/final.odb
set views $::env(BUILD)/views
set lef $views/$::env(TOP).lef
file mkdir $views
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# stock abstract, whose pins are kept
set stock $views/$::env(TOP)_stock.lef
write_abstract_lef -bloat_occupied_layers $stock
set channel [open $stock]
set lines [split [read $channel] "\n"]
close $channel
file delete $stock
set obs_start [lsearch -exact $lines "  OBS"]
set obs_end [lsearch -exact $lines "END $::env(TOP)"]
if {$obs_start < 0 || $obs_end < $obs_start} {
  error "the stock abstract has no obstruction section"
}
set obstructed {}
foreach line [lrange $lines $obs_start $obs_end] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
    lappend obstructed $name
  }
}

# The kit's technology LEF sets USEMINSPACING OBS OFF, so a wire keeps the wide-metal spacing of the obstruction's
# own width from it, and every opening is grown by that spacing rather than by the layer's minimum.
proc obstruction_spacing {layer wire_width length} {
  if {![$layer hasV55SpacingRules]} {
    return [$layer getSpacing]
  }
  set die [[ord::get_db_block] getDieArea]
  set obstruction_width [expr {[[ord::get_db_tech] getUseMinSpacingObs] eq "ON" ? [$layer getWidth] : max([$die dx], [$die dy])}]
  return [$layer findV55Spacing [expr {max($obstruction_width, $wire_width)}] $length]
}

# openings by layer
set die [$block getDieArea]
set openings [dict create]
proc add_opening {layer x0 y0 x1 y1} {
  global die openings
  set x0 [expr {max($x0, [$die xMin])}]
  set y0 [expr {max($y0, [$die yMin])}]
  set x1 [expr {min($x1, [$die xMax])}]
  set y1 [expr {min($y1, [$die yMax])}]
  if {$x0 < $x1 && $y0 < $y1} {
    dict lappend openings $layer [list $x0 $y0 $x1 $y1]
  }
}

# pin access, supply straps included
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      set spacing [obstruction_spacing $layer [expr {min([$box getDX], [$box getDY])}] \
        [expr {max([$box getDX], [$box getDY])}]]
      add_opening [$layer getName] [expr {[$box xMin] - $spacing}] [expr {[$box yMin] - $spacing}] \
        [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]
    }
  }
}

# reserved M7 tracks
# The tracks of a mirrored copy are opened too. They are the same tracks while the width keeps to whole groups.
set m7 [$tech findLayer M7]
set grid [[$block findTrackGrid $m7] getGridX]
set reserved {}
for {set index 0} {$index < [llength $grid]} {incr index $::env(TRACK_GROUP)} {
  set x [expr {[lindex $grid $index] - [$die xMin]}]
  lappend reserved $x [expr {[$die dx] - $x}]
}
set reserved [lsort -integer -unique $reserved]
set reach [expr {[$m7 getWidth] / 2 + [obstruction_spacing $m7 [$m7 getWidth] [$die dy]]}]
foreach x $reserved {
  add_opening M7 [expr {[$die xMin] + $x - $reach}] [$die yMin] [expr {[$die xMin] + $x + $reach}] [$die yMax]
}

# free boxes of a span less its holes, slab by slab along a
proc free_boxes {a0 a1 b0 b1 holes} {
  set cuts [list $a0 $a1]
  foreach hole $holes {
    lappend cuts [lindex $hole 0] [lindex $hole 1]
  }
  set cuts [lsort -integer -unique $cuts]
  set boxes {}
  set open [dict create]
  for {set index 0} {$index + 1 < [llength $cuts]} {incr index} {
    set start [lindex $cuts $index]
    set end [lindex $cuts [expr {$index + 1}]]
    set covered {}
    foreach hole $holes {
      lassign $hole ha0 ha1 hb0 hb1
      if {$ha0 <= $start && $ha1 >= $end} {
        lappend covered [list $hb0 $hb1]
      }
    }
    set free {}
    set position $b0
    foreach span [lsort -integer -index 0 $covered] {
      lassign $span low high
      if {$low > $position} {
        lappend free [list $position $low]
      }
      set position [expr {max($position, $high)}]
    }
    if {$position < $b1} {
      lappend free [list $position $b1]
    }
    set next [dict create]
    foreach span $free {
      dict set next $span [expr {[dict exists $open $span] ? [dict get $open $span] : $start}]
    }
    dict for {span from} $open {
      if {![dict exists $next $span]} {
        lappend boxes [list $from $start {*}$span]
      }
    }
    set open $next
  }
  dict for {span from} $open {
    lappend boxes [list $from $a1 {*}$span]
  }
  return $boxes
}

# die less the openings, in the direction with fewer boxes
proc obstruction_boxes {holes} {
  global die
  set columns [free_boxes [$die xMin] [$die xMax] [$die yMin] [$die yMax] \
    [lmap hole $holes {lassign $hole x0 y0 x1 y1; list $x0 $x1 $y0 $y1}]]
  set rows [free_boxes [$die yMin] [$die yMax] [$die xMin] [$die xMax] \
    [lmap hole $holes {lassign $hole x0 y0 x1 y1; list $y0 $y1 $x0 $x1}]]
  if {[llength $columns] <= [llength $rows]} {
    return [lmap box $columns {lassign $box x0 x1 y0 y1; list $x0 $y0 $x1 $y1}]
  }
  return [lmap box $rows {lassign $box y0 y1 x0 x1; list $x0 $y0 $x1 $y1}]
}

# header, pins, orientations and obstructions
set output [open $lef w]
puts $output "# generated by make views (flow/abstract.tcl) from the routed block"
foreach line [lrange $lines 0 [expr {$obs_start - 1}]] {
  if {[regexp {^\s*(ORIGIN|SYMMETRY)\s} $line] || [regexp {^#} $line]} continue
  puts $output $line
  if {[regexp {^\s*SIZE\s} $line]} {
    puts $output "  ORIGIN 0 0 ;"
    puts $output "  SYMMETRY Y ;"
  }
}
puts $output "  OBS"
set counts {}
foreach name $obstructed {
  set holes [expr {[dict exists $openings $name] ? [dict get $openings $name] : {}}]
  set boxes [obstruction_boxes $holes]
  lappend counts "$name [llength $boxes]"
  if {[llength $boxes] == 0} continue
  puts $output "    LAYER $name ;"
  foreach box $boxes {
    puts $output [format "     RECT  %s %s %s %s ;" {*}[lmap value $box {format %.3f [microns $value]}]]
  }
}
puts $output "  END"
puts $output [string trimright [join [lrange $lines $obs_end end] "\n"]]
close $output
puts "abstract: [llength $reserved] reserved M7 tracks open [format %.3f [microns [expr {2 * $reach}]]] um wide"
puts "abstract: obstruction boxes by layer: [join $counts {, }]"
