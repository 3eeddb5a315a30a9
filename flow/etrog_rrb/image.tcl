# etrog_rrb layout picture

source flow/common/kit.tcl
kit_read_lef
read_lef $::env(TOP_PORT_LEF)
read_db $::env(TOP_IMAGE_DB)
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]

# Show cells, partitions and pins; hide the supply grid and the rows
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Shade the placement density, since single cells are below a pixel
gui::set_display_controls "Heat Maps/Placement Density" visible false
gui::set_heatmap Placement GridX 4
gui::set_heatmap Placement GridY 4
gui::set_heatmap Placement rebuild

foreach {file width} $::env(TOP_IMAGES) {
  save_image -area $area -width $width $file
  puts "image: wrote $file"
}
