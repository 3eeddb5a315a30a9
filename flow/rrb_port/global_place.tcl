# rrb_port global placement

source flow/common/kit.tcl
set_thread_count $::env(FLOW_THREADS)
set build $::env(PORT_BUILD)

read_db $build/scan.odb
kit_read_liberty SS
read_sdc constraints/rrb_port/func.sdc
kit_set_rc
kit_set_dont_use
kit_set_layers M6

# Place for timing and routability. The placer's trial buffering is dropped,
# because it strings the scan enable and the reset into chains of buffers.
puts "rrb_port global_place: placing"
global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1 \
    -keep_resize_below_overflow 0

estimate_parasitics -placement
puts [format "rrb_port global_place: WNS %.1f ps, TNS %.1f ps at SS before repair" [worst_slack -max] [total_negative_slack -max]]

write_db $build/global_place.odb
puts "rrb_port global_place: wrote $build/global_place.odb"
