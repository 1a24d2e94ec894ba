source flow/common.tcl
open_stage $::env(BUILD)/spares.odb
set block [ord::get_db_block]
set db [ord::get_db]

# every rising-edge flop without a reset pin becomes the scan flop of the same drive. The flops with an asynchronous
# reset (reset synchronizers and stretch counters) have no scan twin and stay out of the chains.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_(ASAP7_75t_\w+)$} $name -> drive flavour]} {
    if {[regexp {^DFFASRHQN} $name]} {
      dict incr kept $name
    } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
      error "[plain_name $inst] is a $name, which has no scan twin"
    }
    continue
  }
  set twin [$db findMaster SDFHx${drive}_$flavour]
  set inst_name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set origin [$inst getOrigin]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $inst_name]
  # a spare flop keeps its place
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan_flop setOrient $orient
    $scan_flop setOrigin {*}$origin
    $scan_flop setPlacementStatus $status
  }
  foreach {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  # each scan input reads its own flop until the chains are stitched, so that it is timed in between
  set output [$scan_flop findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "${inst_name}_scan"]
  }
  [$scan_flop findITerm SI] connect [$output getNet]
  incr swapped
}

file mkdir $::env(BUILD)/reports
set report [open $::env(BUILD)/reports/scan_swap.rpt w]
puts $report "scan_flops $swapped"
dict for {name count} $kept {
  puts $report "kept $name $count"
}
close $report
puts "swapped $swapped flops, kept [dict values $kept]"

check_supplies
save_stage scan_swap
