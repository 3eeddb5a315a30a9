# rrb_port repair after the clock tree

source flow/common/kit.tcl
source flow/common/mirror.tcl
set_thread_count $::env(FLOW_THREADS)
set build $::env(PORT_BUILD)
file mkdir $build/reports

read_db $build/cts.odb
kit_read_liberty {SS FF}
kit_set_rc
set_wire_rc -clock -layer M5
kit_set_dont_use
kit_set_layers M6

# Read the constraints against the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc constraints/rrb_port/func.sdc
estimate_parasitics -placement

# Repair the nets that the gate copies and the tree changed
puts "rrb_port cts_repair: repairing the design"
set_max_fanout 16 [current_design]
repair_design
detailed_placement

# Repair setup at SS, then hold at SS and FF with 6 ps to spare for the flat
# timing of the top, which reads hold a few ps worse than the block alone.
# Setup is repaired to zero slack here and at global routing: with 15 ps to
# spare at placement, the tree and global routing (run r20), hold at FF read
# -23 ps after global routing against -4 ps in r19, and the second round of
# hold buffers overflowed global routing (GRT-0232). The outputs whose
# budgets moved toward the top in c8b0a9d get their last picoseconds from
# the post-route ECO, which repairs setup below 10 ps.
puts "rrb_port cts_repair: repairing setup"
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
puts "rrb_port cts_repair: repairing hold"
repair_timing -hold -hold_margin 6
detailed_placement
# Mirror in a session of its own, where it repeats (flow/common/mirror.tcl)
mirror_in_own_session $build cts_repair
check_placement -verbose

# Report both corners
puts "rrb_port cts_repair: reporting"
estimate_parasitics -placement
report_checks -path_delay max -scenes SS -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $build/reports/cts_setup.txt
report_checks -path_delay min -scenes FF -group_path_count 20 -digits 1 > $build/reports/cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/cts_electrical.txt
report_clock_latency -clocks clk -scenes SS > $build/reports/cts_repair_latency.txt
puts [format "rrb_port cts_repair: setup WNS %.1f ps, TNS %.1f ps at SS" [worst_slack -max -corner SS] \
    [total_negative_slack -max -corner SS]]
puts [format "rrb_port cts_repair: hold WNS %.1f ps at SS, %.1f ps at FF" [worst_slack -min -corner SS] \
    [worst_slack -min -corner FF]]
puts [format "rrb_port cts_repair: utilization %.1f%% with macros and taps" [expr {100 * [rsz::utilization]}]]

write_db $build/cts_repair.odb
puts "rrb_port cts_repair: wrote $build/cts_repair.odb"
