source flow/common.tcl
open_stage $::env(BUILD)/taps.odb
set block [ord::get_db_block]
set db [ord::get_db]

# group contents
set spare_masters {}
foreach {name count} $::env(SPARE_CELLS) {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spare cell $name is not in the libraries"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend spare_masters $master
  }
}

# the gated core clock, at the root gate's output
set gated_clock "NULL"
foreach inst [$block getInsts] {
  if {![string match $::env(CLOCK_GATE_CELLS) [[$inst getMaster] getName]]} continue
  if {[clock_port [$inst findITerm CLK]] ne "clk"} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set gated_clock [$iterm getNet]
    }
  }
}
if {$gated_clock eq "NULL"} {
  error "no clock gate on clk drives a net"
}

# free sites, from the rows and the cells already placed
set site_width [[lindex [$block getRows] 0] getSite]
set site_width [$site_width getWidth]
set taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set soft_boxes [lmap blockage [$block getBlockages] {$blockage getBBox}]

proc is_free {row x width} {
  global taken soft_boxes
  set row_box [$row getBBox]
  set y [$row_box yMin]
  if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} {
    return 0
  }
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      lassign $span left right
      if {$x < $right && $x + $width > $left} {
        return 0
      }
    }
  }
  foreach box $soft_boxes {
    if {$x < [$box xMax] && $x + $width > [$box xMin] && $y < [$box yMax] && $y + [$row_box dy] > [$box yMin]} {
      return 0
    }
  }
  return 1
}

# a group fills short runs on the rows nearest its grid point, two sites between cells, which keeps every cell's
# padding free whatever its pin count
proc place_group {group x y masters} {
  global block site_width taken
  set gap [expr {2 * $site_width}]
  set run [um $::env(SPARE_RUN)]
  set rows [lsort -integer -index 1 [lmap row [$block getRows] {
    list $row [expr {abs([[$row getBBox] yMin] - $y)}]
  }]]
  set placed {}
  set start [expr {$x - $run / 2}]
  foreach entry $rows {
    if {[llength $masters] == 0} break
    set row [lindex $entry 0]
    set row_box [$row getBBox]
    set origin [$row_box xMin]
    set cursor [expr {$origin + (($start - $origin) / $site_width) * $site_width}]
    set end [expr {$cursor + $run}]
    while {[llength $masters] > 0 && $cursor < $end} {
      set master [lindex $masters 0]
      set width [$master getWidth]
      if {[is_free $row $cursor $width] && [is_free $row [expr {$cursor - $gap}] $gap] \
        && [is_free $row [expr {$cursor + $width}] $gap]} {
        lappend placed [list $master $cursor [$row_box yMin] [$row getOrient]]
        dict lappend taken [$row_box yMin] [list $cursor [expr {$cursor + $width}]]
        set masters [lrange $masters 1 end]
        set cursor [expr {$cursor + $width + $gap}]
      } else {
        incr cursor $site_width
      }
    }
  }
  if {[llength $masters] > 0} {
    error "spare group $group found no room near [microns $x] [microns $y]"
  }
  return $placed
}

# grid points: a regular grid over the band between the macro rows, and the middle of every pair channel
set core [$block getCoreArea]
set north {}
set south {}
set channels {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] ne "fakeram_256x64"} continue
  set box [$inst getBBox]
  if {[$box yMin] > [$core yMin] + [$core dy] / 2} {
    lappend north [$box yMin]
  } else {
    lappend south [$box yMax]
  }
  if {[$inst getOrient] eq "MY"} {
    lappend channels [list [expr {[$box xMax] + [um $::env(PAIR_CHANNEL)] / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set band_low [tcl::mathfunc::max {*}$south]
set band_high [tcl::mathfunc::min {*}$north]
lassign $::env(SPARE_BAND_GRID) columns band_rows
set points {}
for {set row 1} {$row <= $band_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    lappend points [list [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / $columns)}] \
      [expr {$band_low + round($row * ($band_high - $band_low) / ($band_rows + 1))}]]
  }
}
lappend points {*}[lsort -integer -index 0 $channels]
if {[llength $points] != $::env(SPARE_GROUPS)} {
  error "the spare grid has [llength $points] points for $::env(SPARE_GROUPS) groups"
}

# cells of a group
# logic inputs are tied and outputs left open. The flop takes the gated core clock and only its D is tied, so scan
# swap and stitching take it like any other flop, and the clock tree gives it a leaf nearby.
set report_lines {}
set group 0
foreach point $points {
  lassign $point x y
  set low [odb::dbNet_create $block [format "spare_%02d_low" $group]]
  set high [odb::dbNet_create $block [format "spare_%02d_high" $group]]
  set names [dict create]
  foreach entry [place_group $group $x $y $spare_masters] {
    lassign $entry master cell_x cell_y orient
    regexp {^([A-Z]+[0-9]*)} [$master getName] -> kind
    set kind [string map {dffhqn flop} [string tolower $kind]]
    dict incr names $kind
    set name [format "spare_%02d_%s_%d" $group $kind [dict get $names $kind]]
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $cell_x $cell_y
    $inst setPlacementStatus FIRM
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        switch $kind {
          tielo { $iterm connect $low }
          tiehi { $iterm connect $high }
        }
      } elseif {[$iterm isInputSignal]} {
        if {$pin eq "CLK"} {
          $iterm connect $gated_clock
        } elseif {$kind in {nor2 oai22}} {
          $iterm connect $high
        } else {
          $iterm connect $low
        }
      }
    }
    if {$kind ne "flop"} {
      $inst setDoNotTouch 1
    }
    lappend report_lines [format "%d %s %s %.3f %.3f" $group $name [$master getName] [microns $cell_x] [microns $cell_y]]
  }
  incr group
}
global_connect

file mkdir $::env(BUILD)/reports
set report [open $::env(BUILD)/reports/spares.rpt w]
puts $report "group instance cell x_um y_um"
puts $report [join $report_lines "\n"]
close $report
puts "placed $group spare groups of [llength $spare_masters] cells"

check_supplies
save_stage spares
