# rrb_port pin placement

source flow/common/kit.tcl
set_thread_count $::env(FLOW_THREADS)
set build $::env(PORT_BUILD)

read_db $build/macros.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collect ports by base name, buses in bit order
proc ports {args} {
    set found {}
    foreach name $args {
        set bits {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[$bterm getName] eq $name} {
                lappend bits [list -1 $name]
            } elseif {[regexp "^$name\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} {
                lappend bits [list $bit [$bterm getName]]
            }
        }
        if {![llength $bits]} {
            error "rrb_port pins: no port matches $name"
        }
        foreach bit [lsort -integer -index 0 $bits] {
            lappend found [lindex $bit 1]
        }
    }
    return $found
}

set die_port [ports dp_valid dp_ready dp_first dp_last dp_die dp_tag dp_data]
set frame_data [ports fb_data]
set frame_low [lrange $frame_data 0 127]
set frame_high [lrange $frame_data 128 end]
set control_left [ports fb_valid fb_first fb_last fb_poison ar_frames ar_beats ar_beats_next ar_unacked ar_grant \
    rp_valid rp_nak rp_oldest rp_seq]
set control_right [ports cf_port_id cf_enable cf_inject st_frame st_rewind st_ecc_corrected st_ecc_uncorrected \
    st_dp_error st_ack_error scan_en scan_in scan_out rst_n]

# Stop on a port that no group names
set grouped [concat clk $die_port $frame_low $frame_high $control_left $control_right]
foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni $grouped} {
        error "rrb_port pins: [$bterm getName] belongs to no pin group"
    }
}

# Fix clk at the centre of the inner edge, on an M5 track
set track_offset 0.012
set track_pitch 0.048
set centre [expr {double([[$block getDieArea] dx]) / $dbu / 2}]
set clk_x [expr {$track_offset + floor(($centre - $track_offset) / $track_pitch) * $track_pitch}]
set die_height [expr {double([[$block getDieArea] dy]) / $dbu}]
place_pin -pin_name clk -layer M5 -location [list $clk_x $die_height] -pin_size {0.024 0.234} -force_to_die_boundary

# Put the die port on the outer edge, the bottom in R0
set_io_pin_constraint -pin_names $die_port -region bottom:28-40 -group -order

# Put the frame bus across the inner edge, bit 0 at the left, and the arbiter,
# replay, configuration, status, scan and reset pins on both sides of clk
set_io_pin_constraint -pin_names $frame_low -region top:1-26 -group -order
set_io_pin_constraint -pin_names $control_left -region top:26.2-33.9 -group -order
set_io_pin_constraint -pin_names $control_right -region top:34.1-40.8 -group -order
set_io_pin_constraint -pin_names $frame_high -region top:41-67 -group -order

# Place the pins on M5, four tracks apart
puts "rrb_port pins: placing [llength [$block getBTerms]] pins"
place_pins -hor_layers M4 -ver_layers M5 -min_distance 4 -min_distance_in_tracks \
    -write_pin_placement $build/rrb_port.pins.tcl

# Report each edge
set edges {bottom 0 top 0 left 0 right 0}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
        set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
        if {$y < 1} {
            dict incr edges bottom
        } elseif {$y > $die_height - 1} {
            dict incr edges top
        } elseif {$x < 1} {
            dict incr edges left
        } else {
            dict incr edges right
        }
    }
}
puts "rrb_port pins: $edges"
puts "rrb_port pins: clk at ([format %.3f $clk_x], $die_height)"

write_db $build/pins.odb
puts "rrb_port pins: wrote $build/pins.odb and $build/rrb_port.pins.tcl"
