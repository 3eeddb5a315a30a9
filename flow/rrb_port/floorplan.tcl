# rrb_port floorplan

source flow/common/kit.tcl
set_thread_count $::env(FLOW_THREADS)
set build $::env(PORT_BUILD)

# Load the netlist
puts "rrb_port floorplan: reading the netlist"
kit_read_lef
kit_read_liberty SS
read_verilog $build/synth.v
link_design rrb_port
read_sdc constraints/rrb_port/func.sdc

# Outline of 1260 sites by 630 rows. The rows stop one row short of each short
# edge, so that the edge rails lie inside the die and keep their vias.
puts "rrb_port floorplan: outline 68.04 x 170.1 um"
initialize_floorplan -die_area {0 0 68.04 170.1} -core_area {0 0.27 68.04 169.83} -site $kit_site
source $kit_dir/openRoad/make_tracks.tcl

# Split the tie cells so that each load gets its own
repair_tie_fanout [get_lib_pins */[join $kit_tie_low /]]
repair_tie_fanout [get_lib_pins */[join $kit_tie_high /]]

# Count the cells of the netlist and report the utilization
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set areas {cells 0.0 macros 0.0 flops 0.0}
set counts {cells 0 flops 0 gates 0 buffers 0 ties 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        dict set areas macros [expr {[dict get $areas macros] + $area}]
        continue
    }
    dict set areas cells [expr {[dict get $areas cells] + $area}]
    dict incr counts cells
    if {[string match DFF* $name]} {
        dict incr counts flops
        dict set areas flops [expr {[dict get $areas flops] + $area}]
    } elseif {[string match ICG* $name]} {
        dict incr counts gates
    } elseif {[regexp {^(BUF|INV|HB)} $name]} {
        dict incr counts buffers
    } elseif {[string match TIE* $name]} {
        dict incr counts ties
    }
}
set logic [expr {[dict get $counts cells] - [dict get $counts flops] - [dict get $counts gates] - [dict get $counts ties]}]
puts "rrb_port floorplan: [dict get $counts cells] cells: $logic logic ([dict get $counts buffers] buffers and inverters),\
    [dict get $counts flops] flops, [dict get $counts gates] clock gates, [dict get $counts ties] ties"
puts [format "rrb_port floorplan: core %.1f um2, macros %.1f um2, cells %.1f um2 (flops %.1f um2)" \
    $core_area [dict get $areas macros] [dict get $areas cells] [dict get $areas flops]]
puts [format "rrb_port floorplan: utilization %.1f%% with macros, %.1f%% of the area left by the macros" \
    [expr {100 * ([dict get $areas cells] + [dict get $areas macros]) / $core_area}] \
    [expr {100 * [dict get $areas cells] / ($core_area - [dict get $areas macros])}]]

write_db $build/floorplan.odb
puts "rrb_port floorplan: wrote $build/floorplan.odb"
