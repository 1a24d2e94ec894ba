# deliberate test bug: two padded neighbours left with one free site between them, which they would share
source flow/common.tcl
read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]

proc is_padded {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE" && [signal_pin_count $master] >= $::env(PAD_MIN_PINS)}]
}

# single-row cells by row, fill and decaps left out since they stand only in free sites
set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced] || [$master getType] eq "CORE_SPACER"} continue
  if {[$master getHeight] != [$site getHeight]} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}

set moved ""
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  for {set index 1} {$index < [llength $cells] && $moved eq ""} {incr index} {
    lassign [lindex $cells [expr {$index - 1}]] left_x0 left_x1 left
    lassign [lindex $cells $index] x0 x1 inst
    if {$x0 - $left_x1 == 2 * $site_width && [is_padded $left] && [is_padded $inst] && ![$inst isFixed]} {
      lassign [$inst getLocation] location_x location_y
      $inst setLocation [expr {$location_x - $site_width}] $location_y
      set moved $inst
      puts [format "planted: %s moved one site towards %s at %.3f %.3f" [plain_name $inst] [plain_name $left] \
        [microns $left_x1] [microns $y]]
    }
  }
  if {$moved ne ""} break
}
if {$moved eq ""} {
  error "no two padded neighbours stand two sites apart"
}

write_db $::env(FAULT_DB).fault
file rename -force $::env(FAULT_DB).fault $::env(FAULT_DB)
