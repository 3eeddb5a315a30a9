# Wires kept by an ECO round

# Each net's routed length in a database
proc wires {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set result {}
  foreach net [[[$db getChip] getBlock] getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} { dict set result [$net getName] none; continue }
    dict set result [$net getName] [$wire length]
  }
  return $result
}

set before [wires $::env(WIRES_BEFORE)]
set after [wires $::env(WIRES_AFTER)]

# Nets that the round's report names as rerouted
set touched {}
set channel [open $::env(WIRES_REPORT)]
foreach line [split [read $channel] \n] {
  if {[regexp {^net (\S+)$} $line -> name]} { dict set touched $name 1 }
  if {[regexp {routed again$} $line]} { regexp {, (\S+) routed again} $line -> name; dict set touched $name 1 }
}
close $channel

# Compare every other net
set same 0; set changed {}; set ctouched 0
dict for {name wire} $before {
  if {![dict exists $after $name]} continue
  if {[dict exists $touched $name]} { incr ctouched; continue }
  if {[dict get $after $name] eq $wire} { incr same } else { lappend changed $name }
}
puts "wires: [dict size $touched] touched nets, $same other nets with the same wire, [llength $changed] other nets whose wire changed: [lrange $changed 0 9]"
