source flow/backend.tcl
set ::env(CLOCK_TREE_BUILT) 1
open_scenes $::env(BUILD)/eco.odb
set build $::env(BUILD)
set reports $build/reports

# the routed block, saved ahead of extraction
check_placement -verbose
check_clock_layers wires
check_supplies
save_stage final
write_def $build/final.def
write_verilog -remove_cells [env_list NETLIST_REMOVE_CELLS] $build/final.v

# timing on extracted wires
extract_routed $build/final.spef
report_scenes final
report_clock_arrival final
report_wire_length -summary > $reports/final.wires.rpt

# cell counts and area, fill and taps apart
set counts [dict create macros 0 physical 0 cells 0 registers 0 clock_cells 0]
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
    if {[is_register $inst]} {
      dict incr counts registers
    }
    if {[string match clkbuf* [plain_name $inst]]} {
      dict incr counts clock_cells
    }
  }
}
set report [open $reports/final.cells.rpt w]
dict for {kind count} $counts {
  puts $report "$kind $count"
}
puts $report [format "cell_area_um2 %.1f" $area]
close $report

# GDS of the block with the kit's cell layouts; the SRAM macros have no layout in the kit and stay empty cells
set arguments [list --def $build/final.def --tech $::env(LAYER_MAP_TECH) --top $::env(TOP) \
  --allow-empty $::env(GDS_ALLOW_EMPTY)]
foreach lef [concat [env_list TECH_LEF] [env_list CELL_LEFS] [env_list MACRO_LEFS]] {
  lappend arguments --lef $lef
}
foreach gds [env_list CELL_GDS] {
  lappend arguments --gds $gds
}
puts [exec $::env(PYTHON_EXE) flow/stream_gds.py {*}$arguments $build/final.gds 2>@1]
