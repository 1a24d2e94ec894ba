source flow/common.tcl

# netlist
foreach lef [concat [env_list TECH_LEF] [env_list CELL_LEFS] [env_list MACRO_LEFS]] {
  read_lef $lef
}
read_slow_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(TOP)
read_sdc $::env(FUNC_SDC)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# macros by query
set level_macros [find_macros fakeram_256x64 $::env(LEVEL_MACROS)]
set bitmap_macros [find_macros fakeram_256x64 $::env(BITMAP_MACROS)]
set result_macros [find_macros fakeram_256x64 $::env(RESULT_MACROS)]
set table_macros [find_macros fakeram_32x46 $::env(TABLE_MACROS)]
foreach {group expected} {level_macros 4 bitmap_macros 8 result_macros 4 table_macros 3} {
  if {[llength [set $group]] != $expected} {
    error "found [llength [set $group]] $group, expected $expected"
  }
}
set claimed [concat $level_macros $bitmap_macros $result_macros $table_macros]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && $inst ni $claimed} {
    error "macro [plain_name $inst] belongs to no group of the floorplan"
  }
}
set ram [[lindex $level_macros 0] getMaster]
set ram_width [microns [$ram getWidth]]
set ram_height [microns [$ram getHeight]]
set table [[lindex $table_macros 0] getMaster]
set table_width [microns [$table getWidth]]
set table_height [microns [$table getHeight]]

# standard-cell area once the flops are swapped for scan flops, with the spare cells that the spares stage adds
proc scan_cell_area {master} {
  if {[regexp {^DFFHQNx([123])_(ASAP7_75t_\w+)$} [$master getName] -> drive flavour]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_$flavour]
  }
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

set netlist_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set netlist_area [expr {$netlist_area + [scan_cell_area $master]}]
}
set spare_area 0.0
foreach {name count} $::env(SPARE_CELLS) {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spare cell $name is not in the libraries"
  }
  set spare_area [expr {$spare_area + $count * [scan_cell_area $master]}]
}
set spare_area [expr {$::env(SPARE_GROUPS) * $spare_area}]
set scan_area [expr {$netlist_area + $spare_area}]

# outline
# the width is the track offset at both edges plus whole groups of reserved M7 tracks, so that a mirrored copy keeps
# the reserved tracks on the chip grid.
set tracks_file [open $::env(TRACKS_TCL)]
set tracks_text [read $tracks_file]
close $tracks_file
if {![regexp {make_tracks M7 -x_offset (\S+) -x_pitch (\S+)} $tracks_text -> m7_offset m7_pitch]} {
  error "no M7 tracks in $::env(TRACKS_TCL)"
}
foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite $::env(SITE)]] ne "NULL"} break
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set margin $::env(CORE_MARGIN)
set track_group [expr {$::env(TRACK_GROUP) * $m7_pitch}]
set halo_x $::env(MACRO_HALO_X)
set halo_y $::env(MACRO_HALO_Y)
set channel $::env(PAIR_CHANNEL)
set pair_width [expr {2 * $ram_width + $channel}]
set m4_pitch [microns [[$tech findLayer M4] getPitchY]]

proc core_for {width rows} {
  global margin site_width row_height
  set core_width [expr {floor(($width - 2 * $margin) / $site_width + 1e-6) * $site_width}]
  return [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $rows * $row_height}]]
}

# north and south rows of pairs, west to east: level buffer, two bitmap pairs, result FIFO;
# the western macro of a pair is mirrored so that both face their pins into the channel
proc macro_plan {core} {
  global ram_width ram_height pair_width channel table_width table_height level_macros bitmap_macros result_macros
  global table_macros
  lassign $core x0 y0 x1 y1
  set gap [expr {($x1 - $x0 - 4 * $pair_width) / 3.0}]
  set north [lrange $level_macros 0 1]
  set south [lrange $level_macros 2 3]
  lappend north {*}[lrange $bitmap_macros 0 3] {*}[lrange $result_macros 0 1]
  lappend south {*}[lrange $bitmap_macros 4 7] {*}[lrange $result_macros 2 3]
  # the north row stands at the highest multiple of the M4 pitch under the core top, and its halo covers the gap
  # of less than one pitch above it, so the pins stay on their tracks with the core height in single rows
  set north_y [expr {floor(($y1 - $ram_height) / $::m4_pitch + 1e-6) * $::m4_pitch}]
  set plan {}
  foreach row [list $north $south] y [list $north_y $y0] {
    for {set pair 0} {$pair < 4} {incr pair} {
      set x [expr {$x0 + $pair * ($pair_width + $gap)}]
      lappend plan [list [lindex $row [expr {2 * $pair}]] $x $y MY]
      lappend plan [list [lindex $row [expr {2 * $pair + 1}]] [expr {$x + $ram_width + $channel}] $y R0]
    }
  }
  # predicate table at the centre of the logic band
  set width [expr {3 * $table_width + 2 * $::env(TABLE_GAP)}]
  set x [expr {($x0 + $x1 - $width) / 2.0}]
  set y [expr {($y0 + $y1 - $table_height) / 2.0}]
  foreach inst $table_macros {
    lappend plan [list $inst $x $y R0]
    set x [expr {$x + $table_width + $::env(TABLE_GAP)}]
  }
  return [list $gap $plan]
}

# core area left to standard cells: the core less each macro and its halo
proc free_area {core plan} {
  global halo_x halo_y
  lassign $core x0 y0 x1 y1
  set area [expr {($x1 - $x0) * ($y1 - $y0)}]
  foreach entry $plan {
    lassign $entry inst x y
    set master [$inst getMaster]
    set left [expr {max($x0, $x - $halo_x)}]
    set bottom [expr {max($y0, $y - $halo_y)}]
    set right [expr {min($x1, $x + [microns [$master getWidth]] + $halo_x)}]
    set top [expr {min($y1, $y + [microns [$master getHeight]] + $halo_y)}]
    set area [expr {$area - ($right - $left) * ($top - $bottom)}]
  }
  return $area
}

# smallest outline that holds the cells at the target, within 0.5% of the shape, with room for the macro rows and
# the band between them; widths come in groups of reserved tracks and heights in single rows
# pairs turn their pinless backs to each other, so the gap between pairs needs room for a few cell sites only
set least_gap [expr {2 * $halo_x + 2.16}]
set least_band [expr {$table_height + 2 * $halo_y + 20.0}]
set target [expr {$::env(CORE_UTILIZATION) / 100.0}]
set chosen {}
set candidates {}
for {set groups 1} {$groups < 10000} {incr groups} {
  set width [expr {2 * $m7_offset + $groups * $track_group}]
  if {$chosen ne "" && $width * $width / ($::env(ASPECT) + 0.005) > [lindex $chosen 2]} break
  set least_rows [expr {int(ceil(($width / ($::env(ASPECT) + 0.005) - 2 * $margin) / $row_height - 1e-6))}]
  set most_rows [expr {int(floor(($width / ($::env(ASPECT) - 0.005) - 2 * $margin) / $row_height + 1e-6))}]
  for {set rows $least_rows} {$rows <= $most_rows} {incr rows} {
    set core [core_for $width $rows]
    lassign $core x0 y0 x1 y1
    set height [expr {$y1 + $margin}]
    if {$y1 - $y0 - 2 * $ram_height < $least_band} continue
    lassign [macro_plan $core] gap plan
    if {$gap < $least_gap} continue
    set free [free_area $core $plan]
    set area [expr {$width * $height}]
    lappend candidates [list $groups $rows $area [expr {$scan_area / $free}] $width $height]
    if {$scan_area / $free <= $target && ($chosen eq "" || $area < [lindex $chosen 2])} {
      set chosen [list $groups $rows $area $core $gap $plan $free]
    }
  }
}
if {$chosen eq ""} {
  error "no outline up to [format %.0f $width] um wide holds the cells at $::env(CORE_UTILIZATION)%"
}
lassign $chosen groups rows area core gap plan free
set width [expr {2 * $m7_offset + $groups * $track_group}]
set width [format %.3f $width]
set height [format %.3f [expr {[lindex $core 3] + $margin}]]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area $core -site $::env(SITE)
source $::env(TRACKS_TCL)

# the reservation must repeat under mirroring
set m7 [$tech findLayer M7]
set grid [$block findTrackGrid $m7]
set m7_tracks [$grid getGridX]
set first [microns [lindex $m7_tracks 0]]
set step [expr {[microns [lindex $m7_tracks 1]] - $first}]
set mirrored [expr {$width - $first}]
set off_grid [expr {fmod($mirrored - $first + 1e-6, $::env(TRACK_GROUP) * $step)}]
if {$off_grid > 2e-6} {
  error "a mirrored copy would move the reserved M7 tracks by $off_grid um"
}

# macros
foreach entry $plan {
  lassign $entry inst x y orient
  place_macro -macro_name [plain_name $inst] -location [list $x $y] -orientation $orient
}
check_macros
cut_rows -endcap_master $::env(TAP_CELL) -halo_width_x $halo_x -halo_width_y $halo_y

# channel mouths
# soft blockages keep band logic out of the open end of each pair channel, where the channel's own registers and the
# wires into the band need the room.
set mouth $::env(MOUTH_DEPTH)
foreach entry $plan {
  lassign $entry inst x y orient
  if {$orient ne "MY" || [[$inst getMaster] getName] ne [$ram getName]} continue
  set box [$inst getBBox]
  set left [microns [$box xMax]]
  set right [expr {$left + $channel}]
  if {[microns [$box yMin]] > [lindex $core 1] + 1.0} {
    set bottom [expr {[microns [$box yMin]] - $halo_y}]
    set top [expr {[microns [$box yMin]] + $mouth}]
  } else {
    set bottom [expr {[microns [$box yMax]] - $mouth}]
    set top [expr {[microns [$box yMax]] + $halo_y}]
  }
  create_blockage -region [list $left $bottom $right $top] -soft
}

# reserved M7 tracks
# every fourth M7 track from the block origin is left to chip routes over the block, so it is blocked for signal
# wires and supply vias alike, over the full height.
set m7_width [microns [$m7 getWidth]]
set reserved 0
for {set index 0} {$index < [llength $m7_tracks]} {incr index $::env(TRACK_GROUP)} {
  set x [lindex $m7_tracks $index]
  set half [expr {[$m7 getWidth] / 2}]
  odb::dbObstruction_create $block $m7 [expr {$x - $half}] 0 [expr {$x + $half}] [um $height]
  incr reserved
}

# pins
proc track_slots {layer low high} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set coordinates [expr {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
  set slots {}
  foreach position $coordinates {
    if {$position >= [um $low] && $position <= [um $high]} {
      lappend slots [list $position $layer]
    }
  }
  return $slots
}

# spreads the pins evenly over the free slots in their order, every second slot at most
proc place_edge_pins {pins side slots} {
  set slots [lsort -integer -index 0 $slots]
  set count [llength $pins]
  if {2 * $count > [llength $slots]} {
    error "$count pins need [expr {2 * $count}] slots on the $side edge, which has [llength $slots]"
  }
  set step [expr {double([llength $slots]) / $count}]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $slots [expr {int(($index + 0.5) * $step)}]] position layer
    place_side_pin [lindex $pins $index] $side $layer $position
  }
}

proc place_side_pin {pin side layer position} {
  set die [[ord::get_db_block] getDieArea]
  set width [microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
  set length 0.24
  switch $side {
    west { set location [list [expr {$length / 2}] [microns $position]]; set size [list $length $width] }
    east { set location [list [expr {[microns [$die xMax]] - $length / 2}] [microns $position]]; set size [list $length $width] }
    south { set location [list [microns $position] [expr {$length / 2}]]; set size [list $width $length] }
  }
  place_pin -pin_name $pin -layer $layer -location $location -pin_size $size
}

proc bus {name high {low 0}} {
  set bits {}
  for {set index $low} {$index <= $high} {incr index} {
    lappend bits "$name\[$index\]"
  }
  return $bits
}

lassign $core core_x0 core_y0 core_x1 core_y1
set band_low [expr {$core_y0 + $ram_height + $halo_y}]
set band_high [expr {[lindex [lsearch -inline -index 0 $plan [lindex $level_macros 0]] 2] - $halo_y}]
set middle [expr {($core_y0 + $core_y1) / 2.0}]
set side_layers [env_list PIN_LAYERS_SIDE]
set clock_layer $::env(CLOCK_PIN_LAYER)

# M4 pins only where the macro rows leave the edge open, the upper layer over the whole edge
proc side_slots {keep_out} {
  global side_layers band_low band_high height
  set slots [track_slots [lindex $side_layers 0] $band_low $band_high]
  lappend slots {*}[track_slots [lindex $side_layers 1] 1.0 [expr {$height - 1.0}]]
  return [lmap slot $slots {
    expr {abs([microns [lindex $slot 0]] - $keep_out) < 1.5 ? [continue] : $slot}
  }]
}

proc nearest_track {layer position} {
  set slots [track_slots $layer [expr {$position - 0.2}] [expr {$position + 0.2}]]
  return [lindex [lindex $slots 0] 0]
}

# west: level and value streams, with clk at mid-height between the two valids
set clock_track [nearest_track $clock_layer $middle]
place_side_pin clk west $clock_layer $clock_track
place_side_pin lvl_valid west $clock_layer [nearest_track $clock_layer [expr {$middle + 0.5}]]
place_side_pin val_valid west $clock_layer [nearest_track $clock_layer [expr {$middle - 0.5}]]
set west_pins [concat [bus val_data 255] [bus lvl_data 63] [bus lvl_column 2] [bus lvl_count 2] lvl_last lvl_end \
                 lvl_ready rst_n [bus val_data 511 256] [bus val_count 3] val_last val_ready]
place_edge_pins $west_pins west [side_slots $middle]

# east: result stream and configuration, with hclk at mid-height
place_side_pin hclk east $clock_layer [nearest_track $clock_layer $middle]
set east_pins [concat [bus res_data 127] [bus res_count 3] [bus res_column 2] res_last res_valid res_ready hresetn \
                 ahb_hsel [bus ahb_haddr 15] [bus ahb_htrans 1] ahb_hwrite [bus ahb_hsize 2] [bus ahb_hwdata 31] \
                 ahb_hready ahb_hreadyout [bus ahb_hrdata 31] ahb_hresp]
place_edge_pins $east_pins east [side_slots $middle]

# south: each chain's input and output side by side, the enables in the middle
set south_pins {}
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain == 8} {
    lappend south_pins scan_en test_mode
  }
  lappend south_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
# M7 is the only vertical layer whose tracks a mirrored copy keeps on the chip's grid, and of its tracks the ones
# halfway between reserved tracks stay clear of them in both orientations
if {$::env(PIN_LAYER_SOUTH) ne "M7"} {
  error "south pins must be on M7 to stay on the chip's track grid in MY"
}
set south_slots {}
for {set index [expr {$::env(TRACK_GROUP) / 2}]} {$index < [llength $m7_tracks]} {incr index $::env(TRACK_GROUP)} {
  set x [lindex $m7_tracks $index]
  if {$x >= [um [expr {$core_x0 + 2.0}]] && $x <= [um [expr {$core_x1 - 2.0}]]} {
    lappend south_slots [list $x M7]
  }
}
place_edge_pins $south_pins south $south_slots

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no pin"
  }
}

set_routing_layers -signal $::env(SIGNAL_LAYERS)

# report
file mkdir $::env(BUILD)/reports
set report [open $::env(BUILD)/reports/floorplan.rpt w]
puts $report [format "die_um %.3f %.3f" $width $height]
puts $report [format "core_um %.3f %.3f %.3f %.3f" {*}$core]
puts $report [format "pair_gap_um %.2f" $gap]
puts $report [format "outline_groups %d rows %d" $groups $rows]
puts $report [format "netlist_cell_area_um2 %.1f" $netlist_area]
puts $report [format "spare_cell_area_um2 %.1f" $spare_area]
puts $report [format "scan_cell_area_um2 %.1f" $scan_area]
puts $report [format "free_area_um2 %.1f" $free]
puts $report [format "utilization_pct %.1f" [expr {100.0 * $scan_area / $free}]]
puts $report [format "reserved_m7_tracks %d" $reserved]
close $report

# outlines next to the chosen one, smallest first
set report [open $::env(BUILD)/reports/outline_candidates.rpt w]
puts $report "groups rows width_um height_um area_um2 utilization_pct"
foreach candidate [lsort -real -index 2 $candidates] {
  lassign $candidate track_groups row_count outline_area share outline_width outline_height
  if {abs($outline_area - [lindex $chosen 2]) > 400.0} continue
  puts $report [format "%d %d %.3f %.3f %.1f %.2f" $track_groups $row_count $outline_width $outline_height \
    $outline_area [expr {100.0 * $share}]]
}
close $report

check_macros
save_stage floorplan
write_def $::env(BUILD)/floorplan.def
