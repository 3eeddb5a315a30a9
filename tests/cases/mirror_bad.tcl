# Bad inputs of the mirroring helper (flow/common/mirror.tcl): each change
# file below must stop mirror_apply, and a good one must set the cell
# Reads MIRROR_TEST_DB, writes into MIRROR_TEST_DIR

source flow/common/mirror.tcl
read_db $::env(MIRROR_TEST_DB)
set dir $::env(MIRROR_TEST_DIR)
set block [ord::get_db_block]
set inst ""
foreach candidate [$block getInsts] {
  if {![[$candidate getMaster] isBlock] && [$candidate getPlacementStatus] eq "PLACED"} {
    set inst $candidate
    break
  }
}
if {$inst eq ""} {
  puts "mirror_bad: FAIL no placed cell in $::env(MIRROR_TEST_DB)"
  exit 1
}
set name [$inst getName]
lassign [$inst getLocation] x y
set flipped [dict get {R0 MY MY R0 MX R180 R180 MX} [$inst getOrient]]

proc write_changes {path lines} {
  set channel [open $path w]
  puts $channel [join $lines \n]
  close $channel
}

set failures 0
foreach {case lines expected} [list \
    "no end line" [list [list $name $flipped $x $y]] "does not end with its end line" \
    "three fields" [list [list $name $flipped $x] end] "unparsed line" \
    "origin not a number" [list [list $name $flipped $x y0] end] "unparsed line" \
    "unknown instance" [list [list no_such_cell $flipped $x $y] end] "no instance no_such_cell"] {
  set path $dir/[string map {" " _} $case].txt
  write_changes $path $lines
  if {![catch {mirror_apply $path} message]} {
    puts "mirror_bad: FAIL mirror_apply took the file with $case"
    incr failures
  } elseif {[string first $expected $message] < 0} {
    puts "mirror_bad: FAIL $case stopped with '$message', not '$expected'"
    incr failures
  } else {
    puts "mirror_bad: $case stopped it: $message"
  }
}

# A good file sets the cell
set path $dir/good.txt
write_changes $path [list [list $name $flipped $x $y] end]
if {[catch {mirror_apply $path} count] || $count != 1 || [$inst getOrient] ne $flipped} {
  puts "mirror_bad: FAIL the good file did not set $name to $flipped"
  incr failures
} else {
  puts "mirror_bad: the good file set $name to $flipped"
}
if {$failures} {
  exit 1
}
puts "mirror_bad: every bad change file stopped mirror_apply"
