source flow/common.tcl
open_stage $::env(BUILD)/scan_stitch.odb
pad_large_cells

# electrical repair, with a buffer at every port that switches and a buffer tree on scan_en
estimate_parasitics -placement
set_max_fanout $::env(MAX_FANOUT) [current_design]
buffer_ports -inputs -outputs
repair_design -case_ports
if {$::env(PLACE_REPAIR_TIMING)} {
  repair_timing -setup
}

# spare groups held their grid points through global placement and are now legalized with the rest
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# cell counts
set counts [dict create macros 0 physical 0 cells 0 registers 0]
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr counts macros
  } elseif {[$master getType] ne "CORE"} {
    dict incr counts physical
  } else {
    dict incr counts cells
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[regexp {^(SDF|DFF)} [$master getName]]} {
      dict incr counts registers
    }
  }
}
file mkdir $::env(BUILD)/reports
set report [open $::env(BUILD)/reports/cells.rpt w]
dict for {kind count} $counts {
  puts $report "$kind $count"
}
puts $report [format "cell_area_um2 %.1f" $area]
close $report

check_constrained
check_macros
check_supplies
save_stage detail_place
write_def $::env(BUILD)/detail_place.def
write_verilog $::env(BUILD)/detail_place.v
