# rrb_port layout picture

set build build/rrb_port
read_db $build/place.odb

# Draw cells and macros without the power grid
save_image -width 700 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/place.png
puts "rrb_port image: wrote $build/place.png"
