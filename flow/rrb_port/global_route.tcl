# rrb_port global route

source flow/common/kit.tcl
set_thread_count 8
set build build/rrb_port
file mkdir $build/reports

read_db $build/cts_repair.odb
kit_read_liberty {SS FF}
kit_set_rc
kit_set_dont_use
kit_set_layers M6
set ::clock_tree_built 1
read_sdc constraints/rrb_port/func.sdc

# Route globally on M2 to M6
puts "rrb_port global_route: routing"
global_route -congestion_iterations 50 -congestion_report_file $build/reports/global_route_congestion.rpt

# Repair again on the routed estimates, keeping the routes of unchanged nets.
# Hold keeps 12 ps to spare, because extraction after detailed routing read FF
# hold 8 ps worse than this estimate.
puts "rrb_port global_route: repairing on routed parasitics"
estimate_parasitics -global_routing
puts [format "rrb_port global_route: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF before repair" \
    [worst_slack -max -corner SS] [worst_slack -min -corner FF]]
global_route -start_incremental
repair_design
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 12
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/global_route_congestion_repaired.rpt

# Report both corners
estimate_parasitics -global_routing
report_checks -path_delay max -scenes SS -group_path_count 20 -digits 1 > $build/reports/global_route_setup.txt
report_checks -path_delay min -scenes FF -group_path_count 20 -digits 1 > $build/reports/global_route_hold.txt
puts [format "rrb_port global_route: setup WNS %.1f ps, TNS %.1f ps at SS" [worst_slack -max -corner SS] \
    [total_negative_slack -max -corner SS]]
puts [format "rrb_port global_route: hold WNS %.1f ps at SS, %.1f ps at FF" [worst_slack -min -corner SS] \
    [worst_slack -min -corner FF]]

write_db $build/global_route.odb
puts "rrb_port global_route: wrote $build/global_route.odb"
