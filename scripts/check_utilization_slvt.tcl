source flow/common.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set failures 0

proc result {name ok figure} {
  global failures
  puts [format "%s %-20s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $figure]
  if {!$ok} {
    incr failures
  }
}

# cells of the netlist: taps, fill and decaps are left out
proc is_logic_cell {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [string match CORE* [$master getType]] \
    && [$master getType] ni {CORE_WELLTAP CORE_SPACER}}]
}

proc area_um2 {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# a spoiled copy, to see the check fail: the netlist grows by 1,500 scan flops and a third of the cells become SLVT
if {[info exists ::env(CHECK_SPOIL_OUT)]} {
  set flop [[ord::get_db] findMaster SDFHx4_ASAP7_75t_R]
  for {set index 0} {$index < 1500} {incr index} {
    odb::dbInst_create $block $flop spoiled_flop_$index
  }
  set index 0
  foreach inst [$block getInsts] {
    if {![is_logic_cell $inst] || [$inst isDoNotTouch] || [incr index] % 3 != 0} continue
    if {[regsub {_ASAP7_75t_[LR]$} [[$inst getMaster] getName] {_ASAP7_75t_SL} twin]} {
      set master [[ord::get_db] findMaster $twin]
      if {$master ne "NULL"} {
        $inst swapMaster $master
      }
    }
  }
  puts "spoiled: 1500 flops added, every third cell swapped to SLVT where it has a twin"
  write_db $::env(CHECK_SPOIL_OUT)
  exit 0
}

set items [env_list CHECK_ITEMS]

# starting utilization
# The scan-swap database holds the floorplan's outline and macros and the scan-inserted netlist. The free area is
# the core less every macro grown by its halo, and the figure must lie within one point below the target.
if {"utilization" in $items} {
  set core [$block getCoreArea]
  set halo_x [um $::env(MACRO_HALO_X)]
  set halo_y [um $::env(MACRO_HALO_Y)]
  set free [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set cell_area 0.0
  set cells 0
  set macros 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set box [$inst getBBox]
      set width [expr {min([$core xMax], [$box xMax] + $halo_x) - max([$core xMin], [$box xMin] - $halo_x)}]
      set height [expr {min([$core yMax], [$box yMax] + $halo_y) - max([$core yMin], [$box yMin] - $halo_y)}]
      set free [expr {$free - [microns $width] * [microns $height]}]
      incr macros
    } elseif {[is_logic_cell $inst]} {
      set cell_area [expr {$cell_area + [area_um2 $master]}]
      incr cells
    }
  }
  set target $::env(CORE_UTILIZATION)
  set utilization [expr {$free > 0 ? 100.0 * $cell_area / $free : 0.0}]
  result utilization [expr {$cells > 0 && $utilization <= $target && $utilization >= $target - 1.0}] \
    [format "%.2f%% (target %s%%): %d cells of %.1f um2 in %.1f um2 of core less %d macros and halos" \
      $utilization $target $cells $cell_area $free $macros]
}

# SLVT share of the standard-cell instances
if {"slvt" in $items} {
  set counts [dict create L 0 R 0 SL 0 other 0]
  foreach inst [$block getInsts] {
    if {![is_logic_cell $inst]} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
      dict incr counts $flavour
    } else {
      dict incr counts other
    }
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set share [expr {$total ? 100.0 * [dict get $counts SL] / $total : 0.0}]
  result slvt_share [expr {$total > 0 && $share <= $::env(SLVT_MAX_PCT)}] \
    [format "%.2f%% of %d cells (limit %s%%): LVT %d, RVT %d, SLVT %d, other %d" $share $total \
      $::env(SLVT_MAX_PCT) [dict get $counts L] [dict get $counts R] [dict get $counts SL] [dict get $counts other]]
}

if {[llength $items] == 0 || [llength [lsearch -all -inline -not -regexp $items {^(utilization|slvt)$}]] > 0} {
  result items 0 "unknown or empty CHECK_ITEMS: $items"
}
exit [expr {$failures ? 1 : 0}]
