# Mirroring session of flow/common/mirror.tcl: reads the database, mirrors,
# and writes the name, orientation and origin of each cell that changed,
# then the line 'end'

read_db $::env(MIRROR_IN)
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getOrient] {*}[$inst getLocation]]
}
optimize_mirroring
set channel [open $::env(MIRROR_OUT) w]
set count 0
foreach inst [$block getInsts] {
  set now [list [$inst getOrient] {*}[$inst getLocation]]
  if {$now ne [dict get $before [$inst getName]]} {
    puts $channel [list [$inst getName] {*}$now]
    incr count
  }
}
puts $channel end
close $channel
puts "mirror session: $count cells changed"
