# etrog_rrb floorplan faults

# Turn u_port7 to R0, so that its die port faces the spine, and move
# ak_valid from the notch to the left edge. check_floorplan.tcl must fail
# partition_places and notch_pins on the result.
set_thread_count 4
set source $::env(BAD_SOURCE_DB)
set output $::env(BAD_OUTPUT_DB)
read_db $source
set block [ord::get_db_block]

# Unmirror u_port7 in place
set partition [$block findInst u_port7]
if {$partition eq "NULL"} {
    error "floorplan_bad_top: no u_port7 in $source"
}
set box [$partition getBBox]
set x [$box xMin]
set y [$box yMin]
set status [$partition getPlacementStatus]
$partition setPlacementStatus PLACED
$partition setOrient R0
$partition setLocation $x $y
$partition setPlacementStatus $status
puts "floorplan_bad_top: u_port7 now [$partition getOrient]"

# Redraw ak_valid on the left edge, above the spine pins
set bterm [$block findBTerm ak_valid]
set bpin [lindex [$bterm getBPins] 0]
set pin_box [lindex [$bpin getBoxes] 0]
set layer [$pin_box getTechLayer]
set width [expr {[$pin_box xMax] - [$pin_box xMin]}]
set height [expr {[$pin_box yMax] - [$pin_box yMin]}]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer 0 [$pin_box yMin] $width [expr {[$pin_box yMin] + $height}]
$bpin setPlacementStatus PLACED
puts "floorplan_bad_top: ak_valid moved to the left edge"

file mkdir [file dirname $output]
write_db $output
puts "floorplan_bad_top: wrote $output"
