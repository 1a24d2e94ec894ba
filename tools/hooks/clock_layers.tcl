# trunk and leaf nets of the clock trees keep to their own layers
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set layers [expr {[is_leaf_net $net] ? $::env(CLOCK_LEAF_LAYERS) : $::env(CLOCK_TRUNK_LAYERS)}]
  set_net_routing -layers $layers [get_nets [$net getName]]
}
