source flow/common.tcl
read_db $::env(ABSTRACT_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set failures 0

proc result {name ok figure} {
  global failures
  puts [format "%s %-20s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $figure]
  if {!$ok} {
    incr failures
  }
}

# spoiled copy: the stock abstract
if {[info exists ::env(ABSTRACT_SPOIL_OUT)]} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_SPOIL_OUT)
  puts "spoiled: stock abstract in $::env(ABSTRACT_SPOIL_OUT)"
  exit 0
}

# reading the abstract
# A statement that a block abstract does not use, or a coordinate off the database grid, is unread and fails the
# check.
set channel [open $::env(ABSTRACT_LEF)]
set text [read $channel]
close $channel
regsub -all -line {#.*$} $text {} text
set tokens [regexp -all -inline {\S+} $text]

set unread {}
set macro_names {}
set macro [dict create]
set pins [dict create]
set obstructions {}

proc to_dbu {value} {
  global unread
  if {![string is double -strict $value]} {
    lappend unread "number $value"
    return 0
  }
  set scaled [expr {$value * [[ord::get_db_block] getDbUnitsPerMicron]}]
  if {abs($scaled - round($scaled)) > 1e-6} {
    lappend unread "off the grid: $value"
  }
  return [expr {round($scaled)}]
}

set position 0
set count [llength $tokens]
set context {}
set layer ""
set pin ""
while {$position < $count} {
  set end [lsearch -start $position -exact $tokens ";"]
  set head [lindex $tokens $position]
  set scope [lindex $context end]

  # statements without a semicolon
  if {$head eq "END"} {
    set closing [lindex $tokens [expr {$position + 1}]]
    if {$scope in {PORT OBS}} {
      set context [lrange $context 0 end-1]
      incr position
      continue
    }
    if {$scope eq "UNITS" && $closing eq "UNITS"} {
      set context [lrange $context 0 end-1]
    } elseif {$scope eq "PIN" && $closing eq $pin} {
      set context [lrange $context 0 end-1]
    } elseif {$scope eq "MACRO" && $closing eq [dict get $macro name]} {
      set context [lrange $context 0 end-1]
    } elseif {$scope eq "" && $closing eq "LIBRARY"} {
      set context LIBRARY
    } else {
      lappend unread "END $closing in [expr {$scope eq {} ? {the library} : $scope}]"
    }
    incr position 2
    continue
  }
  if {$scope eq "LIBRARY"} {
    lappend unread "text after END LIBRARY"
    break
  }
  if {$head eq "UNITS" && $scope eq ""} {
    lappend context UNITS
    incr position
    continue
  }
  if {$head eq "MACRO" && $scope eq ""} {
    set macro [dict create name [lindex $tokens [expr {$position + 1}]]]
    lappend macro_names [dict get $macro name]
    lappend context MACRO
    incr position 2
    continue
  }
  if {$head eq "PIN" && $scope eq "MACRO"} {
    set pin [lindex $tokens [expr {$position + 1}]]
    if {[dict exists $pins $pin]} {
      lappend unread "pin $pin twice"
    }
    dict set pins $pin [dict create direction "" use "" shapes {}]
    lappend context PIN
    incr position 2
    continue
  }
  if {($head eq "PORT" && $scope eq "PIN") || ($head eq "OBS" && $scope eq "MACRO")} {
    lappend context $head
    set layer ""
    incr position
    continue
  }

  # statements ended by a semicolon
  if {$end < 0} {
    lappend unread "unterminated: [lrange $tokens $position [expr {$position + 5}]]"
    break
  }
  set statement [lrange $tokens $position [expr {$end - 1}]]
  set arguments [lrange $statement 1 end]
  set known 1
  switch -- "$scope $head" {
    " VERSION" - " BUSBITCHARS" - " DIVIDERCHAR" {}
    "UNITS DATABASE" {}
    "MACRO CLASS" {
      dict set macro class $arguments
    }
    "MACRO FOREIGN" {
      dict set macro foreign $arguments
    }
    "MACRO ORIGIN" {
      dict set macro origin $arguments
    }
    "MACRO SIZE" {
      if {[llength $arguments] != 3 || [lindex $arguments 1] ne "BY"} {
        set known 0
      } else {
        dict set macro size [list [to_dbu [lindex $arguments 0]] [to_dbu [lindex $arguments 2]]]
      }
    }
    "MACRO SYMMETRY" {
      dict set macro symmetry [lsort $arguments]
    }
    "PIN DIRECTION" {
      dict set pins $pin direction $arguments
    }
    "PIN USE" {
      dict set pins $pin use $arguments
    }
    "PIN SHAPE" {}
    "PORT LAYER" - "OBS LAYER" {
      set layer [lindex $arguments 0]
      set known [expr {[llength $arguments] == 1 && [$tech findLayer $layer] ne "NULL"}]
    }
    "PORT RECT" - "OBS RECT" {
      if {[llength $arguments] != 4 || $layer eq ""} {
        set known 0
      } else {
        lassign [lmap value $arguments {to_dbu $value}] x0 y0 x1 y1
        set box [list $layer [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] \
          [expr {max($y0, $y1)}]]
        if {$scope eq "OBS"} {
          lappend obstructions $box
        } else {
          dict with pins $pin {
            lappend shapes $box
          }
        }
      }
    }
    default {
      set known 0
    }
  }
  if {!$known} {
    lappend unread [join $statement]
  }
  set position [expr {$end + 1}]
}
if {$context ne "LIBRARY"} {
  lappend unread "no END LIBRARY"
}
foreach line [lrange $unread 0 9] {
  puts "unread: $line"
}
result lef_read [expr {[llength $unread] == 0 && [llength $macro_names] == 1}] \
  [format "%d statements unread, %d macros, %d pins, %d obstruction boxes" [llength $unread] \
    [llength $macro_names] [dict size $pins] [llength $obstructions]]

# outline
set width [$die dx]
set height [$die dy]
set outline_faults {}
if {$macro_names ne [list $::env(TOP)]} {
  lappend outline_faults "macro $macro_names"
}
foreach {key expected} [list class BLOCK foreign [list $::env(TOP) 0 0] origin {0 0} size [list $width $height] \
    symmetry Y] {
  set found [expr {[dict exists $macro $key] ? [dict get $macro $key] : "none"}]
  if {$key in {foreign origin}} {
    set found [lmap value $found {expr {[string is double -strict $value] ? [to_dbu $value] : $value}}]
  }
  if {$found ne $expected} {
    lappend outline_faults "$key $found"
  }
}
result outline [expr {[llength $outline_faults] == 0}] \
  [format "die %.3f by %.3f um; %s" [microns $width] [microns $height] \
    [expr {[llength $outline_faults] ? "differs: [join $outline_faults {, }]" : "SIZE, ORIGIN 0 0, CLASS BLOCK, SYMMETRY Y"}]]

# shapes of the routed block in the abstract's frame
proc frame_box {layer box} {
  global die
  return [list $layer [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
    [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
}

# supply pins and straps
set supply_layers [env_list SUPPLY_PIN_LAYERS]
set supply_faults {}
set supply_figures {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} continue
  set expected {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend expected [frame_box [[$box getTechLayer] getName] $box]
    }
  }
  set straps 0
  foreach swire [[$bterm getNet] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ni $supply_layers} continue
      set strap [frame_box [[$sbox getTechLayer] getName] $sbox]
      incr straps
      if {$strap ni $expected} {
        lappend supply_faults "$name strap [lrange $strap 0 end] is no pin shape in the block"
      }
    }
  }
  if {![dict exists $pins $name]} {
    lappend supply_faults "$name missing"
    continue
  }
  set use [dict get $pins $name use]
  if {$use ne $type} {
    lappend supply_faults "$name USE $use"
  }
  set shapes [dict get $pins $name shapes]
  if {[lsort $shapes] ne [lsort $expected]} {
    lappend supply_faults "$name shapes differ from the block's pins"
  }
  foreach layer $supply_layers {
    if {[llength [lsearch -all -index 0 $shapes $layer]] == 0} {
      lappend supply_faults "$name has no $layer shape"
    }
  }
  lappend supply_figures "$name USE $use [llength $shapes] shapes, $straps straps"
}
foreach line [lrange $supply_faults 0 9] {
  puts "supply pin: $line"
}
result supply_pins [expr {[llength $supply_faults] == 0 && [llength $supply_figures] == 2}] \
  [format "%d faults; %s" [llength $supply_faults] [join $supply_figures {; }]]

# signal pins
set signal_faults {}
set signal_count 0
set by_layer [dict create]
set block_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  lappend block_pins $name
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_count
  if {![dict exists $pins $name]} {
    lappend signal_faults "$name missing"
    continue
  }
  set expected {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend expected [frame_box [[$box getTechLayer] getName] $box]
    }
  }
  set shapes [dict get $pins $name shapes]
  if {[lsort $shapes] ne [lsort $expected] || [llength $shapes] == 0} {
    lappend signal_faults "$name shapes [lrange $shapes 0 1] against [lrange $expected 0 1]"
  }
  foreach shape $shapes {
    dict incr by_layer [lindex $shape 0]
  }
  if {[dict get $pins $name direction] ne [$bterm getIoType]} {
    lappend signal_faults "$name DIRECTION [dict get $pins $name direction]"
  }
  if {[dict get $pins $name use] ne [$bterm getSigType]} {
    lappend signal_faults "$name USE [dict get $pins $name use]"
  }
}
foreach name [dict keys $pins] {
  if {$name ni $block_pins} {
    lappend signal_faults "$name is no pin of the block"
  }
}
foreach line [lrange $signal_faults 0 9] {
  puts "signal pin: $line"
}
result signal_pins [expr {[llength $signal_faults] == 0 && $signal_count > 0}] \
  [format "%d faults among %d signal pins; shapes by layer: %s" [llength $signal_faults] $signal_count \
    [join [lmap {layer number} [lsort -stride 2 $by_layer] {format "%s %d" $layer $number}] {, }]]

# spacing to a shape
# USEMINSPACING OBS in the technology LEF says whether an obstruction counts with its own width or the minimum one.
proc shape_spacing {layer width run} {
  if {![$layer hasV55SpacingRules]} {
    return [$layer getSpacing]
  }
  return [$layer findV55Spacing $width [expr {max($run, 0)}]]
}

proc obstruction_spacing {layer obstruction_width wire_width run} {
  if {[[ord::get_db_tech] getUseMinSpacingObs] eq "ON"} {
    set obstruction_width [$layer getWidth]
  }
  return [shape_spacing $layer [expr {max($obstruction_width, $wire_width)}] $run]
}

proc narrow_side {x0 y0 x1 y1} {
  return [expr {min($x1 - $x0, $y1 - $y0)}]
}

# reserved M7 tracks
# A chip wire of the track's width runs the full height of every fourth track of the block's grid. In MY the abstract
# is mirrored about the vertical centre line and held to the same grid.
set m7 [$tech findLayer M7]
set grid [[$block findTrackGrid $m7] getGridX]
set first [expr {[lindex $grid 0] - [$die xMin]}]
set group [expr {$::env(TRACK_GROUP) * ([lindex $grid 1] - [lindex $grid 0])}]
set track_count [expr {($width - $first) / $group + 1}]
set half [expr {[$m7 getWidth] / 2}]
set m7_shapes {}
foreach box $obstructions {
  if {[lindex $box 0] eq "M7"} {
    lappend m7_shapes [list obstruction {*}[lrange $box 1 end]]
  }
}
dict for {name pin} $pins {
  foreach box [dict get $pin shapes] {
    if {[lindex $box 0] eq "M7"} {
      lappend m7_shapes [list "pin $name" {*}[lrange $box 1 end]]
    }
  }
}
set blocked [dict create R0 {} MY {}]
set examples {}
set widest_reach 0
foreach shape $m7_shapes {
  lassign $shape kind x0 y0 x1 y1
  if {$y1 <= 0 || $y0 >= $height} continue
  set run [expr {min($y1, $height) - max($y0, 0)}]
  set spacing [expr {$kind eq "obstruction" ? [obstruction_spacing $m7 [narrow_side $x0 $y0 $x1 $y1] \
    [$m7 getWidth] $run] : [shape_spacing $m7 [expr {max([narrow_side $x0 $y0 $x1 $y1], [$m7 getWidth])}] $run]}]
  set reach [expr {$half + $spacing}]
  set widest_reach [expr {max($widest_reach, $reach)}]
  foreach orientation {R0 MY} {
    if {$orientation eq "MY"} {
      lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
    }
    set index [expr {max(0, int(floor(double($x0 - $reach - $first) / $group)))}]
    for {} {$index < $track_count} {incr index} {
      set centre [expr {$first + $index * $group}]
      if {$centre - $reach >= $x1} break
      if {$centre + $reach > $x0} {
        dict lappend blocked $orientation $index
        if {[llength $examples] < 10} {
          lappend examples [format "%s track at %.3f um, %s %.3f to %.3f um" $orientation [microns $centre] $kind \
            [microns $x0] [microns $x1]]
        }
      }
    }
  }
}
foreach line $examples {
  puts "reserved track blocked: $line"
}
set blocked_r0 [llength [lsort -unique [dict get $blocked R0]]]
set blocked_my [llength [lsort -unique [dict get $blocked MY]]]
result reserved_m7_tracks [expr {$blocked_r0 == 0 && $blocked_my == 0 && $track_count > 0}] \
  [format "%d of %d tracks blocked in R0, %d in MY; tracks every %.3f um from %.3f um, %d M7 shapes, clearance up to %.3f um from a track centre" \
    $blocked_r0 $track_count $blocked_my [microns $group] [microns $first] [llength $m7_shapes] [microns $widest_reach]]

# supply straps in R0 and MY
# A chip strap meets a block strap of its own net in either orientation only if the mirrored abstract has every
# vertical strap where the abstract has one, on the same net. Horizontal straps keep their rows under the mirror.
set lef_width [expr {[dict exists $macro size] ? [lindex [dict get $macro size] 0] : $width}]
set strap_keys [dict create R0 {} MY {}]
set strap_counts [dict create]
dict for {name pin} $pins {
  if {[dict get $pin use] ni {POWER GROUND}} continue
  foreach shape [dict get $pin shapes] {
    lassign $shape layer_name x0 y0 x1 y1
    if {$layer_name ni $supply_layers} continue
    set direction [[$tech findLayer $layer_name] getDirection]
    dict incr strap_counts "$layer_name [string tolower $direction]"
    if {$direction eq "VERTICAL"} {
      dict lappend strap_keys R0 [list $name $layer_name x $x0 $x1]
      dict lappend strap_keys MY [list $name $layer_name x [expr {$lef_width - $x1}] [expr {$lef_width - $x0}]]
    } else {
      dict lappend strap_keys R0 [list $name $layer_name y $y0 $y1]
      dict lappend strap_keys MY [list $name $layer_name y $y0 $y1]
    }
  }
}
set r0_keys [lsort -unique [dict get $strap_keys R0]]
set strap_faults {}
foreach key [lsort -index 1 [lsort -integer -index 3 [lsort -unique [dict get $strap_keys MY]]]] {
  if {$key in $r0_keys} continue
  lassign $key name layer_name axis low high
  set there {}
  foreach other $r0_keys {
    lassign $other other_name other_layer other_axis other_low other_high
    if {$other_layer eq $layer_name && $other_axis eq $axis && $other_low < $high && $other_high > $low} {
      lappend there [format "%s at %.3f" $other_name [microns $other_low]]
    }
  }
  lappend strap_faults [format "%s %s %s = %.3f to %.3f um in MY, R0 has %s" $name $layer_name $axis [microns $low] \
    [microns $high] [expr {[llength $there] ? [join $there {, }] : "no strap there"}]]
}
foreach line [lrange $strap_faults 0 9] {
  puts "supply strap: $line"
}
set vertical_count 0
dict for {kind number} $strap_counts {
  if {[string match "* vertical" $kind]} {
    incr vertical_count $number
  }
}
result supply_straps [expr {[llength $strap_faults] == 0 && $vertical_count > 0}] \
  [format "%d of %d straps off their place in MY; %s" [llength $strap_faults] [llength $r0_keys] \
    [join [lmap {kind number} [lsort -stride 2 $strap_counts] {format "%s %d" $kind $number}] {, }]]

# pin access
set covered 0
set near 0
set access_examples {}
set obstructions_by_layer [dict create]
foreach box $obstructions {
  dict lappend obstructions_by_layer [lindex $box 0] [lrange $box 1 end]
}
set pin_shapes 0
dict for {name pin} $pins {
  foreach shape [dict get $pin shapes] {
    incr pin_shapes
    lassign $shape layer_name px0 py0 px1 py1
    if {![dict exists $obstructions_by_layer $layer_name]} continue
    set layer [$tech findLayer $layer_name]
    set pin_width [narrow_side $px0 $py0 $px1 $py1]
    set limit [shape_spacing $layer [expr {max($width, $height)}] [expr {max($width, $height)}]]
    foreach box [dict get $obstructions_by_layer $layer_name] {
      lassign $box x0 y0 x1 y1
      if {$x0 >= $px1 + $limit || $x1 <= $px0 - $limit || $y0 >= $py1 + $limit || $y1 <= $py0 - $limit} continue
      if {$x0 < $px1 && $x1 > $px0 && $y0 < $py1 && $y1 > $py0} {
        incr covered
        set fault covers
      } else {
        set run [expr {max(min($x1, $px1) - max($x0, $px0), min($y1, $py1) - max($y0, $py0))}]
        set spacing [obstruction_spacing $layer [narrow_side $x0 $y0 $x1 $y1] $pin_width $run]
        if {$x0 >= $px1 + $spacing || $x1 <= $px0 - $spacing || $y0 >= $py1 + $spacing || $y1 <= $py0 - $spacing} {
          continue
        }
        incr near
        set fault "within [format %.3f [microns $spacing]] um of"
      }
      if {[llength $access_examples] < 10} {
        lappend access_examples [format "obstruction %s %.3f %.3f %.3f %.3f %s pin %s" $layer_name [microns $x0] \
          [microns $y0] [microns $x1] [microns $y1] $fault $name]
      }
    }
  }
}
foreach line $access_examples {
  puts "pin access: $line"
}
result pin_access [expr {$covered == 0 && $near == 0 && $pin_shapes > 0}] \
  [format "%d obstructions cover a pin, %d come within spacing, of %d pin shapes" $covered $near $pin_shapes]

# obstruction coverage
# Every routing layer up to the highest pin layer is obstructed but for pin access and the reserved tracks.
proc wide_spacing {layer wire_width run} {
  global die
  return [obstruction_spacing $layer [expr {max([$die dx], [$die dy])}] $wire_width $run]
}

set top_level 0
dict for {name pin} $pins {
  foreach shape [dict get $pin shapes] {
    set top_level [expr {max($top_level, [[$tech findLayer [lindex $shape 0]] getRoutingLevel])}]
  }
}
set allowed [dict create]
dict for {name pin} $pins {
  foreach shape [dict get $pin shapes] {
    lassign $shape layer_name x0 y0 x1 y1
    set spacing [wide_spacing [$tech findLayer $layer_name] [narrow_side $x0 $y0 $x1 $y1] \
      [expr {max($x1 - $x0, $y1 - $y0)}]]
    dict lappend allowed $layer_name [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] [expr {$x1 + $spacing}] \
      [expr {$y1 + $spacing}]]
  }
}
set track_reach [expr {$half + [wide_spacing $m7 [$m7 getWidth] $height]}]
for {set index 0} {$index < $track_count} {incr index} {
  foreach centre [list [expr {$first + $index * $group}] [expr {$width - $first - $index * $group}]] {
    dict lappend allowed M7 [list [expr {$centre - $track_reach}] 0 [expr {$centre + $track_reach}] $height]
  }
}

# open area of the die
proc open_area {boxes} {
  global width height
  set boxes [lsort -integer -index 0 [lmap box $boxes {
    lassign $box x0 y0 x1 y1
    list [expr {max($x0, 0)}] [expr {max($y0, 0)}] [expr {min($x1, $width)}] [expr {min($y1, $height)}]
  }]]
  set cuts [list 0 $width]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x0 < $x1 && $y0 < $y1} {
      lappend cuts $x0 $x1
    }
  }
  set cuts [lsort -integer -unique [lmap cut $cuts {expr {min(max($cut, 0), $width)}}]]
  set area 0
  set active {}
  set next 0
  for {set index 0} {$index + 1 < [llength $cuts]} {incr index} {
    set start [lindex $cuts $index]
    set end [lindex $cuts [expr {$index + 1}]]
    while {$next < [llength $boxes] && [lindex $boxes $next 0] <= $start} {
      lappend active [lindex $boxes $next]
      incr next
    }
    set active [lmap box $active {expr {[lindex $box 2] >= $end ? $box : [continue]}}]
    set position 0
    set gap 0
    foreach box [lsort -integer -index 1 $active] {
      lassign $box x0 y0 x1 y1
      if {$y0 >= $y1} continue
      if {$y0 > $position} {
        incr gap [expr {$y0 - $position}]
      }
      set position [expr {max($position, $y1)}]
    }
    if {$position < $height} {
      incr gap [expr {$height - $position}]
    }
    set area [expr {$area + double($gap) * ($end - $start)}]
  }
  return $area
}

set open_layers {}
set checked {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 1 || [$layer getRoutingLevel] > $top_level} continue
  set name [$layer getName]
  lappend checked $name
  set boxes [expr {[dict exists $obstructions_by_layer $name] ? [dict get $obstructions_by_layer $name] : {}}]
  if {[dict exists $allowed $name]} {
    lappend boxes {*}[dict get $allowed $name]
  }
  set area [open_area $boxes]
  if {$area > 0} {
    lappend open_layers [format "%s %.4f um2" $name [expr {$area / pow([$block getDbUnitsPerMicron], 2)}]]
  }
}
foreach line $open_layers {
  puts "left open: $line"
}
result obstruction [expr {[llength $open_layers] == 0 && [llength $checked] > 0}] \
  [format "%d of %d layers (%s) open beyond pin access and reserved tracks" [llength $open_layers] [llength $checked] \
    "[lindex $checked 0] to [lindex $checked end]"]

puts [expr {$failures ? "ABSTRACT CHECK FAIL ($failures)" : "ABSTRACT CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
