# etrog_rrb abstract read-back

if {![info exists ::env(KIT_LIB_DIR)]} {
  set ::env(KIT_LIB_DIR) build/rrb_port/lib
}
source flow/common/kit.tcl
set lef $::env(CHECK_LEF)
set def $::env(CHECK_DEF)
set port_lef $::env(CHECK_PORT_LEF)
foreach file [list $lef $def $port_lef] {
  if {![file isfile $file]} {
    puts "abstract_check: FAIL $file is missing"
    exit 1
  }
}

# Read the abstract beside the design that it stands for
puts "abstract_check: reading $lef and $def"
kit_read_lef
read_lef $port_lef
read_lef $lef
read_def $def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set master [[ord::get_db] findMaster etrog_rrb]
if {$master eq "NULL"} {
  puts "abstract_check: FAIL $lef has no macro etrog_rrb"
  exit 1
}
set faults {}

# Report a fault, printing the first few of each kind
proc fault {kind message} {
  global faults
  dict incr faults $kind
  if {[dict get $faults $kind] <= 5} {
    puts "abstract_check: $message"
  }
}

# Compare the size with the die
set die [$block getDieArea]
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  fault size [format "SIZE %.3f x %.3f um differs from the die of %.3f x %.3f um" \
    [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] \
    [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
}

# Find the notch by the design's placement blockage
set blockages [$block getBlockages]
if {[llength $blockages] != 1} {
  puts "abstract_check: FAIL $def has [llength $blockages] placement blockages, expected the notch alone"
  exit 1
}
set notch [[lindex $blockages 0] getBBox]
set notch_box [list [$notch xMin] [$notch yMin] [$notch xMax] [$notch yMax]]

# Subtract one rectangle from each of a list of rectangles
proc subtract {pieces cut} {
  lassign $cut cx1 cy1 cx2 cy2
  set left {}
  foreach piece $pieces {
    lassign $piece x1 y1 x2 y2
    if {$cx1 >= $x2 || $cx2 <= $x1 || $cy1 >= $y2 || $cy2 <= $y1} {
      lappend left $piece
      continue
    }
    if {$cx1 > $x1} { lappend left [list $x1 $y1 $cx1 $y2] }
    if {$cx2 < $x2} { lappend left [list $cx2 $y1 $x2 $y2] }
    set mx1 [expr {max($x1, $cx1)}]
    set mx2 [expr {min($x2, $cx2)}]
    if {$cy1 > $y1} { lappend left [list $mx1 $y1 $mx2 $cy1] }
    if {$cy2 < $y2} { lappend left [list $mx1 $cy2 $mx2 $y2] }
  }
  return $left
}

# Check that the obstructions cover the notch on every routing layer
set covered {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set open [list $notch_box]
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $layer} {
      set open [subtract $open [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }
  if {[llength $open]} {
    set area 0.0
    foreach piece $open {
      lassign $piece x1 y1 x2 y2
      set area [expr {$area + [ord::dbu_to_microns [expr {$x2 - $x1}]] * [ord::dbu_to_microns [expr {$y2 - $y1}]]}]
    }
    fault notch [format "the notch is open on %s over %.1f um2" [$layer getName] $area]
  } else {
    lappend covered [$layer getName]
  }
}
puts "abstract_check: notch covered on [join $covered {, }]"

# Shapes of a pin as sorted {layer x1 y1 x2 y2} items
proc shapes {boxes} {
  set items {}
  foreach box $boxes {
    lappend items [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $items]
}

# Compare each signal port of the design with its pin in the abstract
set ports 0
set on_notch 0
set names {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr ports
  set name [$bterm getName]
  dict set names $name 1
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    fault pins "$name has no PIN"
    continue
  }
  if {[$mterm getIoType] ne [$bterm getIoType]} {
    fault pins "$name is [$mterm getIoType] in the abstract and [$bterm getIoType] in the design"
  }
  set design {}
  foreach bpin [$bterm getBPins] {
    lappend design {*}[shapes [$bpin getBoxes]]
  }
  set abstract {}
  foreach mpin [$mterm getMPins] {
    lappend abstract {*}[shapes [$mpin getGeometry]]
  }
  if {[lsort $design] ne [lsort $abstract]} {
    fault pins "$name is at $abstract in the abstract and at $design in the design (layer, dbu)"
    continue
  }

  # Each pin must lie on a die edge or on an inner edge of the notch
  foreach item $design {
    lassign $item layer x1 y1 x2 y2
    if {($x2 == [$notch xMin] && $y1 >= [$notch yMin]) || ($y2 == [$notch yMin] && $x1 >= [$notch xMin])} {
      incr on_notch
    } elseif {$x1 != [$die xMin] && $y1 != [$die yMin] && $x2 != [$die xMax] && $y2 != [$die yMax]} {
      fault edges "$name at $item is on neither a die edge nor the notch"
    }
  }
}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND} && ![dict exists $names [$mterm getName]]} {
    fault pins "PIN [$mterm getName] is not a port of the design"
  }
}
puts "abstract_check: $ports signal ports compared, $on_notch pins on the notch's inner edges"

# Bumps of the grid as {net {x y ...}} in database units, one a bump
if {[catch {exec python3 scripts/bump_sources.py $def 2> /dev/null} sources]} {
  puts "abstract_check: FAIL scripts/bump_sources.py did not run on $def: $sources"
  exit 1
}
set bumps {}
set net ""
foreach line [split $sources \n] {
  if {[regexp {^sources\.(\S+) = \[} $line -> net]} {
    continue
  }
  set points {}
  foreach {-> x y} [regexp -all -inline {\["M9", ([-0-9.]+), ([-0-9.]+)\]} $line] {
    lappend points [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  }
  if {[llength $points]} {
    lappend bumps [list $net $points]
  }
}
if {![llength $bumps]} {
  puts "abstract_check: FAIL no bump in the output of scripts/bump_sources.py"
  exit 1
}

# Check that each bump lands on a port of its own net on M9, every point of
# it inside that port and none inside a port of the other net
proc inside {x y boxes} {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 1
    }
  }
  return 0
}
set supply_ports {}
foreach net {VDD VSS} {
  set mterm [$master findMTerm $net]
  if {$mterm eq "NULL"} {
    fault supply "the abstract has no PIN $net"
    continue
  }
  set index 0
  foreach mpin [$mterm getMPins] {
    set boxes {}
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M9"} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set supply_ports $net $index $boxes
    incr index
  }
}
set landed {}
foreach bump $bumps {
  lassign $bump net points
  set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
  set where [format "(%.3f, %.3f)" [ord::dbu_to_microns [lindex $points 0]] [ord::dbu_to_microns [lindex $points 1]]]
  set found ""
  if {[dict exists $supply_ports $net]} {
    dict for {index boxes} [dict get $supply_ports $net] {
      set all 1
      foreach {x y} $points {
        if {![inside $x $y $boxes]} {
          set all 0
          break
        }
      }
      if {$all} {
        set found $index
        break
      }
    }
  }
  if {$found eq ""} {
    fault supply "the $net bump with its first point at $where um has no $net port on M9 under it"
    continue
  }
  dict lappend landed $net $found
  if {[dict exists $supply_ports $other]} {
    dict for {index boxes} [dict get $supply_ports $other] {
      foreach {x y} $points {
        if {[inside $x $y $boxes]} {
          fault supply "the $net bump at $where um lands on a $other port"
          break
        }
      }
    }
  }
}
foreach net {VDD VSS} {
  set ports_of_net [expr {[dict exists $supply_ports $net] ? [dict size [dict get $supply_ports $net]] : 0}]
  set bumps_of_net [expr {[dict exists $landed $net] ? [llength [lsort -unique [dict get $landed $net]]] : 0}]
  if {$ports_of_net != $bumps_of_net} {
    fault supply "$net has $ports_of_net ports and $bumps_of_net bumps that land on one"
  }
  puts "abstract_check: $net, $bumps_of_net bumps on $ports_of_net M9 ports"
}

if {[dict size $faults]} {
  puts "abstract_check: FAIL $lef, [join [lmap {kind count} $faults {string cat "$count " $kind}] {, }] faults"
  exit 1
}
puts [format "abstract_check: PASS %s, %.3f x %.3f um, notch blocked on %d routing layers, %d signal pins, %d bumps" \
  $lef [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] [llength $covered] $ports [llength $bumps]]
