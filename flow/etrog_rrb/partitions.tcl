# Partition places

# Find the partitions by master
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rrb_port"} {
    dict set partitions [$inst getName] $inst
  }
}
if {[dict size $partitions] != 8} {
  error "partitions: found [dict size $partitions] instances of rrb_port, expected 8"
}

# Lower row in R0 with the die port at the bottom, upper row in MX with it at the top
set places {}
foreach index {0 1 2 3 4 5} {
  dict set places u_port$index [list [expr {$outer_band_x + $index * $port_pitch}] $lower_y R0]
}
foreach index {6 7} {
  dict set places u_port$index [list [expr {$outer_band_x + ($index - 6) * $port_pitch}] $upper_y MX]
}

# Place each by name and lock it
dict for {name place} $places {
  lassign $place x y orient
  place_macro -macro_name $name -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -orientation $orient
  set box [[dict get $partitions $name] getBBox]
  if {[$box xMin] != $x || [$box yMin] != $y} {
    error "partitions: $name moved to ([$box xMin], [$box yMin]) from ($x, $y)"
  }
  puts [format "partitions: %s at (%.3f, %.3f) %s" $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $orient]
}

# Check that every signal pin of every partition sits on a track of its layer
set off_track 0
dict for {name inst} $partitions {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set box [$iterm getBBox]
    set grid [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "VERTICAL"} {
      lassign [$grid getGridPatternX 0] origin count step
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    } else {
      lassign [$grid getGridPatternY 0] origin count step
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {($centre - $origin) % $step} {
      incr off_track
    }
  }
}
if {$off_track} {
  error "partitions: $off_track partition pin shapes are off the top's tracks"
}
puts "partitions: every signal pin is on a track"
