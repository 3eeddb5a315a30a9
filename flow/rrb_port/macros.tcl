# rrb_port macro placement

source flow/common/kit.tcl
set_thread_count $::env(FLOW_THREADS)
set build $::env(PORT_BUILD)

read_db $build/floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# Find the ring macros by master
set payload {}
set check {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    switch [[$inst getMaster] getName] {
        fakeram_256x64 { lappend payload $inst }
        fakeram7_256x32 { lappend check $inst }
    }
}
if {[llength $payload] != 4 || [llength $check] != 1} {
    error "rrb_port macros: expected 4 fakeram_256x64 and 1 fakeram7_256x32, found [llength $payload] and [llength $check]"
}

# Stack the columns at a pitch of 43.2 um. Every origin is a multiple of 2.16 um,
# the least common multiple of the row height and the M4 pitch, so the macros sit
# on rows and their M4 pins on tracks.
set pitch 43.2
set top_origin 125.28

# Place the left column against the left edge, mirrored so that its pins face
# the centre: two payload macros above the check-bit macro
set slots {}
lappend slots [lindex $payload 0] 0 $top_origin MY
lappend slots [lindex $payload 1] 0 [expr {$top_origin - $pitch}] MY
lappend slots [lindex $check 0] 0 [expr {$top_origin - 2 * $pitch}] MY

# Place the right column against the right edge, on the site grid
set width [expr {double([[[lindex $payload 2] getMaster] getWidth]) / $dbu}]
set right_x [expr {floor(($die_width - $width) / $kit_site_width + 1e-6) * $kit_site_width}]
lappend slots [lindex $payload 2] $right_x $top_origin R0
lappend slots [lindex $payload 3] $right_x [expr {$top_origin - $pitch}] R0

foreach {inst x y orient} $slots {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

# Keep cells 2.16 um from the sides and 1.08 um from the ends of each macro
set halo_x [expr {round(2.16 * $dbu)}]
set halo_y [expr {round(1.08 * $dbu)}]
foreach {inst x y orient} $slots {
    odb::dbBox_create $inst $halo_x $halo_y $halo_x $halo_y
}

# Report the columns as seen from the inner edge
foreach {column insts} [list left [lrange $slots 0 11] right [lrange $slots 12 end]] {
    set bottom $die_height
    foreach {inst x y orient} $insts {
        set bottom [expr {min($bottom, $y)}]
    }
    puts [format "rrb_port macros: %s column reaches %.1f um from the inner edge" $column [expr {$die_height - $bottom}]]
}
foreach {inst x y orient} $slots {
    set box [$inst getBBox]
    puts [format "rrb_port macros: %-24s %-16s %s at (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] \
        [$inst getOrient] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

write_db $build/macros.odb
puts "rrb_port macros: wrote $build/macros.odb"
