source flow/common.tcl
open_stage $::env(BUILD)/floorplan.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails, M5 and M6 straps over cells and macros, M8 and M9 as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins [env_list SUPPLY_PIN_LAYERS]
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(M5_PITCH) -offset $::env(M5_OFFSET)
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(M6_PITCH) -offset $::env(M6_OFFSET)

# M7 straps
# each is one track wide and stands on the middle track of a group, two tracks from the reserved ones, since the
# vias on it are wider than the track. VDD and VSS take neighbouring groups, and the pitch is whole groups.
set m7_tracks [[$block findTrackGrid [$tech findLayer M7]] getGridX]
set first_track [microns [lindex $m7_tracks 0]]
set track_step [expr {[microns [lindex $m7_tracks 1]] - $first_track}]
set group [expr {$::env(TRACK_GROUP) * $track_step}]
if {abs($::env(M7_PITCH) / $group - round($::env(M7_PITCH) / $group)) > 1e-6} {
  error "the M7 strap pitch $::env(M7_PITCH) is no whole number of track groups"
}
set core_x [microns [[$block getCoreArea] xMin]]
set offset [expr {fmod($first_track + 2 * $track_step - $core_x, $group)}]
if {$offset < 0} {
  set offset [expr {$offset + $group}]
}
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing [expr {$group - 0.032}] \
  -pitch $::env(M7_PITCH) -offset $offset

# M8 and M9 straps, the supply pins
# A vertical strap must stand at the same place and on the same net in R0 and MY, so VSS and VDD alternate at half
# the pitch from a VSS strap at each end, an odd number in all, centred on the die. An even count, or VDD and VSS
# in pairs, would trade nets in a mirrored copy. The core is whole sites wide and sits off the die's centre line,
# so the nearer core edge sets how many straps fit.
set die [$block getDieArea]
set core [$block getCoreArea]
set strap_width [um $::env(TOP_STRAP_WIDTH)]
foreach layer [env_list SUPPLY_PIN_LAYERS] {
  set pitch [um $::env(${layer}_PITCH)]
  if {[[$tech findLayer $layer] getDirection] ne "VERTICAL"} {
    add_pdn_stripe -grid core -layer $layer -width $::env(TOP_STRAP_WIDTH) -spacing $::env(TOP_STRAP_SPACING) \
      -pitch $::env(${layer}_PITCH) -offset $::env(${layer}_OFFSET)
    continue
  }
  if {[$die dx] % 2 || $pitch % 2 || $strap_width % 2} {
    error "$layer straps can't be centred on a die [microns [$die dx]] um wide at a pitch of [microns $pitch] um"
  }
  set step [expr {$pitch / 2}]
  set centre [expr {([$die xMin] + [$die xMax]) / 2}]
  set reach [expr {min($centre - [$core xMin], [$core xMax] - $centre) - $strap_width / 2}]
  set side_count [expr {$reach / $step}]
  set first [expr {$centre - $side_count * $step}]
  add_pdn_stripe -grid core -layer $layer -nets VSS -width $::env(TOP_STRAP_WIDTH) -pitch [microns $pitch] \
    -offset [microns [expr {$first - [$core xMin]}]] -number_of_straps [expr {$side_count + 1}]
  add_pdn_stripe -grid core -layer $layer -nets VDD -width $::env(TOP_STRAP_WIDTH) -pitch [microns $pitch] \
    -offset [microns [expr {$first + $step - [$core xMin]}]] -number_of_straps $side_count
  puts "$layer straps: [expr {2 * $side_count + 1}] centred on x = [microns $centre] um, every [microns $step] um"
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# cut pitches that keep the stacked cuts apart by the deck's spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM supply pins on M4
# each macro draws up to 11 mA, so it gets M5 straps of its own at five times the core density, each joined to the
# M6 straps above; the core's M5 alone left the predicate table 6% down on VDD.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [env_list MACROS] \
  -orient {R0 MY} -halo [list $::env(MACRO_HALO_X) $::env(MACRO_HALO_Y) $::env(MACRO_HALO_X) $::env(MACRO_HALO_Y)]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(MACRO_M5_PITCH) \
  -offset $::env(M5_OFFSET)
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
save_stage pdn
