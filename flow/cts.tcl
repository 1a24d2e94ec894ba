source flow/backend.tcl
open_scenes $::env(BUILD)/detail_place.odb
set block [ord::get_db_block]
pad_large_cells
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_TRUNK_LAYERS)

# input buffers
# placement buffers only the ports that switch in the functional mode, which leaves the scan inputs and the test
# enables bare, so every input that drives logic gets a buffer of its own here.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND CLOCK} || $net eq "NULL"} continue
  if {[$bterm getName] in {clk hclk}} continue
  set loads [$net getITerms]
  if {[llength $loads] == 0} continue
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} continue
  set name [string map {[ _ ] _} [$bterm getName]]
  insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [get_nets [$net getName]] -buffer_name port_$name -net_name port_$name
  puts "buffer added at input [$bterm getName]"
}

# SRAM clock pins
# the macros leave the tree while it is built and join it at the leaf level afterwards, so that they are clocked
# with the registers that talk to them rather than on a tree of their own that the builder would balance apart.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm $::env(MACRO_CLOCK_PIN)]
  lappend macro_clocks $pin
  $pin disconnect
}

# tree
estimate_parasitics -placement
clock_tree_synthesis -buf_list [env_list CTS_BUFFERS] -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -apply_ndr none

proc centre_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# each macro gets a buffer of its own beside its clock pin, fed from the net ahead of the leaf buffer that stands
# nearest, since a macro clock pin loads as much as a whole leaf cluster
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![is_leaf_net $net]} continue
  set driver [driver_of $net]
  if {$driver eq "NULL" || [clock_port $driver] ne "clk"} continue
  set input [[$driver getInst] findITerm A]
  if {$input eq "NULL"} continue
  lappend leaves [list [$input getNet] {*}[centre_of [[$driver getInst] getBBox]]]
}
if {[llength $leaves] == 0} {
  error "the core clock has no leaf buffers"
}
foreach pin $macro_clocks {
  lassign [centre_of [$pin getBBox]] x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $pin connect $best
  set macro [plain_name [$pin getInst]]
  set name [string map {. _ [ _ ] _} $macro]
  insert_buffer -buffer_cell $::env(CTS_MACRO_BUFFER) -load_pins [get_pins $macro/$::env(MACRO_CLOCK_PIN)] \
    -location [list [microns $x] [microns $y]] -buffer_name clkbuf_macro_$name -net_name clknet_macro_$name
  puts [format "macro %s hangs on %s, %.1f um from its leaf buffer" $macro [plain_name $best] [microns $best_distance]]
}
detailed_placement

# trunk nets, from the clock ports to the last buffers ahead of the leaf clusters
# the kit's width tables allow no double width (M5 takes 0.024 or 0.12 um, M6 and M7 0.032 or 0.16 um), so the
# trunk rule doubles the spacing and keeps the least width.
create_ndr -name $::env(CTS_NDR) -spacing *2
set trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [is_leaf_net $net]} continue
  assign_ndr -ndr $::env(CTS_NDR) -net [$net getName]
  incr trunks
}
puts "trunk nets with the double rule: $trunks"

# timing with the tree
set ::env(CLOCK_TREE_BUILT) 1
read_modes
estimate_parasitics -placement
report_scenes cts_built
report_clock_arrival cts_built

repair_electrical
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold $::env(HOLD_MARGIN)
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_scenes cts
report_clock_arrival cts
report_cts -out_file $::env(BUILD)/reports/cts.tree.rpt

check_timed
check_macros
check_supplies
save_stage cts
