# deliberate test bug: the net from the clk port gets a 2 um wire on M3, away from its pins
source flow/common.tcl
read_db $::env(FAULT_DB)
set block [ord::get_db_block]

set port [$block findBTerm clk]
set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
if {$net eq "NULL" || [$net getWire] eq "NULL"} {
  error "the clk port has no routed net to damage"
}
set box [[$net getWire] getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [expr {([$box yMin] + [$box yMax]) / 2}]
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath [[ord::get_db_tech] findLayer M3] ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + [um 2.0]}] $y
$encoder end
puts [format "planted: M3 wire on %s from %.3f %.3f" [$net getName] [microns $x] [microns $y]]

# written beside the database and renamed over it, so that a linked database is replaced, not written through
write_db $::env(FAULT_DB).fault
file rename -force $::env(FAULT_DB).fault $::env(FAULT_DB)
