# etrog_rrb global placement

source flow/etrog_rrb/setup.tcl
load_stage $::env(TOP_BUILD)/5_scan.odb

# Split the tie cells so that each load gets its own
repair_tie_fanout [get_lib_pins */[join $kit_tie_low /]]
repair_tie_fanout [get_lib_pins */[join $kit_tie_high /]]

# Place for timing; the top's cells cover a small part of the L, so the
# density target sets how closely they gather at their partitions' pins
puts "global_place: placing"
global_placement -timing_driven -timing_driven_nets_percentage 20 -timing_driven_net_weight_max 4 \
  -density 0.6 -pad_left 1 -pad_right 1

save_stage 6_global_place
