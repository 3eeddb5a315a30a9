# rrb_port layout picture

set build $::env(PORT_BUILD)
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "place"}]
read_db $build/$stage.odb

# Draw cells and macros without the power grid
save_image -width 700 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/$stage.png
puts "rrb_port image: wrote $build/$stage.png"
