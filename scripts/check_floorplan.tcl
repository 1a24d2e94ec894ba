source flow/common.tcl
read_slow_libraries
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures 0

# a spoiled copy, to see the check fail: one SRAM turned by 90 degrees, lvl_valid moved to the east edge and one
# reserved M7 track opened
if {[info exists ::env(CHECK_SPOIL)] && $::env(CHECK_SPOIL)} {
  set macro [lindex [find_macros fakeram_256x64 *] 0]
  $macro setPlacementStatus "PLACED"
  $macro setOrient R90
  set pin [lindex [[$block findBTerm lvl_valid] getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set layer [$box getTechLayer]
  set y [$box yMin]
  odb::dbBPin_destroy $pin
  set pin [odb::dbBPin_create [$block findBTerm lvl_valid]]
  set die [$block getDieArea]
  odb::dbBox_create $pin $layer [expr {[$die xMax] - 240}] $y [$die xMax] [expr {$y + [$layer getWidth]}]
  odb::dbObstruction_destroy [lindex [$block getObstructions] 0]
}

proc result {name ok detail} {
  global failures
  puts [format "%s %-20s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

proc box_um {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $ax1 > $bx0 && $ay0 < $by1 && $ay1 > $by0}]
}

# outline
set die [box_um [$block getDieArea]]
lassign $die die_x0 die_y0 width height
set core [box_um [$block getCoreArea]]
set m7 [$tech findLayer M7]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set first [microns [lindex $m7_tracks 0]]
set step [expr {[microns [lindex $m7_tracks 1]] - $first}]
set group [expr {$::env(TRACK_GROUP) * $step}]
set ratio [expr {$width / $height}]
result outline [expr {abs($ratio - $::env(ASPECT)) < 0.01 && $die_x0 == 0 && $die_y0 == 0}] \
  [format "%.3f x %.3f um, ratio %.3f" $width $height $ratio]
set off_grid [expr {fmod($width - 2 * $first + 1e-6, $group)}]
result mirror_grid [expr {$off_grid < 2e-6}] [format "width less the two track offsets is %.3f groups of %.3f um" \
  [expr {($width - 2 * $first) / $group}] $group]

# macros and their keep-outs
set halo_x $::env(MACRO_HALO_X)
set halo_y $::env(MACRO_HALO_Y)
set halos {}
set bad_orient {}
set unpaired {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [box_um [$inst getBBox]]
  lassign $box x0 y0 x1 y1
  lappend macros [list $inst $box]
  lappend halos [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]
  if {[$inst getOrient] ni {R0 MY}} {
    lappend bad_orient "[plain_name $inst] [$inst getOrient]"
  }
}
result macro_orient [expr {[llength $bad_orient] == 0}] \
  [expr {[llength $bad_orient] ? [join $bad_orient ", "] : "[llength $macros] macros in R0 or MY"}]

# every mirrored SRAM faces an upright one across a channel
set pairs 0
foreach entry $macros {
  lassign $entry inst box
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  if {[$inst getOrient] ne "MY"} continue
  set partner 0
  foreach other $macros {
    lassign $other other_inst other_box
    set gap [expr {[lindex $other_box 0] - [lindex $box 2]}]
    if {[$other_inst getOrient] eq "R0" && abs([lindex $other_box 1] - [lindex $box 1]) < 0.01
        && abs($gap - $::env(PAIR_CHANNEL)) < 2.0} {
      set partner 1
    }
  }
  if {$partner} {
    incr pairs
  } else {
    lappend unpaired [plain_name $inst]
  }
}
result macro_pairs [expr {$pairs == 8 && [llength $unpaired] == 0}] "$pairs pairs facing a channel"

# free area: the core less the macros and their halos
lassign $core cx0 cy0 cx1 cy1
set free [expr {($cx1 - $cx0) * ($cy1 - $cy0)}]
foreach halo $halos {
  lassign $halo x0 y0 x1 y1
  set free [expr {$free - (min($x1, $cx1) - max($x0, $cx0)) * (min($y1, $cy1) - max($y0, $cy0))}]
}

# standard cells: area, threshold voltages, keep-outs
set cell_area 0.0
set counts [dict create L 0 R 0 SL 0]
set in_halo {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set box [box_um [$inst getBBox]]
  lassign $box x0 y0 x1 y1
  set cell_area [expr {$cell_area + ($x1 - $x0) * ($y1 - $y0)}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  }
  foreach halo $halos {
    if {[overlaps $box $halo]} {
      lappend in_halo [plain_name $inst]
      break
    }
  }
}
# the placed cells include port buffers and electrical repair, so the band reaches above the starting utilization
set utilization [expr {100.0 * $cell_area / $free}]
set low [expr {$::env(CORE_UTILIZATION) - 2.0}]
set high [expr {$::env(CORE_UTILIZATION) + 10.0}]
result utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.1f%% of %.0f um2 free core (%.0f to %.0f%% allowed)" $utilization $free $low $high]
set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
set slvt [expr {$cells ? 100.0 * [dict get $counts SL] / $cells : 0}]
result slvt_share [expr {$slvt <= $::env(SLVT_MAX_PCT)}] [format "%.1f%% of %d cells (LVT %d, RVT %d, SLVT %d)" \
  $slvt $cells [dict get $counts L] [dict get $counts R] [dict get $counts SL]]
result macro_halos [expr {[llength $in_halo] == 0}] \
  [expr {[llength $in_halo] ? "[llength $in_halo] cells, first [lindex $in_halo 0]" : "no cell within a halo"}]

# one free site beside each cell with five or more signal pins, on both sides
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set padded [expr {[$master getType] eq "CORE" && [signal_pin_count $master] >= $::env(PAD_MIN_PINS)}]
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $padded [plain_name $inst]]
}
set crowded {}
set padded_cells 0
dict for {y cells} $rows {
  set previous {}
  foreach cell [lsort -integer -index 0 $cells] {
    lassign $cell x0 x1 padded name
    incr padded_cells $padded
    if {[llength $previous]} {
      lassign $previous px0 px1 ppadded pname
      if {$x0 - $px1 < $site_width * ($padded + $ppadded)} {
        lappend crowded "$pname $name"
      }
    }
    set previous $cell
  }
}
result padding [expr {[llength $crowded] == 0}] [expr {[llength $crowded] ?
  "[llength $crowded] neighbours too close, first [lindex $crowded 0]" : "$padded_cells cells with free sites beside them"}]

# soft blockages at the channel mouths
set mouths 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr mouths
  }
}
result channel_mouths [expr {$mouths == 8}] "$mouths soft blockages"

# reserved M7 tracks: blocked over the full height, and no supply or signal shape on them
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7 && [$box yMin] <= 0 && [$box yMax] >= [[$block getDieArea] yMax]} {
    dict set blocked [expr {([$box xMin] + [$box xMax]) / 2}] 1
  }
}
set missing 0
set reserved {}
for {set index 0} {$index < [llength $m7_tracks]} {incr index $::env(TRACK_GROUP)} {
  set x [lindex $m7_tracks $index]
  lappend reserved $x
  if {![dict exists $blocked $x]} {
    incr missing
  }
}
# a shape counts as on a reserved track if it comes within one track width of its centre
set reach [$m7 getWidth]
set on_reserved 0
proc on_reserved_track {x0 x1} {
  global reserved reach
  foreach x $reserved {
    if {$x0 < $x + $reach && $x1 > $x - $reach} {
      return 1
    }
  }
  return 0
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set boxes [expr {[$shape isVia] ? [$shape getViaBoxes] : [list $shape]}]
      foreach box $boxes {
        if {[$box getTechLayer] eq $m7 && [on_reserved_track [$box xMin] [$box xMax]]} {
          incr on_reserved
        }
      }
    }
  }
}
result reserved_tracks [expr {$missing == 0 && $on_reserved == 0 && [llength $reserved] > 0}] \
  "[llength $reserved] reserved, $missing not blocked, $on_reserved supply shapes on them"

# routing layers
set low_layer [$tech findRoutingLayer [$block getMinRoutingLayer]]
set high_layer [$tech findRoutingLayer [$block getMaxRoutingLayer]]
set lowest [[$tech findLayer M1] getRoutingLevel]
set highest [[$tech findLayer M7] getRoutingLevel]
result signal_layers [expr {[$block getMinRoutingLayer] >= $lowest && [$block getMaxRoutingLayer] <= $highest}] \
  "[$low_layer getName] to [$high_layer getName]"

# pins by side and layer
set wrong {}
set supply_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        dict set supply_pins $layer 1
        continue
      }
      lassign [box_um $box] x0 y0 x1 y1
      set side [expr {$x0 <= 0.001 ? "west" : $x1 >= $width - 0.001 ? "east" : $y0 <= 0.001 ? "south" : "north"}]
      switch -glob $name {
        lvl_* - val_* - rst_n { set want west; set layers {M4 M6} }
        clk { set want west; set layers M6 }
        res_* - ahb_* - hresetn { set want east; set layers {M4 M6} }
        hclk { set want east; set layers M6 }
        scan_* - test_mode { set want south; set layers {M3 M5 M7} }
        default { set want none; set layers {} }
      }
      if {$side ne $want || $layer ni $layers} {
        lappend wrong "$name $side $layer"
      }
      if {$name eq "clk" && abs(($y0 + $y1) / 2 - $height / 2) > 0.05 * $height} {
        lappend wrong "clk not at mid-height"
      }
    }
  }
}
result pins [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? "[llength $wrong] wrong, first [lindex $wrong 0]" : "every port on its side and layer"}]
set supply_layers [lsort [dict keys $supply_pins]]
result supply_pins [expr {$supply_layers eq [lsort [env_list SUPPLY_PIN_LAYERS]]}] "on $supply_layers"

# scan chains, traced back from each scan_out through buffers and inverters
proc source_of {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return {none}
    }
    if {[regexp {^(SDF|DFF)} [[$driver getMaster] getName]]} {
      return [list flop $driver]
    }
    set inputs [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $inputs] != 1} {
      return [list logic [plain_name $driver]]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return {none}
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops $inst [clock_port [$inst findITerm CLK]]
  }
}
set chain_faults {}
set lengths [dict create clk {} hclk {}]
set visited {}
set chains [expr {$::env(CORE_CHAINS) + $::env(FABRIC_CHAINS)}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set want [expr {$chain < $::env(CORE_CHAINS) ? "clk" : "hclk"}]
  lassign [source_of [[$block findBTerm "scan_out\[$chain\]"] getNet]] kind flop
  set length 0
  set end_flop [expr {$kind eq "flop" ? $flop : ""}]
  while {$kind eq "flop"} {
    if {[dict exists $visited $flop]} {
      lappend chain_faults "chain $chain meets [plain_name $flop] twice"
      break
    }
    dict set visited $flop 1
    if {[dict get $scan_flops $flop] ne $want} {
      lappend chain_faults "chain $chain holds [plain_name $flop] of [dict get $scan_flops $flop]"
    }
    incr length
    lassign [source_of [[$flop findITerm SI] getNet]] kind flop
  }
  set end_source [expr {$end_flop eq "" ? "none" : [source_of [[$end_flop findITerm D] getNet]]}]
  if {[lindex $end_source 0] eq "flop" && [clock_port [[lindex $end_source 1] findITerm CLK]] ne $want} {
    lappend chain_faults "chain $chain ends on a synchronizer's first stage"
  }
  if {$kind ne "port" || $flop ne "scan_in\[$chain\]"} {
    lappend chain_faults "chain $chain starts at $kind $flop"
  }
  dict lappend lengths $want $length
}
set unchained [expr {[dict size $scan_flops] - [dict size $visited]}]
if {$unchained > 0} {
  lappend chain_faults "$unchained scan flops in no chain"
}
foreach domain {clk hclk} {
  set domain_lengths [dict get $lengths $domain]
  if {[llength $domain_lengths] && [tcl::mathfunc::max {*}$domain_lengths] - [tcl::mathfunc::min {*}$domain_lengths] > 1} {
    lappend chain_faults "$domain chains are unbalanced: $domain_lengths"
  }
}
result scan_chains [expr {[llength $chain_faults] == 0}] [expr {[llength $chain_faults] ? [lindex $chain_faults 0] :
  "$chains chains, [dict size $visited] flops, lengths [dict get $lengths clk] / [dict get $lengths hclk]"}]

puts [expr {$failures ? "FLOORPLAN CHECK FAIL ($failures)" : "FLOORPLAN CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
