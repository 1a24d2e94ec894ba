read_db $::env(DECAP_DB)

set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict incr counts [[$inst getMaster] getName]
}

set file [open $::env(DECAP_COUNTS) w]
dict for {master count} $counts {
  puts $file "$master $count"
}
close $file
puts "masters counted: [dict size $counts]"
