# Floorplan of etrog_rrb

source flow/etrog_rrb/setup.tcl
load_stage $::env(TOP_BUILD)/1_synth.v
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Snap a length in um to a grid in database units
proc snap {length grid {direction round}} {
  set units [ord::microns_to_dbu $length]
  return [expr {int([tcl::mathfunc::$direction [expr {double($units) / $grid}]]) * $grid}]
}

proc gcd {a b} {
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}

# Partition outline and pin layers from its abstract
set port_master [[ord::get_db] findMaster rrb_port]
set port_width [$port_master getWidth]
set port_height [$port_master getHeight]
set pin_layers {}
foreach mterm [$port_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict set pin_layers [[$box getTechLayer] getName] 1
    }
  }
}
puts "floorplan: rrb_port is [ord::dbu_to_microns $port_width] x [ord::dbu_to_microns $port_height] um,\
  pins on [join [dict keys $pin_layers] {, }]"

# Put origins on a site and on the vertical tracks of the pin layers, so
# that the pins on the short edges meet the top's tracks in R0 and MX alike
set tap_master [[ord::get_db] findMaster $kit_tap_cell]
set site [$tap_master getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set x_grid $site_width
foreach name [dict keys $pin_layers] {
  set layer [$tech findLayer $name]
  if {[$layer getDirection] eq "VERTICAL"} {
    set pitch [$layer getPitchX]
    set x_grid [expr {$x_grid * $pitch / [gcd $x_grid $pitch]}]
  }
}
puts "floorplan: origin grid [ord::dbu_to_microns $x_grid] um by one row"

# Margins and channels
# The outer band holds the die ports' buffers and taps. The spine holds the
# top's logic, the OR tree and the clock trunk.
set outer_band_x [snap 5.0 $x_grid]
set outer_band_y [snap 5.0 $row_height]
set channel [expr {[snap [expr {[ord::dbu_to_microns $port_width] + 8.0}] $x_grid] - $port_width}]
set spine [snap 30.0 $row_height]
set notch_gap 10.0

# Die from the two rows of partitions
set port_pitch [expr {$port_width + $channel}]
set die_width [expr {2 * $outer_band_x + 5 * $port_pitch + $port_width}]
set lower_y $outer_band_y
set upper_y [expr {$lower_y + $port_height + $spine}]
set die_height [expr {$upper_y + $port_height + $outer_band_y}]

# Notch for the host-link PHY, beside u_port7
set notch_x [snap [expr {[ord::dbu_to_microns [expr {$outer_band_x + $port_pitch + $port_width}]] + $notch_gap}] $site_width ceil]
set notch_y $upper_y
puts [format "floorplan: die %.3f x %.3f um, notch corner (%.3f, %.3f), channel %.3f, spine %.3f" \
  [ord::dbu_to_microns $die_width] [ord::dbu_to_microns $die_height] \
  [ord::dbu_to_microns $notch_x] [ord::dbu_to_microns $notch_y] \
  [ord::dbu_to_microns $channel] [ord::dbu_to_microns $spine]]

# Keep rows and supply straps two rows clear of every edge that carries pins
set pin_band [expr {2 * $row_height}]

# Rectangular die and L-shaped core, with no rows in the notch
set die_outline [list 0 0 $die_width 0 $die_width $die_height 0 $die_height]
set left $pin_band
set bottom $pin_band
set right [expr {$die_width - $pin_band}]
set top [expr {$die_height - $pin_band}]
set notch_left [expr {$notch_x - $pin_band}]
set notch_bottom [expr {$notch_y - $pin_band}]
set core_outline [list $left $bottom $right $bottom $right $notch_bottom \
  $notch_left $notch_bottom $notch_left $top $left $top]
initialize_floorplan -site [$site getName] \
  -die_area [lmap value $die_outline {ord::dbu_to_microns $value}] \
  -core_area [lmap value $core_outline {ord::dbu_to_microns $value}]
source $kit_dir/openRoad/make_tracks.tcl

# Route signals up to M7; M8 and M9 carry power only
kit_set_layers M7

# Block the notch on every layer
set notch [odb::dbBlockage_create $block $notch_x $notch_y $die_width $die_height]
set blocked {}
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer $notch_x $notch_y $die_width $die_height
    lappend blocked [$layer getName]
  }
}
puts "floorplan: notch blocked for placement and on [join $blocked {, }]"

# Place the partitions
source flow/etrog_rrb/partitions.tcl

# Insert taps and end caps, cutting rows around the partitions
set halo [expr {4 * $row_height}]
tapcell -distance 25 \
  -tapcell_master [$tap_master getName] -endcap_master [$tap_master getName] \
  -halo_width_x [ord::dbu_to_microns $halo] -halo_width_y [ord::dbu_to_microns $halo]

# Check that nothing stands in the notch
set stray 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
    incr stray
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
    incr stray
  }
}
if {$stray} {
  error "floorplan: $stray rows or cells reach into the notch"
}
puts "floorplan: [llength [$block getRows]] rows, none in the notch"

save_stage 2_floorplan
