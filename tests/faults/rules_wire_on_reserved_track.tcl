# deliberate test bug: a signal net gets a 3 um M7 wire along the reserved track nearest the core centre
source flow/common.tcl
read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]

set grid [[$block findTrackGrid $m7] getGridX]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set track ""
for {set index 0} {$index < [llength $grid]} {incr index $::env(TRACK_GROUP)} {
  set x [lindex $grid $index]
  if {$track eq "" || abs($x - $centre_x) < abs($track - $centre_x)} {
    set track $x
  }
}

set victim ""
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set victim $net
    break
  }
}
if {$track eq "" || $victim eq ""} {
  error "no M7 track grid or no routed signal net"
}
set encoder [odb::dbWireEncoder]
$encoder append [$victim getWire]
$encoder newPath $m7 ROUTED
$encoder addPoint $track $centre_y
$encoder addPoint $track [expr {$centre_y + [um 3.0]}]
$encoder end
puts [format "planted: M7 wire of %s on the reserved track at %.3f um" [$victim getName] [microns $track]]

write_db $::env(FAULT_DB).fault
file rename -force $::env(FAULT_DB).fault $::env(FAULT_DB)
