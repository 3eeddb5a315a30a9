# rrb_port floorplan faults

# Turn a right-column macro to MY, so that its pins face the die edge, and move
# dp_valid from the outer edge to the inner one. check_floorplan.tcl must
# fail macro_columns, macro_pins_facing_centre and pin_sides on the result.
set_thread_count 4
set source $::env(BAD_SOURCE_DB)
set output $::env(BAD_OUTPUT_DB)
read_db $source
set block [ord::get_db_block]

# Mirror u_ring_lane2 in place
set macro [$block findInst u_ring_lane2.u_macro]
if {$macro eq "NULL"} {
    error "floorplan_bad_port: no u_ring_lane2.u_macro in $source"
}
set box [$macro getBBox]
set x [$box xMin]
set y [$box yMin]
set status [$macro getPlacementStatus]
$macro setPlacementStatus PLACED
$macro setOrient MY
$macro setLocation $x $y
$macro setPlacementStatus $status
puts "floorplan_bad_port: [$macro getName] now [$macro getOrient]"

# Redraw dp_valid on the inner edge
set bterm [$block findBTerm dp_valid]
set bpin [lindex [$bterm getBPins] 0]
set pin_box [lindex [$bpin getBoxes] 0]
set layer [$pin_box getTechLayer]
set width [expr {[$pin_box xMax] - [$pin_box xMin]}]
set height [expr {[$pin_box yMax] - [$pin_box yMin]}]
set top [[$block getDieArea] yMax]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer [$pin_box xMin] [expr {$top - $height}] [expr {[$pin_box xMin] + $width}] $top
$bpin setPlacementStatus PLACED
puts "floorplan_bad_port: dp_valid moved to the inner edge"

file mkdir [file dirname $output]
write_db $output
puts "floorplan_bad_port: wrote $output"
