# etrog_rrb pin placement

source flow/etrog_rrb/setup.tcl
load_stage $::env(TOP_BUILD)/2_floorplan.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set pin_length [ord::microns_to_dbu 0.234]

# Find the notch by its placement blockage
set notch [[lindex [$block getBlockages] 0] getBBox]
set notch_x [$notch xMin]
set notch_y [$notch yMin]

# Track of a layer nearest a coordinate, at or beyond it in the given direction
proc track {layer coordinate {direction 1}} {
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set steps [expr {($coordinate - $origin) / double($step)}]
  set steps [expr {$direction > 0 ? ceil($steps) : floor($steps)}]
  return [expr {$origin + int($steps) * $step}]
}

# Ports of a bus in bit order, or a single port
proc ports {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getName] eq $name} {
      return [list $bterm]
    }
    if {[regexp "^$name\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} {
      lappend bits [list $bit $bterm]
    }
  }
  if {![llength $bits]} {
    error "pins: no port $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Draw a pin by odb, for the edges that the die outline does not have
proc draw_pin {bterm layer x1 y1 x2 y2} {
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
  $bpin setPlacementStatus FIRM
}

set placed {}

# Die ports beside each partition's die-port edge, each pin at the x of the
# partition pin that it feeds: the bottom edge for the lower row, the top edge
# for the upper row
set m5 [$tech findLayer M5]
set m5_width [$m5 getWidth]
for {set index 0} {$index < 8} {incr index} {
  set partition [$block findInst u_port$index]
  set y [expr {$index < 6 ? 0 : [$die yMax]}]
  set count 0
  foreach bterm [$block getBTerms] {
    if {![string match dp${index}_* [$bterm getName]]} {
      continue
    }
    set x ""
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm getInst] eq $partition} {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
    if {$x eq ""} {
      error "pins: [$bterm getName] does not reach u_port$index"
    }
    place_pin -pin_name [$bterm getName] -layer M5 \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -pin_size [list [ord::dbu_to_microns $m5_width] [ord::dbu_to_microns $pin_length]] \
      -force_to_die_boundary
    lappend placed [$bterm getName]
    incr count
  }
  puts "pins: $count die-port pins of u_port$index on the [expr {$index < 6 ? {bottom} : {top}}] edge"
}

# Link output on the notch's inner horizontal edge, from the corner outwards,
# four M5 tracks apart
set lk_ports {}
foreach name {lk_valid lk_first lk_last lk_poison lk_init lk_data} {
  lappend lk_ports {*}[ports $name]
}
set pitch [expr {4 * [$m5 getPitchX]}]
set x [track $m5 [expr {$notch_x + [ord::microns_to_dbu 1.0]}]]
set first $x
foreach bterm $lk_ports {
  draw_pin $bterm $m5 [expr {$x - $m5_width / 2}] [expr {$notch_y - $pin_length}] \
    [expr {$x + $m5_width / 2}] $notch_y
  lappend placed [$bterm getName]
  incr x $pitch
}
puts [format "pins: %d link pins on y = %.3f from x = %.3f to %.3f" [llength $lk_ports] \
  [ord::dbu_to_microns $notch_y] [ord::dbu_to_microns $first] [ord::dbu_to_microns [expr {$x - $pitch}]]]

# Acknowledge input on the notch's inner vertical edge, upwards from the corner
set m4 [$tech findLayer M4]
set m4_width [$m4 getWidth]
set ak_ports [concat [ports ak_valid] [ports ak_data]]
set pitch [expr {4 * [$m4 getPitchY]}]
set y [track $m4 [expr {$notch_y + [ord::microns_to_dbu 1.0]}]]
foreach bterm $ak_ports {
  draw_pin $bterm $m4 [expr {$notch_x - $pin_length}] [expr {$y - $m4_width / 2}] \
    $notch_x [expr {$y + $m4_width / 2}]
  lappend placed [$bterm getName]
  incr y $pitch
}
puts [format "pins: %d acknowledge pins on x = %.3f up to y = %.3f" [llength $ak_ports] \
  [ord::dbu_to_microns $notch_x] [ord::dbu_to_microns [expr {$y - $pitch}]]]

# Clock root at the notch's inner corner, on M7 for the H-tree trunk
set m7 [$tech findLayer M7]
set x [track $m7 [expr {$notch_x + [ord::microns_to_dbu 0.5]}] -1]
draw_pin [$block findBTerm clk] $m7 [expr {$x - [$m7 getWidth] / 2}] [expr {$notch_y - $pin_length}] \
  [expr {$x + [$m7 getWidth] / 2}] $notch_y
lappend placed clk
puts [format "pins: clk at (%.3f, %.3f) on M7" [ord::dbu_to_microns $x] [ord::dbu_to_microns $notch_y]]

# APB, resets and scan on the left edge in the spine, centred on it,
# five M4 tracks apart
set lower_top [[[$block findInst u_port0] getBBox] yMax]
set upper_bottom [[[$block findInst u_port6] getBBox] yMin]
set spine_ports {}
foreach name {scan_en scan_in scan_out core_rst_n presetn pclk paddr psel penable pwrite pwdata prdata pready pslverr} {
  lappend spine_ports {*}[ports $name]
}
set pitch [expr {5 * [$m4 getPitchY]}]
set span [expr {([llength $spine_ports] - 1) * $pitch}]
set y [track $m4 [expr {($lower_top + $upper_bottom - $span) / 2}]]
set first $y
if {$y - $m4_width < $lower_top || $y + $span + $m4_width > $upper_bottom} {
  error "pins: [llength $spine_ports] pins do not fit the spine"
}
foreach bterm $spine_ports {
  place_pin -pin_name [$bterm getName] -layer M4 \
    -location [list 0 [ord::dbu_to_microns $y]] \
    -pin_size [list [ord::dbu_to_microns $pin_length] [ord::dbu_to_microns $m4_width]] \
    -force_to_die_boundary
  lappend placed [$bterm getName]
  incr y $pitch
}
puts [format "pins: %d APB, reset and scan pins on x = 0 from y = %.3f to %.3f" [llength $spine_ports] \
  [ord::dbu_to_microns $first] [ord::dbu_to_microns [expr {$y - $pitch}]]]

# Check that every port has exactly one pin, on a track, inside the die
set faults 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    puts "pins: [$bterm getName] has [llength $bpins] pins"
    incr faults
    continue
  }
  foreach box [[lindex $bpins 0] getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getDirection] eq "VERTICAL"} {
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    } else {
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[track $layer $centre] != $centre} {
      puts "pins: [$bterm getName] is off the [$layer getName] tracks"
      incr faults
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      puts "pins: [$bterm getName] leaves the die"
      incr faults
    }
    if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
      puts "pins: [$bterm getName] enters the notch"
      incr faults
    }
  }
}
if {$faults} {
  error "pins: $faults pin faults"
}
puts "pins: [llength $placed] pins placed, each on a track and outside the notch"

save_stage 3_pins
