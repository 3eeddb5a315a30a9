# Mirroring in a session of its own
#
# optimize_mirroring breaks ties between nets of equal wire length by their
# address in memory. After the multithreaded repairs of a stage, those
# addresses differ from run to run: r27's partition mirrored 6,035 cells where
# eight other builds of the same input mirrored 6,034, and two of three
# reruns of r27's place stage gave one result and the third the other, with
# everything before the mirroring the same. In a new single-threaded session
# that only reads the database and mirrors, six runs gave one result. So a
# stage writes its database, a child openroad mirrors it, and the stage sets
# the orientation and origin of each cell that the child changed.

proc mirror_in_own_session {build tag} {
  set before $build/${tag}_unmirrored.odb
  set changes $build/${tag}_mirrored.txt
  write_db $before
  set log $build/logs/${tag}_mirror.log
  if {[catch {exec env MIRROR_IN=$before MIRROR_OUT=$changes openroad -no_init -threads 1 -exit \
                flow/common/mirror_session.tcl > $log 2>@1} message]} {
    error "mirror: the mirroring session failed ($message); see $log"
  }
  set count [mirror_apply $changes]
  file delete $before $changes
  puts "mirror: $count cells mirrored in a session of their own"
  return $count
}

# Set the orientation and origin of each cell listed in a file of the
# mirroring session; a line that is not four fields, an instance that is not
# in the block, or a file without its end line fails
proc mirror_apply {changes} {
  set block [ord::get_db_block]
  set channel [open $changes]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  if {[lindex $lines end] ne "end"} {
    error "mirror: $changes does not end with its end line"
  }
  set count 0
  foreach line [lrange $lines 0 end-1] {
    if {[catch {llength $line} fields] || $fields != 4} {
      error "mirror: unparsed line in $changes: $line"
    }
    lassign $line name orient x y
    if {![string is integer -strict $x] || ![string is integer -strict $y]} {
      error "mirror: unparsed line in $changes: $line"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "mirror: no instance $name in the block"
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    incr count
  }
  return $count
}
