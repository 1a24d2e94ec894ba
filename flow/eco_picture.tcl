# the ECO layout with only the wiring of the metal-only change's nets drawn over the cells; the other nets' wires are
# taken out of the database in memory alone, which is never written
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set keep [dict create]
set names [open $::env(PICTURE_NETS)]
while {[gets $names name] >= 0} {
  if {$name eq ""} { continue }
  if {[$block findNet $name] eq "NULL"} {
    puts "eco-picture: net $name is not in the layout"
    exit 1
  }
  dict set keep $name 1
}
close $names

set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [dict exists $keep [$net getName]]} { continue }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "eco-picture: [dict size $keep] nets drawn, the wires of $removed others left out"

save_image -resolution $::env(PICTURE_RESOLUTION) -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(PICTURE_PNG)
